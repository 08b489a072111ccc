# Before detailed routing: M4 tracks through the SRAM pins, the clock
# trunk's guides on M5 and M6, and with the trunk stage the trunk route's
# wiring laid as fixed wire, which the router keeps as it is and routes around
source $::env(WPQ_FLOW_DIR)/route_tracks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
source $::env(WPQ_FLOW_DIR)/def_path.tcl
source $::env(WPQ_FLOW_DIR)/trunk_hold.tcl
trunk_guides_move
if {$::env(WPQ_TRUNK)} {
    trunk_hold $::env(RESULTS_DIR)/5_2_0_trunk.txt
}
