# Before detailed routing: M4 tracks through the SRAM pins, and the clock
# trunk's guides on M5 and M6
source $::env(WPQ_FLOW_DIR)/route_tracks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
trunk_guides_move
