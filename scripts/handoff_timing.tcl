# Boundary timing of the routed block or of its timing view

set side $::env(WPQ_TIMING_SIDE)
set source $::env(WPQ_HANDOFF_SOURCE)
set figures $::env(WPQ_TIMING_FIGURES)

# Load the block with one corner's libraries, its parasitics and the
# functional constraints without the boundary driver, as sign-off reads them,
# or load the view alone around one instance, with the views' constraints
if {$side eq "block"} {
    source $::env(SCRIPTS_DIR)/load.tcl
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $source/6_final.odb
    read_spef $source/6_final.spef
    set ::clock_tree_built 1
    read_sdc $::env(WPQ_MODEL_INPUT_SDC)
    set_propagated_clock [all_clocks]
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(WPQ_HANDOFF_DIR)/wpq_channel.lef
    read_liberty $::env(WPQ_TIMING_VIEW)
    set reader [open $source/6_final.v]
    set declarations {}
    set connections {}
    while {[gets $reader line] >= 0 && ![string match "*wire*" $line]} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend connections ".$name\($name\)"
        }
    }
    close $reader
    set wrapper $::env(WPQ_TIMING_WORK)/wpq_channel_view.v
    set writer [open $wrapper w]
    puts $writer "module wpq_channel_view ([join [lmap item $declarations {string trimright [lindex $item end] {;}}] {, }]);"
    puts $writer [join $declarations \n]
    puts $writer "  wpq_channel u_view ([join $connections {, }]);"
    puts $writer "endmodule"
    close $writer
    read_verilog $wrapper
    link_design wpq_channel_view
    read_sdc $::env(WPQ_VIEW_SDC)
}
puts "handoff_timing: $side loaded"

# Sort the ports by the clock whose registers they meet. The register port
# and its scan chain belong to csr_clk.
proc domain {name} {
    expr {[string match csr_* $name] || $name in {scan_in[16] scan_out[16]} ? "csr_clk" : "core_clk"}
}

proc ps {seconds} {
    format %.2f [sta::time_sta_ui $seconds]
}

# Take every scalar input and, of each bus, the first bit, the last and every
# eighth of its width between them. Each path from a pin is searched alone,
# which takes too long for every bit.
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in {core_clk csr_clk}} {
        continue
    }
    if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        lappend inputs $port
        continue
    }
    set width [llength [get_ports "$bus\[*\]"]]
    set step [expr {max(1, $width / 8)}]
    if {$bit % $step == 0 || $bit == $width - 1} {
        lappend inputs $port
    }
}

# Write the setup and hold figure of each input at each edge, as the view
# defines them: the delay from the pin less the capture clock's delay, plus
# the check, for setup, and the reverse for hold, the worst over every
# register of the port's own clock. Write the worst slack beside each.
# Bounded crossings between the clocks are left out.
set out [open $figures w]
set count 0
foreach port $inputs {
    set name [get_full_name $port]
    set clock [domain $name]
    foreach edge {rise fall} {
        set worst [dict create]
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
            if {![$end is_check] || [get_name [$end target_clk]] ne $clock} {
                continue
            }
            set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
            set latency [$end target_clk_delay]
            if {[$end min_max] eq "max"} {
                set kind setup
                set figure [expr {$data - $latency + [$end margin]}]
            } else {
                set kind hold
                set figure [expr {$latency - $data + [$end margin]}]
            }
            if {![dict exists $worst $kind] || $figure > [dict get $worst $kind]} {
                dict set worst $kind $figure
            }
            if {![dict exists $worst ${kind}_slack] || [$end slack] < [dict get $worst ${kind}_slack]} {
                dict set worst ${kind}_slack [$end slack]
            }
        }
        dict for {kind figure} $worst {
            puts $out "$name\t$clock\t$kind\t$edge\t[ps $figure]"
        }
    }
    if {[incr count] % 25 == 0} {
        puts "handoff_timing: $count of [llength $inputs] inputs"
    }
}

# Write the latest and the earliest change of every output after the edge of
# a register of its clock, with the slack of that path
foreach port [all_outputs] {
    set name [get_full_name $port]
    set clock [domain $name]
    foreach edge {rise fall} {
        foreach {delay kind check} {max clock_to_output setup_slack min clock_to_output_early hold_slack} {
            foreach end [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $delay \
                -group_path_count 20 -endpoint_path_count 20] {
                if {![[[[$end path] start_path] pin] is_top_level_port]} {
                    puts $out "$name\t$clock\t$kind\t$edge\t[ps [$end data_arrival_time]]"
                    puts $out "$name\t$clock\toutput_$check\t$edge\t[ps [$end slack]]"
                    break
                }
            }
        }
    }
}
close $out
puts "handoff_timing: wrote $figures for [llength $inputs] inputs and [llength [all_outputs]] outputs"
