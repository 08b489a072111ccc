# Threshold-voltage repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(WPQ_FLOW_DIR)/final_rc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Extract the routed wires, as the final report does, for both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(WPQ_ECO_DIR)/5_route.spef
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

# Record every instance's master
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# Keep flops and clock gates out of the swaps. An SLVT scan flop launches
# its direct scan path to the next flop too early, which broke hold by
# 2.4 ps at FF in sign-off on run 17.
set held {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

# The global router's database callback follows every swap and stops the
# session with a segmentation fault unless incremental routing is open.
global_route -start_incremental

# Repair setup by threshold-voltage swaps alone. An LVT cell and its SLVT
# twin share one layout apart from the implant, so the routed wires stay as
# they are. Buffers, new sizes and delay cells would need detailed routing
# of the changed nets, and the router on this database rerouted every net
# (run 17), so those repairs are made before routing instead.
repair_timing -setup -setup_margin 10 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# Swap the drivers of nets over the slew limit to their SLVT twins, which
# drive harder from the same layout. The limit is Liberty's 320 ps at SS.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
for {set round 1} {$round <= 3} {incr round} {
    set drivers {}
    foreach name [slew_violators] {
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \[ ] \]} $name]]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set master [get_property $cell ref_name]
            if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin] && [llength [get_lib_cells -quiet $twin]]} {
                dict set drivers [get_full_name $cell] $twin
            }
        }
    }
    if {![dict size $drivers]} {
        break
    }
    dict for {cell twin} $drivers {
        replace_cell [get_cells $cell] [lindex [get_lib_cells $twin] 0]
    }
    puts "eco: slew round $round, [dict size $drivers] drivers swapped to SLVT"
}
# A swap cannot help a net whose slew is made by its wire: run 26's
# net10626 of slice 4 read 350.2 ps at its far pins with a BUFx24 driver and
# 349.0 ps after the swap to SLVT. Say what is left, since only a change
# before routing can mend it.
set left [slew_violators]
if {[llength $left]} {
    puts "eco: [llength $left] pins remain over the slew limit after the swaps, first [lindex $left 0]; they need a change before routing"
} else {
    puts "eco: no pin remains over the slew limit"
}

# Hold at the fast corner. This session reads hold as sign-off does: on run
# 24's routed database both gave 0.6 ps as the worst hold slack at FF, and
# the worst input-port path read 4.4 ps here against 4.1 in sign-off. The
# routed hold falls short of the pre-route repair's 15 ps margin only where
# the estimated clock arrivals were off (up to 41 ps on SRAM data paths), so
# only paths under a small margin need a swap. Cells on those paths go to
# their RVT twins, which share the layout and are slower, where their setup
# slack allows. Flops, clock gates and the exclusive-or cells, whose RVT fast
# view lacks arcs of the slow one, are left alone.
set hold_margin 6
set setup_floor 60
proc rvt_twin {master} {
    if {![regsub {_ASAP7_75t_(L|SL)$} $master {_ASAP7_75t_R} twin]} {
        return ""
    }
    if {[regexp {^(ICG|SDF|DFF|DHL|DLL|XOR|XNOR|HA|FA|MAJ)} $master]} {
        return ""
    }
    if {![llength [get_lib_cells -quiet $twin]]} {
        return ""
    }
    return $twin
}
proc cell_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[catch {get_property $pin slack_max} slack] || $slack eq "" || ![string is double $slack]} {
            return -1e9
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
for {set round 1} {$round <= 3} {incr round} {
    # Collect the cells first: a slack query updates timing and frees the
    # paths that find_timing_paths returned (a segmentation fault otherwise)
    set candidates {}
    foreach path [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin -group_path_count 20000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {$cell ne ""} {
                dict set candidates [get_full_name $cell] [get_property $cell ref_name]
            }
        }
    }
    set swaps {}
    dict for {name master} $candidates {
        # The timer's names hold brackets that the database escapes, so the
        # database instance comes through the timer
        set inst [sta::sta_to_db_inst [get_cells $name]]
        if {$inst eq "NULL"} {
            error "eco: no database instance behind the timer's $name"
        }
        if {[[$inst getMaster] isSequential]} {
            continue
        }
        set twin [rvt_twin $master]
        if {$twin ne "" && [cell_setup_slack [get_cells $name]] >= $setup_floor} {
            dict set swaps $name $twin
        }
    }
    if {![dict size $swaps]} {
        break
    }
    dict for {name twin} $swaps {
        replace_cell [get_cells $name] [lindex [get_lib_cells $twin] 0]
    }
    puts "eco: hold round $round, [dict size $swaps] cells swapped to RVT"
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

# A hold path with no combinational cell, such as a direct scan connection
# from one flop to the next, is slowed at its launching flop instead. The
# flop's RVT twin shares its layout and launches later. Run 33 left one such
# path 5.7 ps short at FF, from slice 4's read buffer to slice 3's move
# buffer across two branches of the tree.
proc cell_input_setup_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] eq "CLK"} {
            continue
        }
        if {[catch {get_property $pin slack_max} slack] || $slack eq "" || ![string is double $slack]} {
            continue
        }
        set worst [expr {min($worst, $slack)}]
    }
    return $worst
}
set starts {}
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {$cell ne ""} {
        dict set starts [get_full_name $cell] [get_property $cell ref_name]
    }
}
set flop_swaps {}
dict for {name master} $starts {
    if {![regexp {^(SDFH|DFFH)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_R} twin]} {
        continue
    }
    if {![llength [get_lib_cells -quiet $twin]]} {
        continue
    }
    set cell [get_cells $name]
    if {[cell_setup_slack $cell] >= $setup_floor && [cell_input_setup_slack $cell] >= $setup_floor} {
        dict set flop_swaps $name $twin
    }
}
dict for {name twin} $flop_swaps {
    set inst [sta::sta_to_db_inst [get_cells $name]]
    $inst setDoNotTouch 0
    replace_cell [get_cells $name] [lindex [get_lib_cells $twin] 0]
    $inst setDoNotTouch 1
    puts "eco: hold, launching flop $name to $twin"
}
if {[dict size $flop_swaps]} {
    report_worst_slack -min -digits 1
    report_worst_slack -max -digits 1
}

global_route -end_incremental
foreach inst $held {
    $inst setDoNotTouch 0
}

# Check that every changed cell kept its outline and pin shapes
source $::env(WPQ_FLOW_DIR)/eco_check.tcl
set swapped [check_swaps $before]
puts "eco: $swapped cells swapped to another threshold voltage"

# Hold at the fast corner after the swaps
eco_report "after repair"

# Write the swaps, one instance and its new master a line. Closing
# incremental global routing has destroyed the detailed wires of every net
# on a swapped cell, so this session's database is not kept: flow/eco_apply.tcl
# makes the same swaps on the routed database as the router left it.
set out [open $::env(WPQ_ECO_DIR)/swaps.txt w]
foreach inst [$block getInsts] {
    if {[dict get $before [$inst getName]] ne [$inst getMaster]} {
        puts $out "[$inst getName] [[$inst getMaster] getName]"
    }
}
close $out
puts "eco: wrote $swapped swaps to $::env(WPQ_ECO_DIR)/swaps.txt"
