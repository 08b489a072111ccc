# Clock trunk guides on M5 and M6
#
# The global router takes the clock range of set_routing_layers as a
# preference only. A plain global route of run 20's tree database gave
# clock_htree_band1_net a 34.8 um run on M4, and the detailed router follows
# the guides: run 20 left 208.6 um of that net's wire below M5, and 880.9 um on
# 157 trunk nets. Run 25 moved only the runs longer than a gcell and kept the
# old layer for one gcell where another guide met a run, and the router then
# joined such gcells on M4 (495 segments, 340.8 um below M5 outside the pin
# access). Here every guide of a trunk net below M5 that does not lie in a
# gcell of one of the net's pins is replaced by the same box on M5 and on M6,
# and each pin's gcell gets every layer from its stack up to M6.

# The trunk: clock nets, from the clock ports down, that drive only tree
# buffers and inverters. rules-check counts the same nets.
proc trunk_guide_nets {block} {
    set frontier {}
    foreach port {core_clk csr_clk} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "trunk_guides: clock port $port not found"
        }
        lappend frontier [$bterm getNet]
    }
    set trunk {}
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set only_tree 1
            set children {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
                    set only_tree 0
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend children [$output getNet]
                    }
                }
            }
            if {$only_tree} {
                lappend trunk $net
                lappend next {*}$children
            }
        }
        set frontier $next
    }
    return $trunk
}

# Overlap of two boxes given as {xl yl xh yh}, or an empty list
proc trunk_guide_overlap {a b} {
    lassign $a axl ayl axh ayh
    lassign $b bxl byl bxh byh
    set xl [expr {max($axl, $bxl)}]
    set yl [expr {max($ayl, $byl)}]
    set xh [expr {min($axh, $bxh)}]
    set yh [expr {min($ayh, $byh)}]
    if {$xl >= $xh || $yl >= $yh} {
        return {}
    }
    return [list $xl $yl $xh $yh]
}

proc trunk_guides_move {} {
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
        if {!$runs} {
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
    if {$unguided} {
        puts "trunk_guides: $unguided trunk nets have no guides (no wire to route)"
    }
}
