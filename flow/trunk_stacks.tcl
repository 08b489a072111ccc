# Clock trunk stacks: the trunk's access from each tree pin to M5
#
# A tree cell's pins lie on M1, and the trunk runs on M5 and M6. The
# specification bounds the trunk's wire below M5 to one via stack at each
# tree pin ("Manufacturability rules"): V1 on the pin, then one piece each on
# M2, M3 and M4 between the via below and the via above, each within its
# layer's limit. The detailed router alone climbs where its cost is lowest
# inside the pin's gcell, so the trunk route is given no other way up: every
# M2, M3 and M4 track of the block is blocked for that route except one
# window on each layer at each tree pin, where the stack fits
# (flow/trunk_windows.tcl).
#
# The stacks are planned here from the database: the pin's access point (the
# router's, or another crossing of tracks on the pin where that has no
# room), the M3 track over it, the nearest M4 track, and the nearest M5 track
# that the supply grid and the other stacks leave free. Each window's
# interior is the stretch that the piece and the router's minimum-area patch
# take; the plan keeps the interiors of different nets apart, keeps windows
# from ending beside each other where it can, and refuses a window that
# would let a via come up on a track that takes its piece past the limit.
# A pin with no room for a stack stops the stage with its name.

# Track coordinates of a layer across its preferred direction, as origin,
# count and pitch of the one pattern that covers the block
proc trunk_stack_grid {block layer} {
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "trunk_stacks: no tracks on [$layer getName]"
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        return [$grid getGridX]
    }
    return [$grid getGridY]
}

# The track nearest a coordinate, from a sorted list of track coordinates
proc trunk_stack_nearest {tracks value} {
    set low 0
    set high [expr {[llength $tracks] - 1}]
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $tracks $middle] <= $value} {
            set low $middle
        } else {
            set high $middle
        }
    }
    set a [lindex $tracks $low]
    set b [lindex $tracks $high]
    expr {abs($a - $value) <= abs($b - $value) ? $a : $b}
}

# Tracks from a sorted list that lie between two coordinates
proc trunk_stack_between {tracks low high} {
    set found {}
    set first 0
    set last [expr {[llength $tracks] - 1}]
    while {$first < $last} {
        set middle [expr {($first + $last) / 2}]
        if {[lindex $tracks $middle] < $low} {
            set first [expr {$middle + 1}]
        } else {
            set last $middle
        }
    }
    for {set index $first} {$index < [llength $tracks] && [lindex $tracks $index] <= $high} {incr index} {
        if {[lindex $tracks $index] >= $low} {
            lappend found [lindex $tracks $index]
        }
    }
    return $found
}

# Tracks within a distance of a coordinate, nearest first
proc trunk_stack_within {tracks value reach} {
    set found {}
    foreach track $tracks {
        if {abs($track - $value) <= $reach} {
            lappend found [list [expr {abs($track - $value)}] $track]
        }
    }
    set sorted {}
    foreach item [lsort -integer -index 0 $found] {
        lappend sorted [lindex $item 1]
    }
    return $sorted
}

# A via's metal box on a layer, relative to its origin
proc trunk_stack_via_box {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    error "trunk_stacks: via [$via getName] has no shape on [$layer getName]"
}

# The default via between a routing layer and the next one up
proc trunk_stack_default_via {tech bottom top} {
    foreach via [$tech getVias] {
        if {![$via isDefault]} {
            continue
        }
        set on {}
        foreach box [$via getBoxes] {
            lappend on [$box getTechLayer]
        }
        if {$bottom in $on && $top in $on} {
            return $via
        }
    }
    error "trunk_stacks: no default via from [$bottom getName] to [$top getName]"
}

# The access point of an instance pin in block coordinates, as x, y and layer
proc trunk_stack_access {iterm} {
    set points [$iterm getPrefAccessPoints]
    if {![llength $points]} {
        return {}
    }
    lassign [[lindex $points 0] getPoint] x y
    set inst [$iterm getInst]
    lassign [$inst getOrigin] ox oy
    switch [$inst getOrient] {
        R0 { }
        MX { set y [expr {-$y}] }
        MY { set x [expr {-$x}] }
        R180 { set x [expr {-$x}]; set y [expr {-$y}] }
        default { error "trunk_stacks: [$inst getName] has orientation [$inst getOrient]" }
    }
    list [expr {$x + $ox}] [expr {$y + $oy}] [[lindex $points 0] getLayer]
}

