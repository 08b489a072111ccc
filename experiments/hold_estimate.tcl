# Hold slack by endpoint at the fast corner, estimated or extracted

source $::env(SCRIPTS_DIR)/load.tcl
load_design hold_input.odb hold_input.sdc
set_propagated_clock [all_clocks]

# Read the routed wires, or estimate them as the hold stage does
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::env(HOLD_SPEF)
    }
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Write each endpoint under the limit with its slack and its clock arrivals
set out [open $::env(HOLD_OUT) w]
foreach path [find_timing_paths -path_delay min -corner fast -slack_max 60 -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [join [list $end $start [get_property $path slack]] "\t"]
}
close $out
report_worst_slack -min -digits 2
