# Trunk guides after a plain global route (an experiment)
#
# Global route of a tree database (TREE_ODB, with its SDC beside it), with the
# flow's layer ranges, then the trunk guide move of flow/trunk_guides.tcl. It
# prints each trunk net's guide layers before the move, so that runs below M5
# show, and the move's summary.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TREE_ODB)
read_sdc [file rootname $::env(TREE_ODB)].sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(WPQ_FLOW_DIR)/rules.tcl
global_route -congestion_iterations 30
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
set tech [ord::get_db_tech]
set m5 [[$tech findLayer M5] getRoutingLevel]
set micron [$tech getDbUnitsPerMicron]
foreach net [trunk_guide_nets [ord::get_db_block]] {
    set low 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set long [expr {max([$box dx], [$box dy])}]
        if {[[$guide getLayer] getRoutingLevel] < $m5 && $long > min([$box dx], [$box dy])} {
            incr low $long
        }
    }
    if {$low} {
        puts [format "trunk_guides_plain: %s has %.1f um of guide runs below M5" [$net getName] [expr {double($low) / $micron}]]
    }
}
trunk_guides_move