# Supply shapes on M2 to M5, by layer, in bins of 2 um
proc trunk_stack_supply {block layers} {
    set bins [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set shapes {}
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set outline [$via getBBox]
                    set dx [expr {[$box xMin] - [$outline xMin]}]
                    set dy [expr {[$box yMin] - [$outline yMin]}]
                    foreach part [$via getBoxes] {
                        lappend shapes [list [$part getTechLayer] [expr {[$part xMin] + $dx}] [expr {[$part yMin] + $dy}] [expr {[$part xMax] + $dx}] [expr {[$part yMax] + $dy}]]
                    }
                } else {
                    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                foreach shape $shapes {
                    lassign $shape layer x0 y0 x1 y1
                    if {$layer ni $layers} {
                        continue
                    }
                    foreach bin [trunk_stack_bins $x0 $y0 $x1 $y1] {
                        dict lappend bins "[$layer getName] $bin" [list $x0 $y0 $x1 $y1]
                    }
                }
            }
        }
    }
    return $bins
}

proc trunk_stack_bins {x0 y0 x1 y1} {
    set bins {}
    for {set i [expr {$x0 / 2000}]} {$i <= $x1 / 2000} {incr i} {
        for {set j [expr {$y0 / 2000}]} {$j <= $y1 / 2000} {incr j} {
            lappend bins "$i $j"
        }
    }
    return $bins
}

# Whether a box comes within spacing of any shape in a bin set. The spacing
# is the layer's for the wider of the two, from its spacing table, and at
# least the given one.
proc trunk_stack_clash {bins layer box spacing} {
    lassign $box x0 y0 x1 y1
    set name [$layer getName]
    set width [expr {min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {max($spacing, [$layer getSpacing 1000000 0])}]
    foreach bin [trunk_stack_bins [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
        if {![dict exists $bins "$name $bin"]} {
            continue
        }
        foreach shape [dict get $bins "$name $bin"] {
            lassign $shape sx0 sy0 sx1 sy1
            set gap [expr {max($spacing, [$layer getSpacing [expr {max($width, min($sx1 - $sx0, $sy1 - $sy0))}] 0])}]
            if {$x0 - $gap < $sx1 && $sx0 < $x1 + $gap && $y0 - $gap < $sy1 && $sy0 < $y1 + $gap} {
                return 1
            }
        }
    }
    return 0
}

# The M4 track offset of the detailed route: through the centres of the
# SRAMs' M4 pins, as flow/route_tracks.tcl lays it. Returns offset and pitch.
proc trunk_stack_m4_offset {block} {
    set layer [[$block getTech] findLayer M4]
    lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count pitch
    set offsets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            foreach shape [$iterm getGeometries] {
                lassign $shape shape_layer box
                if {$shape_layer eq $layer} {
                    dict incr offsets [expr {(([$box yMin] + [$box yMax]) / 2) % $pitch}]
                }
            }
        }
    }
    if {[dict size $offsets] != 1} {
        error "trunk_stacks: SRAM pins lie on [dict size $offsets] different M4 grids: $offsets"
    }
    list [lindex [dict keys $offsets] 0] $pitch
}

# The block's tracks, vias and supply shapes that a stack plan reads
proc trunk_stack_context {block} {
    set tech [$block getTech]
    set ctx [dict create micron [$tech getDbUnitsPerMicron]]
    foreach name {M1 M2 M3 M4 M5} {
        set layer($name) [$tech findLayer $name]
        dict set ctx layer $name $layer($name)
    }
    foreach name {M2 M3 M4 M5} {
        dict set ctx tracks $name [trunk_stack_grid $block $layer($name)]
        dict set ctx spacing $name [$layer($name) getSpacing]
    }
    # The M4 tracks as the detailed route lays them
    lassign [trunk_stack_m4_offset $block] offset pitch
    set shift [expr {($offset - [lindex [dict get $ctx tracks M4] 0] % $pitch + $pitch) % $pitch}]
    set m4 {}
    foreach track [dict get $ctx tracks M4] {
        lappend m4 [expr {$track + $shift}]
    }
    dict set ctx tracks M4 $m4
    # Each via's metal on its lower and upper layer, relative to its centre
    foreach {key bottom top} {12 M1 M2 23 M2 M3 34 M3 M4 45 M4 M5} {
        set via [trunk_stack_default_via $tech $layer($bottom) $layer($top)]
        dict set ctx via $key low [trunk_stack_via_box $via $layer($bottom)]
        dict set ctx via $key high [trunk_stack_via_box $via $layer($top)]
    }
    # The M5 tracks that the M4 piece's limit reaches from the M3 track
    lassign [dict get $ctx via 34 high] x0 y0 x1 y1
    lassign [dict get $ctx via 45 low] u0 v0 u1 v1
    dict set ctx m5_reach [expr {[trunk_stack_limit 4] - max(-$x0, $x1) - max(-$u0, $u1)}]
    dict set ctx supply [trunk_stack_supply $block [list $layer(M2) $layer(M3) $layer(M4) $layer(M5)]]
    foreach level {2 3 4} {
        dict set ctx limit $level [trunk_stack_limit $level]
    }
    # The manufacturing grid, and each layer's minimum-area length
    set micron [$tech getDbUnitsPerMicron]
    dict set ctx grid [expr {max(1, [$tech getManufacturingGrid])}]
    foreach name {M2 M3 M4} {
        dict set ctx area_length $name [expr {int(ceil([$layer($name) getArea] * $micron * $micron / [$layer($name) getWidth] - 1e-6))}]
    }
    return $ctx
}

