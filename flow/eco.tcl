# Timing closure on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source $::env(WPQ_FLOW_DIR)/rules.tcl
source $::env(WPQ_FLOW_DIR)/final_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires, as the final report does, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(WPQ_ECO_DIR)/5_route_before_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc eco_report {label} {
    puts "eco: $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

eco_report "before repair"

# Record every instance, so that the nets of new, resized or moved cells
# can be found after the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Delay the port registers that the tree clocks earliest
source $::env(WPQ_FLOW_DIR)/port_clock.tcl
# The new leaf nets are short and carry no extracted parasitics until the
# extraction after routing.
delay_early_port_registers 30.0 eco {}

# Repair slew and capacitance with a margin, since the tree stage and the
# repair at global route judged them on estimated wires. Run 16 left 62 pins
# over the 320 ps limit at the slow corner, most on the test-enable and
# enable nets of the cloned clock gates.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Repair setup with a margin for the difference between this extraction and
# sign-off's, then hold at both corners
repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -verbose

# Place the new and resized cells, holding the others where they are
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        dict set changed $name 1
        continue
    }
    lassign [dict get $before $name] master location
    if {[[$inst getMaster] getName] ne $master} {
        dict set changed $name 1
    } elseif {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Drop the wires of every net that touches a new, resized or moved cell
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved 0
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        set moved [expr {$location ne [$inst getLocation]}]
    }
    if {![dict exists $changed $name] && !$moved} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] new or resized cells, [dict size $nets] nets to route again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
if {[repair_antennas]} {
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# Fill the rows again and connect the new cells' supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Judge the result on a fresh extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(WPQ_ECO_DIR)/5_route_after_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}
eco_report "after repair"
set arrivals [port_registers]
lassign [arrival_spread $arrivals] mean earliest latest
puts [format "eco: mean port-register arrival %.1f ps, earliest %s %.1f, latest %s %.1f" \
          $mean $earliest [dict get $arrivals $earliest] $latest [dict get $arrivals $latest]]

orfs_write_db $::env(WPQ_ECO_DIR)/5_route.odb
orfs_write_sdc $::env(WPQ_ECO_DIR)/5_route.sdc
