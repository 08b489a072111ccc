# Swap faults for the routed repair's swap check

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(WPQ_FLOW_DIR)/eco_check.tcl

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getMaster]
}

# Swap one buffer to its SLVT twin, which the check must accept
set failures 0
set buffer ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_L"} {
        set buffer $inst
        break
    }
}
$buffer swapMaster [$db findMaster BUFx2_ASAP7_75t_SL]
if {[catch {check_swaps $before} count] || $count != 1} {
    puts "eco_faults: FAIL, the check refused a swap to the SLVT twin: $count"
    incr failures
} else {
    puts "eco_faults: the check accepted a swap to the SLVT twin"
}

# Swap the same buffer to a larger drive, which the check must refuse
$buffer swapMaster [$db findMaster BUFx4_ASAP7_75t_L]
if {[catch {check_swaps $before} message]} {
    puts "eco_faults: the check refused a larger buffer, as it must: $message"
} else {
    puts "eco_faults: FAIL, the check passed a buffer of another outline"
    incr failures
}
# Destroy the wire of one routed net, which the wire check must refuse
set wired [wired_nets]
set victim [$block findNet [lindex $wired 0]]
odb::dbWire_destroy [$victim getWire]
if {[catch {check_wires $wired} message]} {
    puts "eco_faults: the wire check refused a net without its wire, as it must: $message"
} else {
    puts "eco_faults: FAIL, the wire check passed a net that lost its wire"
    incr failures
}
exit [expr {$failures > 0}]