# The stretch of a track that a piece's metal may take between its two
# vias: both vias' metal, and the router's minimum-area patch, which it lays
# from the centre of the lower or the upper via outward so that the piece's
# area with the smaller via's half is the layer's minimum. Vias are given as
# {centre low high}, the via metal's reach along the track below and above
# its centre. Sides names the patches that the stretch holds: both, low or
# high. Returns {low high}.
proc trunk_stack_interior {vias area_length grid sides} {
    set low ""
    set high ""
    set centres {}
    set halves {}
    foreach via $vias {
        lassign $via centre reach_low reach_high
        set low [expr {$low eq "" ? $centre - $reach_low : min($low, $centre - $reach_low)}]
        set high [expr {$high eq "" ? $centre + $reach_high : max($high, $centre + $reach_high)}]
        lappend centres $centre
        lappend halves [expr {($reach_low + $reach_high) / 2}]
    }
    set first [tcl::mathfunc::min {*}$centres]
    set last [tcl::mathfunc::max {*}$centres]
    set half [tcl::mathfunc::min {*}$halves]
    if {$sides in {both low}} {
        set low [expr {min($low, $last - $area_length + $half)}]
    }
    if {$sides in {both high}} {
        set high [expr {max($high, $first + $area_length - $half)}]
    }
    list [expr {$low - $grid}] [expr {$high + $grid}]
}

