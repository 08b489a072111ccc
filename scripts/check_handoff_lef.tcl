# Abstract LEF against the routed database

set database $::env(CHECK_ROUTED_ODB)
set abstract $::env(CHECK_HANDOFF_LEF)
foreach file [list $database $abstract] {
    if {![file isfile $file]} {
        puts "check_handoff_lef: FAIL, $file is missing"
        exit 1
    }
}
puts "check_handoff_lef: reading $database and $abstract"
read_db $database
read_lef -library $abstract
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set master [[ord::get_db] findMaster wpq_channel]
if {$master eq "NULL"} {
    puts "check_handoff_lef: FAIL, $abstract has no macro wpq_channel"
    exit 1
}

set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "check_handoff_lef: $message"
    }
}

# Return a box as a layer and coordinates relative to the die origin
proc key {layer box} {
    global die
    list $layer [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]
}

# Return the edges that a box touches
proc edges {x0 y0 x1 y1} {
    global width height
    set found {}
    if {$y1 == $height} { lappend found north }
    if {$y0 == 0} { lappend found south }
    if {$x0 == 0} { lappend found west }
    if {$x1 == $width} { lappend found east }
    return $found
}

# Compare the outline
set width [$die dx]
set height [$die dy]
puts "check_handoff_lef: outline [expr {double($width) / $micron}] x [expr {double($height) / $micron}] um"
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "outline is [expr {double([$master getWidth]) / $micron}] x [expr {double([$master getHeight]) / $micron}] um in the LEF"
}
set origin [$master getOrigin]
if {[lindex $origin 0] != 0 || [lindex $origin 1] != 0} {
    fail "the LEF origin is $origin, not 0 0"
}

# Compare each signal pin's direction, layer, edge and position
set checked 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        fail "pin $name is missing from the LEF"
        continue
    }
    incr checked
    if {[$mterm getIoType] ne [$bterm getIoType]} {
        fail "pin $name is [$mterm getIoType] in the LEF and [$bterm getIoType] in the database"
    }
    set routed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend routed [key [[$box getTechLayer] getName] $box]
        }
    }
    set abstract_boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend abstract_boxes [key [[$box getTechLayer] getName] $box]
        }
    }
    if {[lsort $routed] ne [lsort $abstract_boxes]} {
        fail "pin $name is [lsort $abstract_boxes] in the LEF and [lsort $routed] in the database"
        continue
    }
    foreach shape $routed {
        if {![llength [edges {*}[lrange $shape 1 end]]]} {
            fail "pin $name lies off the outline at [lrange $shape 1 end]"
        }
    }
}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL"} {
        fail "pin [$mterm getName] of the LEF is not a port of the database"
    }
}
puts "check_handoff_lef: $checked signal pins compared"

# Compare the supply pins with the M8 and M9 straps
foreach {name type} {VDD POWER VSS GROUND} {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fail "$name is not a $type pin of the LEF"
        continue
    }
    set straps {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9} && [$box getWireShapeType] eq "STRIPE"} {
                lappend straps [key [[$box getTechLayer] getName] $box]
            }
        }
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [key [[$box getTechLayer] getName] $box]
        }
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    puts "check_handoff_lef: $name has [llength $straps] straps in the database and [llength $shapes] pin shapes on $layers in the LEF"
    if {[lsort $straps] ne [lsort $shapes]} {
        fail "the $name pin shapes differ from its M8 and M9 straps"
    }
    if {$layers ne {M8 M9}} {
        fail "$name has pin shapes on $layers, not on M8 and M9"
    }
}

# Rebuild the reserved M7 tracks as the flow blocks them, each with the band
# that a wire on it needs: its width and the layer's spacing on both sides
set m7 [$tech findLayer M7]
set keep [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set tracks [[$block findTrackGrid $m7] getGridX]
set bands {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    set x [expr {[lindex $tracks $index] - [$die xMin]}]
    lappend bands [list [expr {$x - $keep}] [expr {$x + $keep}]]
}
puts "check_handoff_lef: [llength $bands] reserved M7 tracks"

# Sort the obstructions by layer
set obstructions [dict create]
foreach box [$master getObstructions] {
    dict lappend obstructions [[$box getTechLayer] getName] [lrange [key {} $box] 1 end]
}
foreach layer [dict keys $obstructions] {
    if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
        fail "the LEF obstructs $layer, which is outside M1 to M7"
    }
}

# Return the area of the outline that a list of boxes leaves uncovered,
# sweeping the slabs between the boxes' x edges
proc uncovered {boxes} {
    global width height
    set clipped {}
    set xs [list 0 $width]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {max(0, min($width, $x0))}]
        set x1 [expr {max(0, min($width, $x1))}]
        if {$x1 > $x0} {
            lappend clipped [list $x0 [expr {max(0, $y0)}] $x1 [expr {min($height, $y1)}]]
            lappend xs $x0 $x1
        }
    }
    set clipped [lsort -integer -index 0 $clipped]
    set xs [lsort -integer -unique $xs]
    set next 0
    set active {}
    set open 0
    for {set index 0} {$index < [llength $xs] - 1} {incr index} {
        set left [lindex $xs $index]
        set right [lindex $xs [expr {$index + 1}]]
        while {$next < [llength $clipped] && [lindex $clipped $next 0] <= $left} {
            lappend active [lindex $clipped $next]
            incr next
        }
        set active [lmap box $active {expr {[lindex $box 2] > $left ? $box : [continue]}}]
        set covered 0
        set top 0
        foreach box [lsort -integer -index 1 $active] {
            lassign $box x0 y0 x1 y1
            if {$y1 > $top} {
                incr covered [expr {$y1 - max($y0, $top)}]
                set top $y1
            }
        }
        incr open [expr {($right - $left) * ($height - $covered)}]
    }
    return $open
}

# Hide the block's metal: M1 to M6 whole, M7 everywhere but the bands
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    set boxes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    if {$layer eq "M7"} {
        foreach band $bands {
            lassign $band x0 x1
            lappend boxes [list $x0 0 $x1 $height]
        }
    }
    set open [uncovered $boxes]
    if {$open > 0} {
        fail "$layer leaves [expr {double($open) / $micron / $micron}] um2 of the block uncovered"
    }
}

# Leave every reserved band open on M7 over the whole block
set blocked 0
if {[dict exists $obstructions M7]} {
    set boxes [lsort -integer -index 0 [dict get $obstructions M7]]
    foreach band $bands {
        lassign $band b0 b1
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < $b1 && $x1 > $b0 && $y0 < $height && $y1 > 0} {
                incr blocked
                fail "an M7 obstruction at x [expr {double($x0) / $micron}] to [expr {double($x1) / $micron}] um covers the reserved track at [expr {double($b0 + $keep) / $micron}] um"
                break
            }
        }
    }
}
puts "check_handoff_lef: $blocked of [llength $bands] reserved M7 tracks obstructed"

if {$failures} {
    puts "check_handoff_lef: FAIL, $failures differences"
    exit 1
}
puts "check_handoff_lef: PASS"
