# Clock arrival at the port registers

# Port registers of core_clk and their clock arrivals at the slow corner.
# The ports' cones are walked in the database up to the first sequential
# cell, forward from the inputs and backward from the outputs.
# The reset inputs count too. Sign-off counts core_reset_delay[0], which
# core_rst_n reaches through the reset synchronizer's scan bypass, as a port
# register; with the reset ports left out it got no delay cell and arrived
# 79.3 ps before the mean at SS in run 21. Their walk also takes in the
# synchronizer's own registers through their reset pins, which sign-off does
# not count; a delay cell on one of them is harmless. The register port's
# inputs count as well: csr_req reaches the first stage of a core_clk
# synchronizer, which sign-off counts as a port register and found 56.2 ps
# before the mean at SS in run 25, against 55.6 ps. The scan inputs and
# outputs count too: sign-off counts a register whose scan input comes from
# scan_in as a port register, and in run 35 the first stage of the cleared
# flag's synchronizer, first on the chain of scan_in[9], arrived 56.1 ps
# before the mean at SS with no delay cell. The scan enable and scan mode
# reach every register and stay out. Only core_clk registers are kept.
proc port_cone_registers {direction} {
    set block [ord::get_db_block]
    set registers {}
    set seen {}
    set frontier {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getIoType] ne $direction || $name in {scan_en scan_mode} || [string match *_clk $name]} {
            continue
        }
        lappend frontier [$bterm getNet]
    }
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[$master isSequential]} {
                    dict set registers [$inst getName] 1
                    continue
                }
                foreach other [$inst getITerms] {
                    if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
                        lappend next [$other getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return [dict keys $registers]
}

proc port_registers {} {
    set arrivals {}
    foreach name [concat [port_cone_registers INPUT] [port_cone_registers OUTPUT]] {
        set pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_register_clock"]
        if {[llength $pin] != 1} {
            continue
        }
        set clocks [get_full_name [get_property $pin clocks]]
        if {$clocks eq "core_clk"} {
            dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc arrival_spread {arrivals} {
    set sum 0.0
    dict for {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set earliest {}
    set latest {}
    dict for {name arrival} $arrivals {
        if {$earliest eq "" || $arrival < [dict get $arrivals $earliest]} {
            set earliest $name
        }
        if {$latest eq "" || $arrival > [dict get $arrivals $latest]} {
            set latest $name
        }
    }
    return [list $mean $earliest $latest]
}

# Delay the clock pins of the port registers that the tree clocks earliest.
# Sign-off holds every port register to 5% of the period (55.6 ps) from the
# mean arrival at every corner, and the slow corner spreads widest. A kit
# hold cell goes between the leaf net and each register more than the margin
# ahead of the mean, and is sized up while the register stays early.
proc delay_early_port_registers {margin label update} {
    set cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
    unset_dont_use [get_lib_cells $cells]
    set arrivals [port_registers]
    lassign [arrival_spread $arrivals] mean earliest latest
    puts [format "%s: %d port registers, mean arrival %.1f ps, earliest %s %.1f, latest %s %.1f" $label \
              [dict size $arrivals] $mean $earliest [dict get $arrivals $earliest] $latest [dict get $arrivals $latest]]
    set delays {}
    dict for {name arrival} $arrivals {
        if {$arrival >= $mean - $margin} {
            continue
        }
        set pin [get_pins $name]
        set net [get_full_name [get_nets -of_objects $pin]]
        lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
        set micron [[ord::get_db_tech] getDbUnitsPerMicron]
        insert_buffer -buffer_cell [lindex $cells 0] -net $net -load_pins $pin \
            -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
            -buffer_name port_clock_delay -net_name port_clock_delay_net
        set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        set buffer [get_full_name [get_cells -of_objects $driver]]
        dict set delays $name [list $buffer 0]
    }

    # Size each delay cell up while its register stays early
    for {set round 1} {$round < [llength $cells]} {incr round} {
        eval $update
        set arrivals [port_registers]
        lassign [arrival_spread $arrivals] mean earliest latest
        set resized 0
        dict for {name delay} $delays {
            lassign $delay buffer step
            if {[dict get $arrivals $name] < $mean - $margin && $step < [llength $cells] - 1} {
                incr step
                replace_cell [get_cells $buffer] [lindex [get_lib_cells [lindex $cells $step]] 0]
                dict set delays $name [list $buffer $step]
                incr resized
            }
        }
        if {!$resized} {
            break
        }
    }
    set arrivals [port_registers]
    lassign [arrival_spread $arrivals] mean earliest latest
    puts [format "%s: %d delay cells, mean arrival %.1f ps, earliest %s %.1f, latest %s %.1f" $label \
              [dict size $delays] $mean $earliest [dict get $arrivals $earliest] $latest [dict get $arrivals $latest]]
    return [dict size $delays]
}