# A stack's window interiors on M2, M3 and M4 as boxes, each the stretch of
# its track that the piece's metal may take (trunk_stack_interior) across
# the layer's width. The window must not let the router take a via up on a
# neighbouring track of the layer above where the piece would pass its
# layer's limit (its centre-to-centre run plus the wire's width). The
# router's metal may reach past the interior by the window's room less the
# spacing that it keeps to a blockage. Each interior holds the minimum-area
# patch on both sides where that keeps the router to its vias, else on one
# side. Returns the boxes and, as a second item, the vias that no interior
# keeps out, which must be none.
proc trunk_stack_interiors {ctx stack} {
    set grid [dict get $ctx grid]
    set boxes [dict create]
    set admits {}
    foreach {name key level via_low via_high along low_centre high_centre cross above} {
        M2 w2 2 12 23 x x1 x3 y2 M3
        M3 w3 3 23 34 y y2 y4 x3 M4
        M4 w4 4 34 45 x x3 x5 y4 M5
    } {
        set layer [dict get $ctx layer $name]
        set index [expr {$along eq "x" ? 0 : 1}]
        set vias {}
        foreach {key_via centre} [list $via_low [dict get $stack $low_centre] $via_high [dict get $stack $high_centre]] {
            set side [expr {$key_via eq $via_low ? "high" : "low"}]
            set box [dict get $ctx via $key_via $side]
            lappend vias [list $centre [expr {-[lindex $box $index]}] [lindex $box [expr {$index + 2}]]]
        }
        set width [$layer getWidth]
        set reach [expr {[trunk_stack_room $layer [dict get $stack ndr] $grid] - [$layer getSpacing]}]
        set limit [dict get $ctx limit $level]
        set lower [lindex $vias 0 0]
        lassign [lindex $vias 1] centre reach_low reach_high
        set tracks [dict get $ctx tracks $above]
        set at [lsearch -sorted -integer $tracks $centre]
        if {$at < 0} {
            error "trunk_stacks: the via to $above at $centre lies off the $above tracks"
        }
        # On a net with the non-default rule M2 opens its neighbouring
        # tracks over its window too, so pin access may take a point on one
        # of them and V2 come up there. (V3 on a neighbouring M3 track would
        # need M2 to reach that track, which the M2 window's own check
        # refuses.)
        set moves [list [list $at $tracks $centre $reach_low $reach_high $lower $above]]
        if {[dict get $stack ndr] && $name eq "M3"} {
            lassign [lindex $vias 0] below_centre below_low below_high
            set below M2
            set below_tracks [dict get $ctx tracks $below]
            lappend moves [list [lsearch -sorted -integer $below_tracks $below_centre] $below_tracks $below_centre $below_low $below_high $centre $below]
        }
        # On M4 the via to M5 may also land on a neighbouring M5 track
        # where the piece stays within its limit and the pad keeps clear of
        # the supply grid; the window then holds that piece too, with the
        # room a line end needs beyond it
        set uppers [list $centre]
        if {$name eq "M4"} {
            set m5 [dict get $ctx layer M5]
            lassign [dict get $ctx via 45 high] p0 q0 p1 q1
            set y4 [dict get $stack y4]
            foreach step {-2 -1 1 2} {
                set other [lindex $tracks [expr {$at + $step}]]
                if {$other eq "" || $at + $step < 0 || abs($other - $lower) + $width > $limit} {
                    continue
                }
                if {![trunk_stack_clash [dict get $ctx supply] $m5 [list [expr {$other + $p0}] [expr {$y4 + $q0}] [expr {$other + $p1}] [expr {$y4 + $q1}]] [$m5 getSpacing]]} {
                    lappend uppers $other
                }
            }
        }
        foreach sides {both low high} {
            set low ""
            set high ""
            foreach upper $uppers {
                lassign [trunk_stack_interior [list [lindex $vias 0] [list $upper $reach_low $reach_high]] [dict get $ctx area_length $name] $grid $sides] one_low one_high
                set low [expr {$low eq "" ? $one_low : min($low, $one_low)}]
                set high [expr {$high eq "" ? $one_high : max($high, $one_high)}]
            }
            set reached {}
            foreach move $moves {
                lassign $move move_at move_tracks move_centre move_low move_high fixed other_layer
                foreach step {-2 -1 1 2} {
                    set other [lindex $move_tracks [expr {$move_at + $step}]]
                    if {$other eq "" || $move_at + $step < 0} {
                        continue
                    }
                    if {$other - $move_low >= $low - $reach && $other + $move_high <= $high + $reach && abs($other - $fixed) + $width > $limit} {
                        lappend reached "the $name window lets the via to $other_layer reach [format %.3f [expr {double($other) / [dict get $ctx micron]}]]"
                    }
                }
            }
            if {![llength $reached]} {
                break
            }
        }
        lappend admits {*}$reached
        set track [dict get $stack $cross]
        set half [expr {$width / 2}]
        if {$along eq "x"} {
            dict set boxes $key [list $low [expr {$track - $half}] $high [expr {$track + $half}]]
        } else {
            dict set boxes $key [list [expr {$track - $half}] $low [expr {$track + $half}] $high]
        }
        dict set boxes patch_$key $sides
    }
    list $boxes $admits
}

# Whether a box comes within spacing of a shape of another net in a bin set
# of {box net} entries
proc trunk_stack_clash_other {bins layer box spacing net} {
    lassign $box x0 y0 x1 y1
    set name [$layer getName]
    foreach bin [trunk_stack_bins [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]] {
        if {![dict exists $bins "$name $bin"]} {
            continue
        }
        foreach entry [dict get $bins "$name $bin"] {
            lassign $entry shape other
            if {$other eq $net} {
                continue
            }
            lassign $shape sx0 sy0 sx1 sy1
            if {$x0 - $spacing < $sx1 && $sx0 < $x1 + $spacing && $y0 - $spacing < $sy1 && $sy0 < $y1 + $spacing} {
                return 1
            }
        }
    }
    return 0
}

# The room a line end needs ahead of it: the layer's end-to-end spacing, or
# the forward reach of its end-of-line keep-out, whichever is longer
proc trunk_stack_end_spacing {layer} {
    set spacing [$layer getSpacing]
    foreach rule [$layer getTechLayerSpacingEolRules] {
        if {[$rule isEndToEndValid]} {
            set spacing [expr {max($spacing, [$rule getEndToEndSpace])}]
        }
    }
    foreach rule [$layer getTechLayerEolKeepOutRules] {
        set spacing [expr {max($spacing, [$rule getForwardExt])}]
    }
    return $spacing
}

# The room a window leaves beyond its interior at each end
# (flow/trunk_windows.tcl): what a line end needs ahead of it, or the
# non-default rule's double spacing, and one grid step
proc trunk_stack_room {layer ndr grid} {
    expr {max([trunk_stack_end_spacing $layer], $ndr ? 2 * [$layer getSpacing] : 0) + $grid}
}

