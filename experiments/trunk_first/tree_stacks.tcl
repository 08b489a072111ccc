# Stack room at the trunk's tree pins

# Move each tree cell on the clock trunk whose pin has no free M5 track within
# half the M5 pitch, so that its stack from M1 can land on M5 beside the pin.
# Under an M5 supply strap the router otherwise runs M4 to the next free
# track. The tree cells are then held FIRM, so that later legalisation leaves
# them in place.
proc tree_stacks_clear {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set m5 [$tech findLayer M5]

    # Collect the supply shapes on M5 and the macros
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
    set macros {}
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
            dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }

    set grid [$block findTrackGrid $m5]
    lassign [$grid getGridPatternX 0] track_origin track_count track_pitch
    set keep [expr {[$m5 getWidth] / 2 + [$m5 getSpacing]}]
    set reach [expr {$track_pitch / 2}]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Find the tree cells and their trunk pins
    set cells [dict create]
    foreach net [trunk_guide_nets $block] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                dict lappend cells [$inst getName] $iterm
            }
        }
    }

    # Check each cell against the fixed cells and the tree cells already held
    set moved 0
    set unmoved 0
    dict for {name iterms} $cells {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set pins {}
        foreach iterm $iterms {
            set xs {}
            set ys {}
            foreach geometry [$iterm getGeometries] {
                lassign $geometry layer shape
                lappend xs [$shape xMin] [$shape xMax]
                lappend ys [$shape yMin] [$shape yMax]
            }
            lappend pins [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
        set row_x0 {}
        foreach row $rows {
            lassign $row rx0 ry0 rx1 ry1
            if {[$box xMin] >= $rx0 && [$box xMax] <= $rx1 && [$box yMin] >= $ry0 && [$box yMax] <= $ry1} {
                set row_x0 $rx0
                set row_x1 $rx1
                break
            }
        }
        if {$row_x0 eq ""} {
            error "tree_stacks: [$inst getName] lies in no row"
        }
        set best ""
        for {set step 0} {$step <= 16 && $best eq ""} {incr step} {
            foreach side [expr {$step ? {-1 1} : {1}}] {
                set dx [expr {$side * $step * $site_width}]
                set x0 [expr {[$box xMin] + $dx}]
                set x1 [expr {[$box xMax] + $dx}]
                if {$x0 < $row_x0 || $x1 > $row_x1} {
                    continue
                }
                set clear 1
                set row_taken [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
                foreach other [concat $macros $row_taken] {
                    lassign $other ox0 oy0 ox1 oy1
                    if {$x0 < $ox1 && $ox0 < $x1 && [$box yMin] < $oy1 && $oy0 < [$box yMax]} {
                        set clear 0
                        break
                    }
                }
                foreach pin $pins {
                    if {!$clear} {
                        break
                    }
                    lassign $pin px0 py0 px1 py1
                    set first [expr {int(ceil(double($px0 + $dx - $reach - $track_origin) / $track_pitch))}]
                    set last [expr {int(floor(double($px1 + $dx + $reach - $track_origin) / $track_pitch))}]
                    set free 0
                    for {set index $first} {$index <= $last && !$free} {incr index} {
                        set x [expr {$track_origin + $index * $track_pitch}]
                        set free 1
                        foreach strap $straps {
                            lassign $strap sx0 sy0 sx1 sy1
                            if {$x + $keep > $sx0 && $x - $keep < $sx1 && $py1 > $sy0 && $py0 < $sy1} {
                                set free 0
                                break
                            }
                        }
                    }
                    set clear $free
                }
                if {$clear} {
                    set best $dx
                    break
                }
            }
        }
        if {$best eq ""} {
            incr unmoved
            puts "tree_stacks: [$inst getName] finds no site with a free M5 track at each trunk pin"
            set best 0
        } elseif {$best != 0} {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + $best}] $y
            incr moved
        }
        $inst setPlacementStatus FIRM
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "tree_stacks: [dict size $cells] tree cells on the trunk, $moved moved to a free M5 track, $unmoved left, all held FIRM"
    if {$unmoved} {
        error "tree_stacks: $unmoved tree cells have no free M5 track at their pins"
    }
}
