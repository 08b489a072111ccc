# Trunk stack fault

# Move the feed buffer so that its input pin lies under an M5 supply strap,
# where no stack to M5 fits, and expect the stack plan to stop on that pin
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(WPQ_FLOW_DIR)/route_tracks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
source $::env(WPQ_FLOW_DIR)/trunk_stacks.tcl

# Find the feed buffer's input and the M5 strap nearest it over its row
set feed [$block findInst clock_htree_feed]
if {$feed eq "NULL"} {
    error "trunk_stack_fault: no clock_htree_feed"
}
set pin [$feed findITerm A]
lassign [trunk_stack_access $pin] xa ya
set m5 [$tech findLayer M5]
set best ""
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m5 || [$box yMin] > $ya || [$box yMax] < $ya} {
                continue
            }
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            if {$best eq "" || abs($center - $xa) < abs($best - $xa)} {
                set best $center
            }
        }
    }
}
if {$best eq ""} {
    error "trunk_stack_fault: no M5 strap over the feed buffer's row"
}

# Move the buffer by whole sites so that the pin's access point is under the strap
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set dx [expr {round(double($best - $xa) / $site) * $site}]
# The tree stage holds the tree cells FIRM
lassign [$feed getLocation] x y
set status [$feed getPlacementStatus]
$feed setPlacementStatus PLACED
$feed setLocation [expr {$x + $dx}] $y
$feed setPlacementStatus $status
puts "trunk_stack_fault: clock_htree_feed moved by [expr {$dx / 1000.0}] um, its input under the M5 strap at x = [expr {$best / 1000.0}] um"

# Plan the stacks, which must stop on the feed buffer's input
if {![catch {trunk_stack_plan $block [trunk_guide_nets $block]} message]} {
    puts "trunk_stack_fault: the stack plan passed a tree pin under a strap"
    exit 1
}
puts "trunk_stack_fault: $message"
exit 0
