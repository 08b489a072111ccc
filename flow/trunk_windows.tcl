# Clock trunk windows

# Block M2, M3 and M4 for the trunk route everywhere but the stack windows.
# Each track of the three layers gets a strip of the layer's width along it,
# broken at each window. A window opens its track over the stack's interior
# on that layer (trunk_stack_interiors: the stretch that the piece's metal
# and the router's minimum-area patch may take) and the room that a line end
# needs ahead of it (trunk_stack_room). The neighbouring tracks stay blocked,
# so the window is a slot one track wide: pin access finds no other point,
# and the next via up finds no other track that would take its piece past
# the layer's limit, since the plan refuses a window that would allow it.
# On a net with the non-default rule, whose double spacing the router keeps
# to blockages too, the neighbouring tracks open over the window as well;
# the plan then also checks the via from below on them.
# The router's database merges no blockages, so every strip end is a line
# end of its own, whose corners lie inside the end-of-line keep-out across
# the track; the room keeps them beyond its forward reach. Macros keep no
# strips. Returns the obstructions, which exist only in the trunk route's
# session.
proc trunk_stack_block {block stacks} {
    set tech [$block getTech]
    set die [$block getDieArea]
    set grid [expr {max(1, [$tech getManufacturingGrid])}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set obstructions {}
    foreach {name key} {M2 w2 M3 w3 M4 w4} {
        set layer [$tech findLayer $name]
        set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
        set tracks [trunk_stack_grid $block $layer]
        set half [expr {[$layer getWidth] / 2}]
        set holes [dict create]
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
            if {[lsearch -sorted -integer $tracks $track] < 0} {
                error "trunk_stacks: the $name window of [dict get $stack pin] lies off the $name tracks"
            }
            set room [trunk_stack_room $layer [dict get $stack ndr] $grid]
            set index [lsearch -sorted -integer $tracks $track]
            foreach side [expr {[dict get $stack ndr] ? {-1 0 1} : {0}}] {
                set neighbour [lindex $tracks [expr {$index + $side}]]
                if {$neighbour ne "" && $index + $side >= 0} {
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
                    lappend obstructions [odb::dbObstruction_create $block $layer {*}$part]
                    incr count
                }
            }
        }
        puts "trunk_stacks: $name blocked by $count strips on [llength $tracks] tracks, [llength $stacks] windows on [dict size $holes] tracks"
    }
    # V1 blocked on each tree pin's M1 shapes but for a band around the
    # planned access point, one cut spacing clear of it, since the router may
    # take any access point that pin access kept for the pin. In run 30's
    # third trial it took one on the next M2 track, in the blocked strip, at
    # three pins; with this blockage (fourth trial) it still took them there,
    # through the blocked V1 (record "Clock trunk windows as slots, and run
    # 29's route read")
    set v1 [$tech findLayer V1]
    set m1 [$tech findLayer M1]
    set cut [lindex [dict get [trunk_stack_context_vias $tech] 12 cut] 2]
    set clear [expr {$cut / 2 + [$v1 getSpacing]}]
    set count 0
    foreach stack $stacks {
        lassign [split [dict get $stack pin] /] inst_name term_name
        set inst [$block findInst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
        if {$iterm eq "NULL"} {
            error "trunk_stacks: no pin [dict get $stack pin]"
        }
        set ya [dict get $stack y2]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer shape
            if {$layer ne $m1} {
                continue
            }
            set x0 [expr {[$shape xMin] - $cut / 2}]
            set x1 [expr {[$shape xMax] + $cut / 2}]
            foreach {y0 y1} [list [expr {[$shape yMin] - $cut / 2}] [expr {min([$shape yMax] + $cut / 2, $ya - $clear)}] \
                                  [expr {max([$shape yMin] - $cut / 2, $ya + $clear)}] [expr {[$shape yMax] + $cut / 2}]] {
                if {$y1 > $y0} {
                    lappend obstructions [odb::dbObstruction_create $block $v1 $x0 $y0 $x1 $y1]
                    incr count
                }
            }
        }
    }
    puts "trunk_stacks: V1 blocked by $count boxes on the tree pins' M1 shapes, clear of each planned access point"
    return $obstructions
}

# The default vias' cut boxes, by the pair of routing levels they join
proc trunk_stack_context_vias {tech} {
    set cuts [dict create]
    foreach {key bottom top} {12 M1 M2 23 M2 M3 34 M3 M4 45 M4 M5} {
        set via [trunk_stack_default_via $tech [$tech findLayer $bottom] [$tech findLayer $top]]
        foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getType] eq "CUT"} {
                dict set cuts $key cut [list [$box xMin] [$box yMin] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
            }
        }
    }
    return $cuts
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
