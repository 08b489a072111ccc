# Clock trunk windows

# Block M2, M3 and M4 for the trunk route everywhere but the stack windows.
# Each track of the three layers gets a strip of the layer's width along it,
# broken at each window. A window is the planned piece grown on each side by
# half its slack to the layer's limit, or by its shortfall to the minimum
# area where that is more, so that the router's one-sided minimum-area patch
# fits on either side, plus the room that a line end needs (the end-to-end
# spacing or the end-of-line keep-out, or the non-default rule's spacing)
# and one grid step. On M4 the minimum-area length is the limit, so the
# piece and its patch cannot pass it, and the room still keeps the via to M5
# off the next M5 track. The neighbouring tracks open over the window and that room again:
# a strip beside a line end breaks the end-of-line rules on M2 and M4, whose
# reach across the track exceeds the gap to the next track. Macros keep no
# strips. Returns the obstructions, which exist only in the trunk route's
# session.
proc trunk_stack_block {block stacks} {
    set tech [$block getTech]
    set die [$block getDieArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set obstructions {}
    foreach {name level key} {M2 2 m2 M3 3 m3 M4 4 m4} {
        set layer [$tech findLayer $name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [trunk_stack_grid $block $layer]
        set limit [trunk_stack_limit $level]
        set end [trunk_stack_end_spacing $layer]
        set half [expr {[$layer getWidth] / 2}]
        set holes [dict create]
        set rule_spacing [expr {2 * [$layer getSpacing]}]
        set micron [$tech getDbUnitsPerMicron]
        set area_length [expr {int(ceil([$layer getArea] * $micron * $micron / [$layer getWidth] - 1e-6))}]
        set grid [expr {max(1, [$tech getManufacturingGrid])}]
        foreach stack $stacks {
            lassign [dict get $stack $key] x0 y0 x1 y1
            if {$vertical} {
                set track [expr {($x0 + $x1) / 2}]
                set low $y0
                set high $y1
            } else {
                set track [expr {($y0 + $y1) / 2}]
                set low $x0
                set high $x1
            }
            set grow [expr {$limit - ($high - $low)}]
            if {$grow < 0} {
                error "trunk_stacks: the $name piece of [dict get $stack pin] is [expr {$high - $low}] nm, over the limit of $limit nm"
            }
            set side [expr {max($grow - $grow / 2, $area_length - ($high - $low))}]
            set room [expr {([dict get $stack ndr] ? max($end, $rule_spacing) : $end) + $grid}]
            set low [expr {$low - $side - $room}]
            set high [expr {$high + $side + $room}]
            dict lappend holes $track [list $low $high]
            set index [lsearch -sorted -integer $tracks $track]
            foreach side {-1 1} {
                set neighbour [lindex $tracks [expr {$index + $side}]]
                if {$neighbour ne ""} {
                    dict lappend holes $neighbour [list [expr {$low - $room}] [expr {$high + $room}]]
                }
            }
        }
        set count 0
        foreach track $tracks {
            set spans [expr {[dict exists $holes $track] ? [lsort -integer -index 0 [dict get $holes $track]] : {}}]
            set start [expr {$vertical ? [$die yMin] : [$die xMin]}]
            set stop [expr {$vertical ? [$die yMax] : [$die xMax]}]
            set pieces {}
            set from $start
            foreach span $spans {
                lassign $span low high
                if {$low > $from} {
                    lappend pieces [list $from $low]
                }
                set from [expr {max($from, $high)}]
            }
            if {$from < $stop} {
                lappend pieces [list $from $stop]
            }
            foreach piece $pieces {
                lassign $piece low high
                if {$vertical} {
                    set box [list [expr {$track - $half}] $low [expr {$track + $half}] $high]
                } else {
                    set box [list $low [expr {$track - $half}] $high [expr {$track + $half}]]
                }
                foreach part [trunk_stack_cut $box $macros $vertical] {
                    lassign $part x0 y0 x1 y1
                    lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
                    incr count
                }
            }
        }
        puts "trunk_stacks: $name blocked by $count strips on [llength $tracks] tracks, [dict size $holes] tracks with windows"
    }
    return $obstructions
}

# A strip with the macros' spans taken out
proc trunk_stack_cut {box macros vertical} {
    set parts [list $box]
    foreach macro $macros {
        lassign $macro mx0 my0 mx1 my1
        set next {}
        foreach part $parts {
            lassign $part x0 y0 x1 y1
            if {$x1 <= $mx0 || $mx1 <= $x0 || $y1 <= $my0 || $my1 <= $y0} {
                lappend next $part
                continue
            }
            if {$vertical} {
                if {$y0 < $my0} { lappend next [list $x0 $y0 $x1 $my0] }
                if {$my1 < $y1} { lappend next [list $x0 $my1 $x1 $y1] }
            } else {
                if {$x0 < $mx0} { lappend next [list $x0 $y0 $mx0 $y1] }
                if {$mx1 < $x1} { lappend next [list $mx1 $y0 $x1 $y1] }
            }
        }
        set parts $next
    }
    return $parts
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
