# Stack room at the trunk's tree pins

read_db $::env(STACK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
source [file dirname [info script]]/../../flow/trunk_guides.tcl

# Collect the supply shapes on M5
set m5 [$tech findLayer M5]
set straps {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m5} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
puts "tree_pin_stacks: [llength $straps] supply shapes on M5"

# Read the M5 track grid
set grid [$block findTrackGrid $m5]
lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
set half_width [expr {[$m5 getWidth] / 2}]
set spacing [$m5 getSpacing]

# Return the free M5 tracks over an x range at a y range
proc free_tracks {x0 x1 y0 y1} {
    global straps track_origin track_pitch half_width spacing
    set first [expr {int(ceil(double($x0 - $track_origin) / $track_pitch))}]
    set last [expr {int(floor(double($x1 - $track_origin) / $track_pitch))}]
    set free {}
    for {set index $first} {$index <= $last} {incr index} {
        set x [expr {$track_origin + $index * $track_pitch}]
        set blocked 0
        foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$x + $half_width + $spacing > $sx0 && $x - $half_width - $spacing < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
                set blocked 1
                break
            }
        }
        if {!$blocked} {
            lappend free $x
        }
    }
    return $free
}

# Check every tree pin of the trunk
set reach [expr {$track_pitch / 2}]
set pins 0
set blocked_pins 0
foreach net [trunk_guide_nets $block] {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
            continue
        }
        set x0 {}; set x1 {}; set y0 {}; set y1 {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend x0 [$box xMin]; lappend x1 [$box xMax]; lappend y0 [$box yMin]; lappend y1 [$box yMax]
        }
        set x0 [tcl::mathfunc::min {*}$x0]; set x1 [tcl::mathfunc::max {*}$x1]
        set y0 [tcl::mathfunc::min {*}$y0]; set y1 [tcl::mathfunc::max {*}$y1]
        incr pins
        set free [free_tracks [expr {$x0 - $reach}] [expr {$x1 + $reach}] $y0 $y1]
        if {![llength $free]} {
            incr blocked_pins
            puts "tree_pin_stacks: [$inst getName]/[[$iterm getMTerm] getName] on [$net getName] at ([format %.3f [expr {double($x0) / $micron}]], [format %.3f [expr {double($y0) / $micron}]]) um has no free M5 track within [expr {double($reach) / $micron}] um"
        }
    }
}
puts "tree_pin_stacks: $pins tree pins on the trunk, $blocked_pins without a free M5 track above"
