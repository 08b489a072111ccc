# Clock path stages (an experiment)

# Load the routed design at one corner, as scripts/clock_report.tcl does
set lists {SS WC_NLDM_LIB_FILES TT TC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES}
foreach library [concat $::env([dict get $lists $::env(WPQ_CLOCK_CORNER)]) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_db $::env(WPQ_CLOCK_ODB)
read_spef $::env(WPQ_CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(WPQ_FUNC_SDC)
set_propagated_clock [all_clocks]

proc arrival {pin} {
    return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc driver {pin} {
    return [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

proc clock_input {cell} {
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
        set inputs [get_pins -of_objects $cell -filter "direction == input && is_clock"]
    }
    return $inputs
}

# Print the named register's clock path from the pin down
set pin [get_pins -of_objects [get_cells $::env(WPQ_CLOCK_REGISTER)] -filter "is_register_clock"]
set stages {}
while {$pin ne ""} {
    set cell [get_cells -of_objects $pin]
    lappend stages [format "%-60s %-20s %7.1f" [get_full_name $pin] [get_property $cell ref_name] [arrival $pin]]
    set output [driver $pin]
    if {$output eq ""} {
        break
    }
    set cell [get_cells -of_objects $output]
    lappend stages [format "%-60s %-20s %7.1f" [get_full_name $output] [get_property $cell ref_name] [arrival $output]]
    set pin [clock_input $cell]
}
foreach line [lreverse $stages] {
    puts "clock_stages: $line"
}

# Return the arrival at the H-tree tap above a clock net driver, and the
# number of cells between the tap and the driver, inclusive
array set above {}
proc tap_of {output} {
    global above
    set key [get_full_name $output]
    if {![info exists above($key)]} {
        set cell [get_cells -of_objects $output]
        if {[string match clock_htree_* [get_full_name $cell]]} {
            set above($key) [list [arrival $output] 0]
        } else {
            lassign [tap_of [driver [clock_input $cell]]] tap levels
            set above($key) [list $tap [expr {$levels + 1}]]
        }
    }
    return $above($key)
}

# Split the core clock arrival of every flop into the H-tree, the cells below
# its tap and the clock gate, for all flops and for the port registers
set ports {}
foreach port [all_inputs] {
    if {![sta::is_clock_src [sta::get_port_pin $port]]} {
        lappend ports $port
    }
}
set port_flops {}
foreach side {-from -to} group [list $ports [all_outputs]] {
    foreach path [find_timing_paths $side $group -path_delay max -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set launch [get_property $path startpoint_clock]
        set capture [get_property $path endpoint_clock]
        if {[$path is_path_delay] || $launch in {"" NULL} || $capture in {"" NULL} || [get_full_name $launch] ne [get_full_name $capture]} {
            continue
        }
        foreach end {startpoint endpoint} {
            set data [get_property $path $end]
            if {![get_property $data is_port]} {
                dict set port_flops [get_full_name [get_cells -of_objects $data]] 1
            }
        }
    }
}
foreach group {all port} {
    set count 0
    set gated 0
    set totals {sink 0.0 tap 0.0 below 0.0 gate 0.0}
    set levels {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
            continue
        }
        if {$group eq "port" && ![dict exists $port_flops [get_full_name $cell]]} {
            continue
        }
        set output [driver $pin]
        set gate [get_cells -of_objects $output]
        if {[string match ICG* [get_property $gate ref_name]]} {
            set gate_input [arrival [clock_input $gate]]
            dict set totals gate [expr {[dict get $totals gate] + [arrival $pin] - $gate_input}]
            incr gated
            lassign [tap_of [driver [clock_input $gate]]] tap depth
        } else {
            set gate_input [arrival $pin]
            lassign [tap_of $output] tap depth
            incr depth
        }
        dict incr levels $depth
        dict set totals sink [expr {[dict get $totals sink] + [arrival $pin]}]
        dict set totals tap [expr {[dict get $totals tap] + $tap}]
        dict set totals below [expr {[dict get $totals below] + $gate_input - $tap}]
        incr count
    }
    puts [format "clock_stages: %s flops %d, mean arrival %.1f, at the tap %.1f, tap to gate or flop %.1f, gated %d, gate %.1f" \
              $group $count [expr {[dict get $totals sink] / $count}] [expr {[dict get $totals tap] / $count}] \
              [expr {[dict get $totals below] / $count}] $gated [expr {[dict get $totals gate] / max($gated, 1)}]]
    puts "clock_stages: $group flops by cells between tap and gate or flop: [lsort -integer -stride 2 $levels]"
}
