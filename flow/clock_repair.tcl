# Clock tree completion and timing repair

set block [ord::get_db_block]

# Return the nets below a clock net, through the tree's buffers and inverters
proc clock_tree_nets {root} {
    set nets [list $root]
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $nets
}

# Return the location of a net's driver, or an empty list for a port
proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getLocation]
        }
    }
    return {}
}

# Hang each SRAM on the nearest leaf of its original clock net, which lies in
# the channel of its own slice. A leaf drives register clock pins.
dict for {name iterms} $::sram_clock_nets {
    set leaves {}
    foreach net [clock_tree_nets [$block findNet $name]] {
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal]} {
                lappend leaves $net
                break
            }
        }
    }
    if {![llength $leaves]} {
        error "clock_repair: no leaf below $name for the SRAM clock pins"
    }
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set best ""
        set best_distance 0
        foreach leaf $leaves {
            set location [driver_location $leaf]
            if {![llength $location]} {
                continue
            }
            set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $leaf
                set best_distance $distance
            }
        }
        $iterm connect $best
        puts "clock_repair: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$best getName], driver [format %.1f [expr {$best_distance / 1000.0}]] um away"
    }
}

# Read the constraints again, so port delays follow the built tree
set ::clock_tree_built 1
source $::env(WPQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree before repair
puts "clock_repair: before repair"
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair setup at both corners
repair_timing_helper -setup

# Repair hold at both corners, with a cap on the buffers. The repair stops
# with an error at the cap, and the database is still written so that the
# remaining hold misses can be read.
if {[catch {repair_timing_helper -hold -max_buffer_percent 8} message]} {
    puts "clock_repair: hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
puts "clock_repair: after repair"
report_clock_skew -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
