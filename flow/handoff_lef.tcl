# Abstract LEF of the routed block

read_db $::env(WPQ_HANDOFF_SOURCE)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Return a length in microns as LEF writes it
proc um {value} {
    global micron
    format %.3f [expr {double($value) / $micron}]
}

# Return a box as a LEF rectangle relative to the die origin
proc rect {x0 y0 x1 y1} {
    global die
    set ox [$die xMin]
    set oy [$die yMin]
    return "RECT [um [expr {$x0 - $ox}]] [um [expr {$y0 - $oy}]] [um [expr {$x1 - $ox}]] [um [expr {$y1 - $oy}]] ;"
}

set lef [open $::env(WPQ_HANDOFF_DIR)/wpq_channel.lef w]
puts $lef "# wpq_channel abstract, run $::env(WPQ_HANDOFF_RUN), commit $::env(WPQ_HANDOFF_COMMIT)"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO wpq_channel"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN wpq_channel 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

# Write the signal pins as the pin placement left them
set signals 0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
    set bterm [$block findBTerm $name]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
    incr signals
}

# Write the M8 and M9 straps of each supply as its pin shapes
foreach {name use} {VDD POWER VSS GROUND} {
    set straps 0
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE $use ;"
    puts $lef "    PORT"
    foreach layer {M8 M9} {
        puts $lef "      LAYER $layer ;"
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer || [$box getWireShapeType] ne "STRIPE"} {
                    continue
                }
                puts $lef "        [rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
                incr straps
            }
        }
    }
    puts $lef "    END"
    puts $lef "  END $name"
    puts "handoff_lef: $name has $straps straps on M8 and M9"
    if {$straps == 0} {
        error "handoff_lef: $name has no strap on M8 or M9"
    }
}

# Obstruct M1 to M6 over the whole outline, and M7 between the reserved
# tracks, every fourth counted from the kit's M7 origin. Each open band is
# one wire wide with the layer's spacing on both sides, so a wire on the
# reserved track keeps its spacing to the block's wires on the neighbouring
# tracks.
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef "    LAYER $layer ;"
    puts $lef "      [rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]"
}
set m7 [$tech findLayer M7]
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}
puts $lef "    LAYER M7 ;"
set left [$die xMin]
set pieces 0
foreach x [concat $reserved [expr {[$die xMax] + $keep}]] {
    if {$x - $keep > $left} {
        puts $lef "      [rect $left [$die yMin] [expr {min($x - $keep, [$die xMax])}] [$die yMax]]"
        incr pieces
    }
    set left [expr {$x + $keep}]
}
puts $lef "  END"
puts $lef "END wpq_channel"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "handoff_lef: $signals signal pins, [llength $reserved] reserved M7 tracks left open, $pieces M7 obstructions"
