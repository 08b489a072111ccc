# Hand-off views of the routed block

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Time the model in the functional mode. The constraints are read without
# the boundary driver, since the model would otherwise carry the driver's
# delay on every input arc.
read_sdc $::env(WPQ_MODEL_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write one timing view for the corner that this session loaded. A session
# with several corners gives the fast view the slow clock-to-output delays.
set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(WPQ_HANDOFF_DIR)/wpq_channel_$corner.lib
puts "handoff: wrote the $corner timing view"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(WPQ_HANDOFF_DIR)/wpq_channel.lef
    puts "handoff: wrote the abstract"
}
