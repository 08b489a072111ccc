# Clock insertion and skew report
#
# For each clock at one corner: the clock arrival at every sink, at the SRAM
# clock pins and at the port registers, and the slew at the loads of the
# clock trunk, in ps.

set corner $::env(WPQ_CLOCK_CORNER)
set database $::env(WPQ_CLOCK_ODB)
set parasitics $::env(WPQ_CLOCK_SPEF)
set constraints $::env(WPQ_FUNC_SDC)
set table $::env(WPQ_CLOCK_TABLE)

proc fail {message} {
    puts "clock_report: FAIL, $message"
    exit 1
}

# Pick the corner's Liberty
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
if {![dict exists $lists $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $lists]"
}
set libraries [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)]
foreach path [concat $libraries $database $parasitics $constraints] {
    if {![file readable $path]} {
        fail "$path is missing"
    }
}

# Load the routed design at this corner alone
puts "clock_report: $corner, [llength $libraries] Liberty files"
foreach library $libraries {
    read_liberty $library
}
puts "clock_report: reading $database"
read_db $database
puts "clock_report: reading $parasitics"
read_spef $parasitics

# The constraints place the port delays at the mean arrival of the built
# tree, so they are read after the parasitics.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {![llength $clocks]} {
    fail "the constraints define no clock"
}

# Find the port registers of each clock, those on a path from an input or to
# an output that is timed against the same clock. Paths under set_max_delay
# -ignore_clock_latency do not use the tree, so they are left out.
proc clock_name {clock} {
    return [expr {$clock in {"" NULL} ? "" : [get_full_name $clock]}]
}
set inputs {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend inputs $port
    }
}
set port_registers {}
foreach side {-from -to} ports [list $inputs [all_outputs]] {
    # Each search frees the paths of the one before, so each is read at once.
    foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set launch [clock_name [get_property $path startpoint_clock]]
        set capture [clock_name [get_property $path endpoint_clock]]
        if {[$path is_path_delay] || $launch eq "" || $launch ne $capture} {
            continue
        }
        foreach end {startpoint endpoint} {
            set data [get_property $path $end]
            if {[get_property $data is_port]} {
                continue
            }
            set pin [get_pins -quiet -of_objects [get_cells -of_objects $data] -filter "is_register_clock"]
            if {[llength $pin] == 1} {
                dict set port_registers $launch [get_full_name $pin] 1
            }
        }
    }
}

# Clock arrival at a sink, midway between the early and the late derated
# arrival of the rising edge
proc sink_arrival {pin clock} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
        fail "[get_full_name $pin] has no clock arrival (early $early, late $late)"
    }
    return [expr {($early + $late) / 2.0 - [[sta::find_clock $clock] time rise]}]
}

proc summary {arrivals} {
    if {![llength $arrivals]} {
        return [list 0 - - - -]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    return [list [llength $arrivals] [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
}

# Collect the SRAM clock pins from the clock network. The SRAM's view marks
# rclk alone as a register clock, so wclk is not among the register pins.
set sram_pins {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isBlock]} {
            continue
        }
        foreach cell [get_cells -quiet -hierarchical -filter "ref_name == [$master getName]"] {
            foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
                if {[get_property $pin is_clock]} {
                    dict set sram_pins [get_full_name $pin] $pin
                }
            }
        }
    }
}

# Measure every sink, the SRAM clock pins and the port registers
set format "%-9s %-6s %-15s %6s %8s %8s %8s %8s"
set lines [list [format $format Clock Corner Sinks Count Min Mean Max Skew]]
foreach clock $clocks {
    set falling [all_registers -fall_clock $clock -clock_pins]
    if {[llength $falling]} {
        fail "[get_full_name [lindex $falling 0]] and [expr {[llength $falling] - 1}] more take the falling edge of $clock, which this report does not measure"
    }
    set sinks {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    dict for {name pin} $sram_pins {
        if {$clock in [lmap other [get_property $pin clocks] {get_full_name $other}]} {
            dict set sinks $name $pin
        }
    }
    set all {}
    set sram {}
    set port {}
    dict for {name pin} $sinks {
        if {[llength [get_property $pin clocks]] != 1} {
            fail "$name is reached by several clocks"
        }
        set arrival [sink_arrival $pin $clock]
        lappend all $arrival
        if {[dict exists $sram_pins $name]} {
            lappend sram $arrival
        }
        if {[dict exists $port_registers $clock $name]} {
            lappend port $arrival
        }
    }
    if {![llength $all]} {
        fail "$clock reaches no register clock pin"
    }
    if {![llength $port]} {
        fail "$clock has no port register"
    }
    lappend lines [format $format $clock $corner "all sinks" {*}[summary $all]]
    lappend lines [format $format $clock $corner "SRAM clock pins" {*}[summary $sram]]
    lappend lines [format $format $clock $corner "port registers" {*}[summary $port]]
    # The slew at the trunk's loads: the inputs of the tree cells on the
    # clock nets, from the port down, that drive only tree buffers and
    # inverters (the trunk of the specification's rule)
    set slews {}
    foreach source [get_property [sta::find_clock $clock] sources] {
        set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fail "the port [get_full_name $source] of $clock has no net"
        }
        set frontier [list [$bterm getNet]]
        while {[llength $frontier]} {
            set next {}
            foreach net $frontier {
                set loads {}
                set children {}
                set only_tree 1
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} {
                        continue
                    }
                    set inst [$iterm getInst]
                    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                        set only_tree 0
                        break
                    }
                    lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend children [$output getNet]
                        }
                    }
                }
                if {!$only_tree} {
                    continue
                }
                foreach name $loads {
                    set pin [sta::find_pin $name]
                    if {$pin eq "NULL" || $pin eq ""} {
                        fail "$name on the trunk of $clock is not in the timing graph"
                    }
                    set slew [get_property $pin slew_max]
                    if {![string is double -strict $slew]} {
                        fail "$name on the trunk of $clock has no slew ($slew)"
                    }
                    lappend slews $slew
                }
                lappend next {*}$children
            }
            set frontier $next
        }
    }
    if {![llength $slews]} {
        fail "$clock has no trunk"
    }
    lappend lines [format $format $clock $corner "trunk slew" {*}[lreplace [summary $slews] end end -]]
    puts "clock_report: $clock, [llength $all] sinks, [llength $sram] SRAM clock pins, [llength $port] port registers, [llength $slews] trunk loads"
}

# Print and write the table, arrivals in ps
set file [open $table w]
foreach line $lines {
    puts $line
    puts $file $line
}
close $file
puts "clock_report: wrote $table"
