# Global-route timing by corner

foreach name [sta::scenes] {
    foreach {check label} {max setup min hold} {
        set paths [find_timing_paths -path_delay $check -scenes $name -group_path_count 1 -sort_by_slack]
        if {![llength $paths]} {
            error "route_report: no $label path at the $name corner"
        }
        set slack [sta::time_sta_ui [[lindex $paths 0] slack]]
        puts "route_report: worst $label slack at $name [format %.1f $slack] ps, endpoint [get_full_name [[lindex $paths 0] pin]]"
    }
}
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/5_1_grt_electrical.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end > $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $::env(REPORTS_DIR)/5_1_grt_timing.rpt
