# Floorplan faults for the floorplan check

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]

# Mirror the first SRAM so its pins face east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        puts "floorplan_faults: mirrored [$inst getName]"
        break
    }
}

# Move the request valid pin from the north edge to the south edge
set bterm [$block findBTerm host_req_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set left [$box xMin]
set right [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $left 0 $right $height
$bpin setPlacementStatus PLACED
puts "floorplan_faults: moved host_req_valid to the south edge"

# Cut chain 3 after its first flop, past the port buffer
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set first ""
while {$first eq ""} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set first $inst
        } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
}
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        puts "floorplan_faults: cut chain 3 after [$first getName]"
    }
}

# Butt one scan flop against another
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
    if {[llength $flops] == 2} {
        break
    }
}
lassign [[lindex $flops 0] getLocation] x y
[lindex $flops 1] setLocation [expr {$x + [[[lindex $flops 0] getMaster] getWidth]}] $y
puts "floorplan_faults: butted [[lindex $flops 1] getName] against [[lindex $flops 0] getName]"

# Take one flop off VDD
[[lindex $flops 0] findITerm VDD] disconnect
puts "floorplan_faults: took [[lindex $flops 0] getName] off VDD"

write_db $::env(CHECK_PLACED_ODB)
