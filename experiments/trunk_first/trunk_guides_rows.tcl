# Trunk guides with open M6 rows

# Return the y spans, merged, in which the grid's shapes cut the M6 tracks:
# the M6 straps and the M6 pads of the via stacks from the M5 straps up to
# M8, widened by the M6 spacing and half width
proc trunk_m6_bands {block} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set keep [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
    set spans {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    if {[$via getBottomLayer] ne $m6 && [$via getTopLayer] ne $m6} {
                        continue
                    }
                } elseif {[$box getTechLayer] ne $m6} {
                    continue
                }
                lappend spans [list [expr {[$box yMin] - $keep}] [expr {[$box yMax] + $keep}]]
            }
        }
    }
    set bands {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $bands] && $low <= [lindex $bands end 1]} {
            lset bands end 1 [expr {max([lindex $bands end 1], $high)}]
        } else {
            lappend bands [list $low $high]
        }
    }
    return $bands
}

# Return, for each gcell row as {low high}, whether at least two of its M6
# tracks lie outside the grid's bands
proc trunk_m6_rows {block bands} {
    set m6 [[ord::get_db_tech] findLayer M6]
    set tracks [[$block findTrackGrid $m6] getGridY]
    set rows [dict create]
    set edges [[$block getGCellGrid] getGridY]
    lappend edges [[$block getDieArea] yMax]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        set low [lindex $edges $index]
        set high [lindex $edges [expr {$index + 1}]]
        set free 0
        foreach y $tracks {
            if {$y < $low || $y >= $high} {
                continue
            }
            set clear 1
            foreach band $bands {
                if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
                    set clear 0
                    break
                }
            }
            incr free $clear
        }
        dict set rows [list $low $high] [expr {$free >= 2}]
    }
    return $rows
}

proc trunk_guides_move_rows {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set levels {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            dict set levels [$layer getRoutingLevel] $layer
        }
    }
    set m5 [[$tech findLayer M5] getRoutingLevel]
    set m6 [[$tech findLayer M6] getRoutingLevel]

    set nets [trunk_guide_nets $block]
    set m6_rows [trunk_m6_rows $block [trunk_m6_bands $block]]
    set open_rows 0
    dict for {row free} $m6_rows {
        incr open_rows $free
    }
    set shifted_guides 0
    set moved_nets 0
    set moved_runs 0
    set moved_length 0
    set unguided 0
    foreach net $nets {
        # Every guide as {level box connected_to_term via_level}. A run's via
        # layer is its own, and a gcell's is the layer that it joins.
        set guides {}
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            lappend guides [list [[$guide getLayer] getRoutingLevel] \
                                [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] [$guide isConnectedToTerm] \
                                [[$guide getViaLayer] getRoutingLevel]]
        }
        if {![llength $guides]} {
            incr unguided
            continue
        }
        # The pins' gcells keep their stacks and get every layer up to M6. Every
        # other guide below M5 is replaced by the same box on M5 and on M6,
        # so that each pair of guides that met before still meets.
        set pins {}
        foreach guide $guides {
            if {[lindex $guide 2]} {
                lappend pins [lindex $guide 1]
            }
        }
        set kept {}
        set added {}
        set runs 0
        foreach guide $guides {
            lassign $guide level box term
            if {$level >= $m5} {
                lappend kept $guide
                continue
            }
            set at_pin 0
            foreach pin $pins {
                if {[trunk_guide_overlap $box $pin] eq $box} {
                    set at_pin 1
                    break
                }
            }
            if {$at_pin} {
                # The stack runs on every layer from the guide's own up to
                # M6: the detailed router joins guides of one gcell only on
                # adjacent layers, and a gap (an M2 stack under M5 with no
                # M3 and M4) leaves the net's guides unconnected (DRT-0218,
                # seen on 25 trunk nets in run 26's first detailed route).
                lappend kept $guide
                for {set up [expr {$level + 1}]} {$up <= $m6} {incr up} {
                    lappend added [list $up $box 0 [expr {min($up + 1, $m6)}]]
                }
                continue
            }
            lappend added [list $m5 $box 0 $m6] [list $m6 $box 0 $m6]
            incr runs
            lassign $box xl yl xh yh
            incr moved_length [expr {max($xh - $xl, $yh - $yl)}]
        }
        # Give every M6 guide whose gcell rows the grid blocks a copy in the
        # nearest open row, joined by M5 over the rows between. A run left in
        # a row under the M6 straps went to M4 beside its guide (trial B of the
        # trunk route: 6.84 um on one net).
        set shifted 0
        foreach guide [concat $kept $added] {
            lassign $guide level box
            if {$level != $m6} {
                continue
            }
            lassign $box xl yl xh yh
            set open 0
            dict for {row free} $m6_rows {
                if {$free && [lindex $row 0] < $yh && [lindex $row 1] > $yl} {
                    set open 1
                    break
                }
            }
            if {$open} {
                continue
            }
            set best ""
            dict for {row free} $m6_rows {
                if {!$free} {
                    continue
                }
                set distance [expr {[lindex $row 0] >= $yh ? [lindex $row 0] - $yh : $yl - [lindex $row 1]}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $row
                    set best_distance $distance
                }
            }
            lassign $best row_low row_high
            lappend added [list $m6 [list $xl $row_low $xh $row_high] 0 $m6] \
                [list $m5 [list $xl [expr {min($yl, $row_low)}] $xh [expr {max($yh, $row_high)}]] 0 $m6]
            incr shifted
        }
        incr shifted_guides $shifted
        if {!$runs && !$shifted} {
            continue
        }
        incr moved_nets
        incr moved_runs $runs
        $net clearGuides
        set made {}
        foreach guide [concat $kept $added] {
            lassign $guide level box term via
            set key "$level $box"
            if {[dict exists $made $key]} {
                continue
            }
            dict set made $key 1
            set new [odb::dbGuide_create $net [dict get $levels $level] [dict get $levels $via] [odb::new_Rect {*}$box] 0]
            if {$term} {
                $new setIsConnectedToTerm 1
            }
        }
    }
    puts [format "trunk_guides: %d trunk nets, %d of them with %d guides below M5 away from the pins moved to M5 and M6, %.1f um" \
              [llength $nets] $moved_nets $moved_runs [expr {double($moved_length) / $micron}]]
    puts "trunk_guides: $shifted_guides M6 guides in rows that the grid blocks copied to the nearest of $open_rows open rows of [dict size $m6_rows]"
    if {$unguided} {
        puts "trunk_guides: $unguided trunk nets have no guides (no wire to route)"
    }
}
