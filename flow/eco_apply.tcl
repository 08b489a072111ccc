# Threshold-voltage swaps of the routed repair, made on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(WPQ_FLOW_DIR)/final_rc.tcl
source $::env(WPQ_FLOW_DIR)/eco_check.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Record every instance's master and the nets that carry wire
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}
set wired [wired_nets]
puts "eco_apply: [llength $wired] nets carry routed wire"

# Make the swaps that flow/eco.tcl chose. Names hold no spaces, and are
# split on them, not read as Tcl lists, so that their escapes stay.
set in [open $::env(WPQ_ECO_DIR)/swaps.txt]
set count 0
while {[gets $in line] >= 0} {
    set fields [split [string trim $line] " "]
    if {[llength $fields] != 2} {
        error "eco_apply: unreadable line '$line'"
    }
    set inst [$block findInst [lindex $fields 0]]
    set master [$db findMaster [lindex $fields 1]]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco_apply: no instance or master for '$line'"
    }
    $inst swapMaster $master
    incr count
}
close $in
puts "eco_apply: $count swaps read"

# Every swap keeps outline and pins, and every wire stays
set swapped [check_swaps $before]
if {$swapped != $count} {
    error "eco_apply: $swapped instances changed for $count swaps"
}
check_wires $wired
puts "eco_apply: $swapped cells swapped, all [llength $wired] routed nets keep their wire"

# Time the result on the extraction that flow/eco.tcl wrote, which holds
# for these unchanged wires
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(WPQ_ECO_DIR)/5_route.spef
}
puts "eco_apply: after the swaps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1

orfs_write_db $::env(WPQ_ECO_DIR)/5_route.odb
orfs_write_sdc $::env(WPQ_ECO_DIR)/5_route.sdc
