# Timing view of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
if {[llength $corner] != 1} {
    error "handoff: load exactly one corner, not '$corner'"
}
set view $::env(WPQ_HANDOFF_VIEW)
set work $::env(WPQ_HANDOFF_WORK)
set source $::env(WPQ_HANDOFF_SOURCE)
read_db $source/6_final.odb

# Read the functional constraints without the boundary driver, since the
# model would otherwise carry the driver's delay on every input arc. The
# parasitics come first, so that the reference registers are chosen on the
# routed delays, as sign-off chooses them.
read_spef $source/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(WPQ_MODEL_INPUT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Record the clock arrival at each domain's reference register, early and
# late, which the port budgets count from
set arrivals [open $work/$view.arrival w]
foreach clock {core_clk csr_clk} {
    set reference [lindex [at_mean_arrival $clock] 3]
    set vertex [lindex [$reference vertices] 0]
    set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
    set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
    set mean [mean_clock_arrival $clock]
    puts $arrivals [format "%s %s %.1f %.1f %.1f" $clock [get_full_name $reference] \
        [sta::time_sta_ui $early] [sta::time_sta_ui $late] $mean]
    puts [format "handoff: %s mean arrival %.1f ps, reference %s at %.1f to %.1f ps" $clock $mean \
        [get_full_name $reference] [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
}
close $arrivals

# Write the delays and annotate them with the derates of the constraints.
# write_timing_model sets the derates aside, so the view would otherwise
# leave out the block's own on-chip variation, 5% of the clock insertion and
# of each port path. The delays keep the neighbours' loads of the
# constraints, so each clock-to-output arc gives the block's delay into the
# budgeted load at the pin's own capacitance.
write_sdf -digits 4 -no_timestamp $work/$view.sdf
exec python3 $::env(WPQ_FLOW_DIR)/handoff_derate.py $::env(WPQ_MODEL_INPUT_SDC) \
    $work/$view.sdf $work/${view}_derated.sdf >@ stdout
read_sdf $work/${view}_derated.sdf

# Write the view and name its source in the header
set library $::env(WPQ_HANDOFF_DIR)/$view.lib
write_timing_model -scene $corner -library_name $view -cell_name wpq_channel $library
set reader [open $library]
set text [read $reader]
close $reader
set header "wpq_channel [string toupper [lindex [split $view _] end]] view, run $::env(WPQ_HANDOFF_RUN),\
commit $::env(WPQ_HANDOFF_COMMIT), derates of the functional constraints included"
if {![regsub {comment\s*:\s*"";} $text "comment : \"$header\";" text]} {
    error "handoff: $library has no comment line to name its source"
}

# Declare the supply pins as such. The block's supply ports come out as
# plain inputs, which the top's netlist does not connect.
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "handoff: $library gives no nominal voltage"
}
regsub {(nom_voltage\s*:\s*[0-9.]+;)} $text "\\1\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);" text
foreach {name type} {VDD primary_power VSS primary_ground} {
    set supply "pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $supply text] != 1} {
        error "handoff: $library has no plain pin $name to declare as a supply"
    }
}
set writer [open $library w]
puts -nonewline $writer $text
close $writer
puts "handoff: wrote $view.lib at the $corner corner"