# A stack's window openings as {layer index low high}: the track's index and
# the open span along it, and on a net with the non-default rule the
# neighbouring tracks' too, which open over the window for its double
# spacing
proc trunk_stack_openings {ctx stack} {
    set openings {}
    foreach {name key} {M2 w2 M3 w3 M4 w4} {
        set layer [dict get $ctx layer $name]
        lassign [dict get $stack $key] x0 y0 x1 y1
        if {[$layer getDirection] eq "VERTICAL"} {
            set track [expr {($x0 + $x1) / 2}]
            set low $y0
            set high $y1
        } else {
            set track [expr {($y0 + $y1) / 2}]
            set low $x0
            set high $x1
        }
        set room [trunk_stack_room $layer [dict get $stack ndr] [dict get $ctx grid]]
        set index [lsearch -sorted -integer [dict get $ctx tracks $name] $track]
        foreach side [expr {[dict get $stack ndr] ? {-1 0 1} : {0}}] {
            lappend openings [list $name [expr {$index + $side}] [expr {$low - $room}] [expr {$high + $room}]]
        }
    }
    return $openings
}

# Whether a stack's windows come near another stack's window on a
# neighbouring track, where that track's strip would end beside this
# window's piece, within a line end's room of its end. Opened is a bin set
# of openings (trunk_stack_openings).
proc trunk_stack_beside {ctx stack opened} {
    foreach opening [trunk_stack_openings $ctx $stack] {
        lassign $opening name index low high
        set margin [trunk_stack_end_spacing [dict get $ctx layer $name]]
        for {set bin [expr {($low - $margin) / 2000}]} {$bin <= ($high + $margin) / 2000} {incr bin} {
            if {![dict exists $opened "$name $bin"]} {
                continue
            }
            foreach other [dict get $opened "$name $bin"] {
                lassign $other other_index other_low other_high
                if {abs($other_index - $index) == 1 && $other_low < $high + $margin && $low - $margin < $other_high} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Fit a stack from an access point on M1 at (xa, ya) to M5: the M3 track
# over it, the M4 track nearest it, and the nearest M5 track within reach
# where the pieces keep clear of the supply grid, and where the window
# interiors (trunk_stack_interiors) keep clear of those of other nets'
# stacks in planned, a bin set of {box net} entries. Given opened, a bin set
# of window openings (trunk_stack_openings), the windows must also keep
# their ends away from other windows (trunk_stack_beside) and their
# interiors the net's spacing from the supply grid. An M5 track whose
# windows all hold the minimum-area patch on both sides comes before one
# that needs a window with the patch on one side. Returns {1 stack} or
# {0 reasons}.
proc trunk_stack_fit {ctx xa ya ndr planned {net ""} {opened {}}} {
    set micron [dict get $ctx micron]
    foreach name {M2 M3 M4 M5} {
        set layer($name) [dict get $ctx layer $name]
        set spacing($name) [dict get $ctx spacing $name]
    }
    foreach key {12 23 34 45} {
        foreach side {low high} {
            lassign [dict get $ctx via $key $side] v($key,$side,x0) v($key,$side,y0) v($key,$side,x1) v($key,$side,y1)
        }
    }
    set supply [dict get $ctx supply]
    set x3 [trunk_stack_nearest [dict get $ctx tracks M3] $xa]
    set y4 [trunk_stack_nearest [dict get $ctx tracks M4] $ya]
    set m2 [list [expr {min($xa + $v(12,high,x0), $x3 + $v(23,low,x0))}] [expr {$ya + $v(12,high,y0)}] \
                [expr {max($xa + $v(12,high,x1), $x3 + $v(23,low,x1))}] [expr {$ya + $v(12,high,y1)}]]
    set m3 [list [expr {$x3 + $v(23,high,x0)}] [expr {min($ya + $v(23,high,y0), $y4 + $v(34,low,y0))}] \
                [expr {$x3 + $v(23,high,x1)}] [expr {max($ya + $v(23,high,y1), $y4 + $v(34,low,y1))}]]
    set blocked {}
    if {[trunk_stack_clash $supply $layer(M2) $m2 $spacing(M2)]} {
        lappend blocked "M2 by the supply grid"
    }
    if {[trunk_stack_clash $supply $layer(M3) $m3 $spacing(M3)]} {
        lappend blocked "M3 by the supply grid"
    }
    if {[llength $blocked]} {
        return [list 0 $blocked]
    }
    set gap(M2) [expr {$spacing(M2) * ($ndr ? 2 : 1)}]
    set gap(M3) [expr {$spacing(M3) * ($ndr ? 2 : 1)}]
    set gap(M4) [expr {$spacing(M4) * ($ndr ? 2 : 1)}]
    set gap(M5) [expr {$spacing(M5) * ($ndr ? 2 : 1)}]
    # First with each window holding the minimum-area patch on both sides,
    # then with some on one side only (trunk_stack_interiors)
    foreach pass {both any} {
    foreach x5 [trunk_stack_within [dict get $ctx tracks M5] $x3 [dict get $ctx m5_reach]] {
        set m4 [list [expr {min($x3 + $v(34,high,x0), $x5 + $v(45,low,x0))}] [expr {$y4 + $v(34,high,y0)}] \
                    [expr {max($x3 + $v(34,high,x1), $x5 + $v(45,low,x1))}] [expr {$y4 + $v(34,high,y1)}]]
        set m5 [list [expr {$x5 + $v(45,high,x0)}] [expr {$y4 + $v(45,high,y0)}] [expr {$x5 + $v(45,high,x1)}] [expr {$y4 + $v(45,high,y1)}]]
        set stack [dict create ndr $ndr m2 $m2 m3 $m3 m4 $m4 m5 $m5 x1 $xa y2 $ya x3 $x3 y4 $y4 x5 $x5]
        lassign [trunk_stack_interiors $ctx $stack] interiors admits
        set stack [dict merge $stack $interiors]
        set at [format %.3f [expr {double($x5) / $micron}]]
        set other ""
        set near ""
        foreach {name key} {M2 w2 M3 w3 M4 w4} {
            if {$other eq "" && [trunk_stack_clash_other $planned $layer($name) [dict get $interiors $key] $gap($name) $net]} {
                set other $name
            }
            if {$near eq "" && [llength $opened] && [trunk_stack_clash $supply $layer($name) [dict get $interiors $key] $gap($name)]} {
                set near $name
            }
        }
        set sides [lsort -unique [list [dict get $interiors patch_w2] [dict get $interiors patch_w3] [dict get $interiors patch_w4]]]
        if {[llength $admits]} {
            lappend blocked "with M5 at $at [join $admits {, }]"
        } elseif {[trunk_stack_clash $supply $layer(M4) $m4 $spacing(M4)]} {
            lappend blocked "M4 to $at by the supply grid"
        } elseif {[trunk_stack_clash $supply $layer(M5) $m5 $spacing(M5)]} {
            lappend blocked "M5 at $at by the supply grid"
        } elseif {$other ne ""} {
            lappend blocked "$other window with M5 at $at by another net's stack"
        } elseif {[trunk_stack_clash_other $planned $layer(M5) $m5 $gap(M5) $net]} {
            lappend blocked "M5 at $at by another net's stack"
        } elseif {$pass eq "both" && $sides ne "both"} {
            lappend blocked "M4 window with M5 at $at holding the patch on one side only"
        } elseif {$near ne ""} {
            lappend blocked "$near window with M5 at $at near the supply grid"
        } elseif {[llength $opened] && [trunk_stack_beside $ctx $stack $opened]} {
            lappend blocked "windows with M5 at $at beside another stack's windows"
        } else {
            return [list 1 $stack]
        }
    }
    }
    if {![llength $blocked]} {
        lappend blocked "no M5 track within reach"
    }
    return [list 0 $blocked]
}

# Plan a stack at every tree pin of the trunk, from the pin's access point,
# or from another crossing of tracks on the pin where that has no room.
# Returns a list of stacks, each a dict with the net, the pin, whether the
# net has a non-default rule, the pieces m2, m3 and m4 as boxes, and the via
# centres x1 y2 x3 y4 x5. Stops naming each pin that has no room.
proc trunk_stack_plan {block trunk} {
    set ctx [trunk_stack_context $block]
    set micron [dict get $ctx micron]
    set m1 [dict get $ctx layer M1]
    set planned [dict create]
    set opened [dict create]
    set beside 0
    set stacks {}
    set stopped {}
    foreach net [lsort -command trunk_stack_by_name $trunk] {
        set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
        foreach iterm [lsort -command trunk_stack_by_pin [$net getITerms]] {
            set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set access [trunk_stack_access $iterm]
            if {![llength $access] || [lindex $access 2] ne $m1} {
                lappend stopped "$pin of [$net getName] has no access point on M1"
                continue
            }
            lassign $access xa ya
            set where "([format %.3f [expr {double($xa) / $micron}]], [format %.3f [expr {double($ya) / $micron}]]) um"
            if {[trunk_stack_nearest [dict get $ctx tracks M2] $ya] != $ya} {
                lappend stopped "$pin of [$net getName] at $where has its access point off the M2 tracks"
                continue
            }
            # The router's access point first, then the other crossings of
            # an M3 and an M2 track on the pin's M1 shapes, nearest first:
            # the windows leave pin access no other point
            set candidates [list [list $xa $ya]]
            set others {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                if {$layer ne $m1} {
                    continue
                }
                foreach x [trunk_stack_between [dict get $ctx tracks M3] [$shape xMin] [$shape xMax]] {
                    foreach y [trunk_stack_between [dict get $ctx tracks M2] [$shape yMin] [$shape yMax]] {
                        if {$x != $xa || $y != $ya} {
                            lappend others [list [expr {abs($x - $xa) + abs($y - $ya)}] $x $y]
                        }
                    }
                }
            }
            foreach other [lsort -integer -index 0 [lsort -unique $others]] {
                lappend candidates [lrange $other 1 2]
            }
            # At each candidate, first with the windows away from other
            # windows and from the supply grid, then beside them: the
            # router's own access point comes before another
            set fits 0
            set reasons ""
            foreach candidate $candidates {
                lassign $candidate x y
                foreach round {apart beside} {
                    set soft [expr {$round eq "apart" ? $opened : {}}]
                    lassign [trunk_stack_fit $ctx $x $y $ndr $planned [$net getName] $soft] fits result
                    # Beside another net's stack, take the minimum spacing
                    # where the non-default rule's double spacing leaves no
                    # room
                    if {!$fits && $ndr && [string match "*by another net's stack*" $result]} {
                        lassign [trunk_stack_fit $ctx $x $y 0 $planned [$net getName] $soft] fits relaxed
                        if {$fits} {
                            set result $relaxed
                            dict set result ndr 1
                            puts "trunk_stacks: $pin of [$net getName] keeps the minimum spacing to a neighbouring stack"
                        }
                    }
                    if {$reasons eq "" && $round eq "beside"} {
                        set reasons $result
                    }
                    if {$fits} {
                        break
                    }
                }
                if {$fits} {
                    break
                }
            }
            if {!$fits} {
                lappend stopped "$pin of [$net getName] at $where has no room for a stack to M5: [join $reasons {, }]"
                continue
            }
            if {$x != $xa || $y != $ya} {
                puts "trunk_stacks: $pin of [$net getName] takes its access at ([format %.3f [expr {double($x) / $micron}]], [format %.3f [expr {double($y) / $micron}]]) um, since the router's point at $where has no room: [join $reasons {, }]"
            }
            if {$round eq "beside"} {
                incr beside
                puts "trunk_stacks: $pin of [$net getName] has its windows beside another stack's windows or near the supply grid"
            }
            foreach opening [trunk_stack_openings $ctx $result] {
                lassign $opening name index low high
                for {set bin [expr {$low / 2000}]} {$bin <= $high / 2000} {incr bin} {
                    dict lappend opened "$name $bin" [list $index $low $high]
                }
            }
            foreach {name key} {M2 w2 M3 w3 M4 w4 M5 m5} {
                set box [dict get $result $key]
                foreach bin [trunk_stack_bins {*}$box] {
                    dict lappend planned "$name $bin" [list $box [$net getName]]
                }
            }
            dict set result net [$net getName]
            dict set result pin $pin
            lappend stacks $result
        }
    }
    foreach line $stopped {
        puts "trunk_stacks: $line"
    }
    if {[llength $stopped]} {
        error "trunk_stacks: [llength $stopped] tree pins have no room for a stack (named above)"
    }
    puts "trunk_stacks: [llength $stacks] tree pins, each with a stack to M5 planned, $beside of them with windows beside another stack's windows or near the supply grid"
    return $stacks
}

# Move the tree cells of the trunk, after the tree is built, so that each
# trunk pin has room for its stack wherever on the pin the router takes its
# access. A cell moves along its row by whole sites, nearest first, at most
# 48 sites (2.6 um), onto free sites, and the tree cells are then held FIRM
# so that later legalisation leaves them. Stops naming a cell that finds no
# place.
proc trunk_stack_cells_clear {block trunk} {
    set ctx [trunk_stack_context $block]
    set micron [dict get $ctx micron]
    set m1 [dict get $ctx layer M1]
    set m2_tracks [dict get $ctx tracks M2]
    set m3_tracks [dict get $ctx tracks M3]
    set cells [dict create]
    set ndr [dict create]
    foreach net $trunk {
        foreach iterm [$net getITerms] {
            dict lappend cells [[$iterm getInst] getName] $iterm
            dict set ndr [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [expr {[$net getNonDefaultRule] ne "NULL"}]
        }
    }
    set taken [dict create]
    set macros {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![dict exists $cells [$inst getName]]} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
        }
    }
    set rows [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set moved 0
    set stopped {}
    foreach name [lsort [dict keys $cells]] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set y [$box yMin]
        # The M1 shapes of each trunk pin
        set pins {}
        foreach iterm [dict get $cells $name] {
            set shapes {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                if {$layer eq $m1} {
                    lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
            lappend pins [list [dict get $ndr $name/[[$iterm getMTerm] getName]] $shapes [[$iterm getMTerm] getName]]
        }
        set best ""
        for {set step 0} {$step <= 48 && $best eq ""} {incr step} {
            foreach side [expr {$step ? {-1 1} : {1}}] {
                set dx [expr {$side * $step * $site_width}]
                set x0 [expr {[$box xMin] + $dx}]
                set x1 [expr {[$box xMax] + $dx}]
                set in_row 0
                foreach span [expr {[dict exists $rows $y] ? [dict get $rows $y] : {}}] {
                    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
                        set in_row 1
                    }
                }
                if {!$in_row} {
                    continue
                }
                set clear 1
                foreach other [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] {
                    if {$x0 < [lindex $other 1] && [lindex $other 0] < $x1} {
                        set clear 0
                        break
                    }
                }
                foreach macro $macros {
                    lassign $macro mx0 my0 mx1 my1
                    if {$x0 < $mx1 && $mx0 < $x1 && $y < $my1 && $my0 < [$box yMax]} {
                        set clear 0
                    }
                }
                # Every crossing of an M3 track and an M2 track on a pin's M1
                # shapes must fit, since the router's pin access takes one of
                # them and which one is known only once it runs
                foreach pin $pins {
                    lassign $pin pin_ndr shapes pin_name
                    set points {}
                    foreach shape $shapes {
                        lassign $shape x0 y0 x1 y1
                        foreach xa [trunk_stack_between $m3_tracks [expr {$x0 + $dx}] [expr {$x1 + $dx}]] {
                            foreach ya [trunk_stack_between $m2_tracks $y0 $y1] {
                                lappend points [list $xa $ya]
                            }
                        }
                    }
                    if {![llength $points]} {
                        set clear 0
                    }
                    foreach point [lsort -unique $points] {
                        if {!$clear} {
                            break
                        }
                        lassign $point xa ya
                        set clear [lindex [trunk_stack_fit $ctx $xa $ya $pin_ndr {}] 0]
                    }
                }
                if {$clear} {
                    set best $dx
                    break
                }
            }
        }
        if {$best eq ""} {
            lappend stopped "$name at ([format %.3f [expr {double([$box xMin]) / $micron}]], [format %.3f [expr {double($y) / $micron}]]) um finds no site within 48 where each trunk pin has room for a stack"
            set best 0
        } elseif {$best != 0} {
            lassign [$inst getLocation] x_now y_now
            $inst setLocation [expr {$x_now + $best}] $y_now
            incr moved
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
    foreach line $stopped {
        puts "trunk_stacks: $line"
    }
    if {[llength $stopped]} {
        error "trunk_stacks: [llength $stopped] tree cells without room for their stacks (named above)"
    }
    puts "trunk_stacks: [dict size $cells] tree cells on the trunk, $moved moved for their stacks, all held FIRM"
}

proc trunk_stack_by_name {a b} {
    string compare [$a getName] [$b getName]
}

proc trunk_stack_by_pin {a b} {
    string compare "[[$a getInst] getName]/[[$a getMTerm] getName]" "[[$b getInst] getName]/[[$b getMTerm] getName]"
}

# The specification's limit on an access piece of a routing level, in
# database units, derived as scripts/check_rules.tcl derives it: half the
# next layer's pitch plus both vias' enclosures along the piece, or the
# minimum-area length, whichever is longer
proc trunk_stack_limit {level} {
    set block [ord::get_db_block]
    set tech [$block getTech]
    set micron [$tech getDbUnitsPerMicron]
    set by_level [dict create]
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set by_level [$layer getRoutingLevel] $layer
        }
    }
    set below [dict get $by_level [expr {$level - 1}]]
    set layer [dict get $by_level $level]
    set above [dict get $by_level [expr {$level + 1}]]
    set grid [$block findTrackGrid $above]
    if {[$above getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set span [expr {$pitch / 2}]
    foreach via [list [trunk_stack_default_via $tech $below $layer] [trunk_stack_default_via $tech $layer $above]] {
        lassign [trunk_stack_via_box $via $layer] x0 y0 x1 y1
        if {[$layer getDirection] eq "HORIZONTAL"} {
            incr span [expr {max(-$x0, $x1)}]
        } else {
            incr span [expr {max(-$y0, $y1)}]
        }
    }
    set area [expr {[$layer getArea] * $micron * $micron}]
    set area_length [expr {int(ceil($area / [$layer getWidth] - 1e-6))}]
    expr {max($span, $area_length)}
}
