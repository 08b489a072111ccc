# Rule faults for the rule check

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Route the core clock's root on M2 from its pin eastward
set net [[$block findBTerm core_clk] getNet]
set pin [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M2] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "rules_faults: routed 20 um of [$net getName] on M2"

# Add a 0.2 um M4 piece beside the feed buffer's input, a piece that a halo
# around the cell would take for pin access
set feed [$block findInst clock_htree_feed]
if {$feed eq "NULL"} {
    error "rules_faults: no clock_htree_feed"
}
set feed_box [$feed getBBox]
set x [[$feed getBBox] xMin]
set y [expr {([$feed_box yMin] + [$feed_box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 200}] $y
$encoder end
puts "rules_faults: added 0.2 um of [$net getName] on M4 at the feed buffer"

# Route 20 um of the root buffer's trunk net on M3 from the buffer
set root [$block findInst clock_htree_root]
if {$root eq "NULL"} {
    error "rules_faults: no clock_htree_root"
}
set trunk_net [[$root findITerm Y] getNet]
set root_box [$root getBBox]
set x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set y [$root_box yMax]
set encoder [odb::dbWireEncoder]
$encoder append [$trunk_net getWire]
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 20000}]
$encoder end
puts "rules_faults: routed 20 um of [$trunk_net getName] on M3"

# Draw a supply shape on the first reserved M7 track
set m7 [$tech findLayer M7]
set track [lindex [[$block findTrackGrid $m7] getGridX] 0]
set half [expr {[$m7 getWidth] / 2}]
set supply [$block findNet VDD]
set swire [odb::dbSWire_create $supply ROUTED]
odb::dbSBox_create $swire $m7 [expr {$track - $half}] 10000 [expr {$track + $half}] 30000 STRIPE
puts "rules_faults: drew a VDD shape on the M7 track at x [expr {$track / 1000.0}] um"

# Abut a scan flop's right neighbor against it
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set neighbor ""
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box yMin] == [$box yMin] && [$other_box xMin] >= [$box xMax] && [$other_box xMin] < [$box xMax] + 5000 && ![regexp {^(FILLER|DECAP|TAP)} [[$other getMaster] getName]]} {
            set neighbor $other
            break
        }
    }
    if {$neighbor ne ""} {
        $neighbor setLocation [$box xMax] [$box yMin]
        puts "rules_faults: moved [$neighbor getName] against [$inst getName]"
        break
    }
}

write_db $::env(CHECK_ROUTED_ODB)
