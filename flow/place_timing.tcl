# Placement timing at the slow corner

foreach file $::env(SLOW_LIB_FILES) {
    read_liberty $file
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(WPQ_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Summarize slack, cells and threshold-voltage mix
set block [ord::get_db_block]
set cells 0
set slvt 0
set area 0.0
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}
set report $::env(REPORTS_DIR)/3_place_timing.rpt
puts "place_timing: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, total [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts "place_timing: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (ideal clocks)"
puts "place_timing: $cells cells of [format %.0f $area] um2, [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]% SLVT"
puts "place_timing: paths in $report"


# Count the units that the failing paths leave and enter
set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -sort_by_slack]
set crossings [dict create]
foreach end $ends {
    if {[$end slack] >= 0} {
        continue
    }
    set units {}
    foreach pin [list [[[$end path] start_path] pin] [$end pin]] {
        set name [get_full_name $pin]
        lappend units [expr {[string first / $name] < 0 ? "port" : [lindex [split $name /] 0]}]
    }
    dict incr crossings [join $units " to "]
}
dict for {units count} $crossings {
    puts "place_timing: $count failing endpoints from $units"
}

# Write the worst endpoints and the worst path to each of the first few.
# Take the endpoint names first, because each report frees the paths that
# find_timing_paths returned, and a later use of them crashed the timer.
set worst {}
foreach end [lrange $ends 0 4] {
    lappend worst [get_full_name [$end pin]]
}
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $report
foreach name $worst {
    set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
    report_checks -path_delay max -to $endpoint -fields {fanout cap slew} -digits 1 >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# The scan enable's tree against its shift budget, which the flow constraints
# give as a bound from the pin (scan_tree.tcl builds the tree). They free the
# scan enable, so they are read over the functional ones, last.
read_sdc $::env(WPQ_FLOW_SDC)
foreach side {max min} {
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "place_timing: no $side path from scan_en"
    }
    set end [lindex $ends 0]
    puts "place_timing: scan enable $side slack [format %.1f [sta::time_sta_ui [$end slack]]] ps at [get_full_name [$end pin]], arrival [format %.1f [sta::time_sta_ui [[$end path] arrival]]] ps"
}
