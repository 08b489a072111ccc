# Clock tree completion and timing repair

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# Return the location of a net's driver, or an empty list for a port
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Reconnect any register or clock-gate clock pin that the tree builder left
# unconnected, to the nearest leaf net of the core tree. In run 37 it dropped
# one clock gate's CLK pin (a clone on a tap net), and the routed block had
# four unclocked registers.
set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_*_clock_htree_b* [$net getName]]} {
        set location [driver_location $net]
        if {[llength $location]} {
            lappend leaves [list $net {*}$location]
        }
    }
}
set reconnected 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] ne "NULL"} {
        continue
    }
    if {![llength $leaves]} {
        error "clock_repair: [$inst getName]/CLK is unconnected and the core tree has no leaf nets"
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $clock connect $best
    puts "clock_repair: [$inst getName]/CLK was left unconnected by the tree builder, now on [$best getName] at [format %.1f [expr {$best_distance / double($micron)}]] um"
    incr reconnected
}
puts "clock_repair: $reconnected clock pins reconnected after the tree builder"

# Drive each SRAM's clock pins from a buffer of its own, placed at the pins
# and fed from the nearest tap. The SRAM then sees the clock about one tree
# level before its slice's registers, which gives its 50 ps input hold time
# margin and its read path more time. Hung on a leaf, an SRAM clocked 77 ps
# after the registers that drive its inputs.
set sram_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set taps {}
foreach net [$block getNets] {
    if {[regexp {^clock_htree_b[01]_16_[0-7]_net$} [$net getName]]} {
        lappend taps $net
    }
}
if {[llength $taps] != 16} {
    error "clock_repair: expected 16 tap nets, found [llength $taps]"
}
set index 0
dict for {name iterms} $::sram_clock_nets {
    set macros [dict create]
    foreach iterm $iterms {
        dict lappend macros [$iterm getInst] $iterm
    }
    dict for {macro pins} $macros {
        lassign [[lindex $pins 0] getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach tap $taps {
            lassign [driver_location $tap] tap_x tap_y
            set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $tap
                set best_distance $distance
            }
        }
        set buffer [odb::dbInst_create $block $sram_buffer "clock_sram_$index"]
        $buffer setLocation [expr {[[$macro getBBox] xMin] - 3 * $micron}] $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $best
        set net [odb::dbNet_create $block "clock_sram_${index}_net"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $pins {
            $iterm connect $net
        }
        puts "clock_repair: [$macro getName] on clock_sram_$index from [$best getName], [format %.1f [expr {$best_distance / double($micron)}]] um away"
        incr index
    }
}
global_connect

# Give every trunk pin room for its via stack to M5 (flow/trunk_stacks.tcl):
# tree cells move along their rows by whole sites and are held FIRM, and
# legalisation then places the other cells around them.
if {$::env(WPQ_TRUNK)} {
    source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
    source $::env(WPQ_FLOW_DIR)/trunk_stacks.tcl
    detailed_placement
    trunk_stack_cells_clear [ord::get_db_block] [trunk_guide_nets [ord::get_db_block]]
    detailed_placement
    check_placement -verbose
}

# Read the constraints again, so port delays follow the built tree
set ::clock_tree_built 1
source $::env(WPQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Delay the port registers that the tree clocks earliest. This is the only
# place that does so: the repair after routing swaps threshold voltages only.
source $::env(WPQ_FLOW_DIR)/port_clock.tcl
delay_early_port_registers 30.0 clock_repair {estimate_parasitics -placement}

# Estimate every net again. Repair after the inserted cells stopped with
# EST-0104 (inconsistent parasitics state) in run 18 without it.
estimate_parasitics -placement

# Hold every net to 64 loads from here on. In run 21 a placement buffer in
# slice 6 drove 113 loads of the read-response select: global route estimated
# 214 ps of slew at its loads, the routed wire gave 338 ps against the 320 ps
# limit at FF, and the repair after routing cannot mend it without new wires.
# Held in the flow's constraints from placement on, the limit cost
# timing-driven placement about ten minutes of repair, which CI cannot spare.
# The global-route repair reads this stage's constraints, so the limit holds
# there too. Sign-off reads no fanout limit.
set_max_fanout 64 [current_design]
repair_design_helper
estimate_parasitics -placement

# Report the tree before repair
puts "clock_repair: before repair"
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners. Hold is repaired in a session of its own
# (clock_hold.tcl).
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
puts "clock_repair: after repair"
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
