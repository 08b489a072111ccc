# Manufacturability rule check

set database [expr {[info exists ::env(CHECK_ROUTED_ODB)] ? $::env(CHECK_ROUTED_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
puts "check_rules: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Return the layer boxes of a via shape, each as a layer and box
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    if {$via eq "NULL"} {
        return {}
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# Return the routed shapes of a wire as lists of layer and box
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                foreach via_box [via_boxes $box] {
                    lappend shapes [list {*}$via_box via]
                }
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] segment]
            }
        }
    }
    return $shapes
}

# Tell a clock-tree buffer or inverter from a sink
proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Find the clock trunk, the clock nets that drive only tree buffers
puts "check_rules: finding the clock trunk"
set clock_nets {}
foreach port {core_clk csr_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "check_rules: clock port $port not found"
    }
    lappend clock_nets [$bterm getNet]
}
set trunk {}
set frontier $clock_nets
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
            if {![is_tree_cell $inst]} {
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
puts "check_rules: [llength $trunk] trunk nets above the last buffer level"
if {![llength $trunk]} {
    puts "check_rules: FAIL, no clock tree is built"
    exit 1
}

# Derive the access stack's limits from the kit. A tree cell's pins lie on
# M1, so its trunk net climbs to M5 through V1 to V4, and each of M2, M3 and
# M4 carries one piece between the via below and the via above. The via above
# sits on a track of the next layer, at most half that layer's pitch from the
# via below, and the piece also holds both vias' enclosures along its
# direction. A piece must meet its layer's minimum area too, and the longer
# of the two lengths is its limit. An M1 piece only patches the pin.
set micron [$tech getDbUnitsPerMicron]
set m5_level [[$tech findLayer M5] getRoutingLevel]
set layers_by_level [dict create]
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        dict set layers_by_level [$layer getRoutingLevel] $layer
    }
}

# Return the default via from one routing level to the next
proc default_via {level} {
    global tech layers_by_level
    set bottom [dict get $layers_by_level $level]
    set top [dict get $layers_by_level [expr {$level + 1}]]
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
    error "check_rules: no default via from [$bottom getName] to [$top getName]"
}

# Return a via's half extent on a layer along that layer's direction
proc via_reach {via layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $layer} {
            if {[$layer getDirection] eq "HORIZONTAL"} {
                return [expr {max(-[$box xMin], [$box xMax])}]
            }
            return [expr {max(-[$box yMin], [$box yMax])}]
        }
    }
    error "check_rules: via [$via getName] has no shape on [$layer getName]"
}

# Return the minimum-area length of a layer in database units
proc area_length {layer} {
    global micron
    set area [expr {[$layer getArea] * $micron * $micron}]
    return [expr {int(ceil($area / [$layer getWidth] - 1e-6))}]
}

set stack_limit [dict create]
set m1 [dict get $layers_by_level 1]
dict set stack_limit 1 [expr {max(2 * [via_reach [default_via 1] $m1], [area_length $m1])}]
for {set level 2} {$level < $m5_level} {incr level} {
    set layer [dict get $layers_by_level $level]
    set above [dict get $layers_by_level [expr {$level + 1}]]
    set grid [$block findTrackGrid $above]
    if {[$above getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count pitch
    } else {
        lassign [$grid getGridPatternY 0] origin count pitch
    }
    set span [expr {$pitch / 2 + [via_reach [default_via [expr {$level - 1}]] $layer] + [via_reach [default_via $level] $layer]}]
    dict set stack_limit $level [expr {max($span, [area_length $layer])}]
}
dict for {level limit} $stack_limit {
    puts "check_rules: access piece on [[dict get $layers_by_level $level] getName] at most $limit nm"
}

# Return whether two boxes overlap or touch
proc touches {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Return whether box a lies inside box b
proc inside {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 >= $bx0 && $ay0 >= $by0 && $ax1 <= $bx1 && $ay1 <= $by1}
}

# Return a wire's segments as {level box} and its vias as {bottom_box top_box bottom_level}
proc wire_pieces {wire} {
    set segments {}
    set vias {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {![$box isVia]} {
                lappend segments [list [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
                continue
            }
            set metal {}
            foreach via_box [via_boxes $box] {
                lassign $via_box layer x0 y0 x1 y1
                if {[$layer getType] eq "ROUTING"} {
                    lappend metal [list [$layer getRoutingLevel] [list $x0 $y0 $x1 $y1]]
                }
            }
            set metal [lsort -integer -index 0 $metal]
            lappend vias [list [lindex $metal 0 1] [lindex $metal end 1] [lindex $metal 0 0]]
        }
    }
    list $segments $vias
}

# Count trunk wire below M5. Starting from the pins, a segment is access when
# it touches a pin or the top of an access via and keeps within its limit, and
# a via is access when its bottom touches access metal. Every other segment
# below M5 counts against the rule.
set access_segments 0
set access_total 0
set low_segments 0
set low_length 0
set unrouted 0
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    set access [dict create]
    set pin_shapes [dict create]
    foreach iterm [$net getITerms] {
        if {![is_tree_cell [$iterm getInst]]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            dict lappend pin_shapes [$layer getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict lappend pin_shapes [[$box getTechLayer] getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    lassign [wire_pieces $wire] segments vias
    for {set level 1} {$level < $m5_level} {incr level} {
        set reached [expr {[dict exists $pin_shapes $level] ? [dict get $pin_shapes $level] : {}}]
        set pins $reached
        if {$level > 1} {
            foreach via $vias {
                lassign $via bottom top bottom_level
                if {$bottom_level != $level - 1} {
                    continue
                }
                foreach shape [dict get $access [expr {$level - 1}]] {
                    if {[touches $bottom $shape]} {
                        lappend reached $top
                        break
                    }
                }
            }
        }
        set found $reached
        foreach segment $segments {
            lassign $segment segment_level box
            if {$segment_level != $level} {
                continue
            }
            lassign $box x0 y0 x1 y1
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            set joined 0
            foreach pin $pins {
                if {[inside $box $pin]} {
                    set joined 1
                    break
                }
            }
            if {!$joined && $length <= [dict get $stack_limit $level]} {
                foreach shape $reached {
                    if {[touches $box $shape]} {
                        set joined 1
                        break
                    }
                }
            }
            if {$joined} {
                lappend found $box
                incr access_segments
                incr access_total $length
                continue
            }
            incr low_segments
            incr low_length $length
            if {$low_segments <= 10} {
                puts "check_rules: [$net getName] has [format %.3f [expr {double($length) / $micron}]] um on [[dict get $layers_by_level $level] getName] at ([format %.3f [expr {double($x0) / $micron}]], [format %.3f [expr {double($y0) / $micron}]]) um outside the access"
            }
        }
        dict set access $level $found
    }
}
puts "check_rules: trunk access below M5: $access_segments segments, [format %.2f [expr {double($access_total) / $micron}]] um, each on a pin's stack and within its layer's limit"
puts "check_rules: trunk wire below M5 outside the access: $low_segments segments, [format %.2f [expr {double($low_length) / $micron}]] um"
if {$unrouted} {
    puts "check_rules: $unrouted trunk nets carry no routed wire"
}

# Find the masters that need padding, as the flow selects them
puts "check_rules: checking padding"
set padded [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5 || [string match SDF* [$master getName]]} {
            dict set padded [$master getName] 1
        }
    }
}

# Sort the cells of each row by position, leaving out fill and decap cells
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] [$inst getName]]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set unpadded 0
set checked 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $cells $index] x0 x1 needs name
        if {!$needs} {
            continue
        }
        incr checked
        set short 0
        if {$index > 0 && $x0 - [lindex $cells [expr {$index - 1}] 1] < $site_width} {
            set short 1
        }
        if {$index < $count - 1 && [lindex $cells [expr {$index + 1}] 0] - $x1 < $site_width} {
            set short 1
        }
        if {$short} {
            incr unpadded
            if {$unpadded <= 10} {
                puts "check_rules: $name lacks a free site beside it"
            }
        }
    }
}
puts "check_rules: $unpadded of $checked padded cells missing padding"

# Rebuild the reserved M7 tracks as the flow blocks them
puts "check_rules: checking reserved M7 tracks"
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}
set reserved [lsort -integer $reserved]
puts "check_rules: [llength $reserved] reserved M7 tracks"

# Return whether an M7 box touches a reserved track
proc on_reserved {x0 x1} {
    global reserved half
    foreach x $reserved {
        if {$x + $half > $x0 && $x - $half < $x1} {
            return 1
        }
    }
    return 0
}

# Count signal, supply and pin shapes on reserved tracks
set hits 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [wire_shapes $wire] {
            lassign $shape layer x0 y0 x1 y1 kind
            if {$layer eq $m7 && [on_reserved $x0 $x1]} {
                incr hits
                if {$hits <= 10} {
                    puts "check_rules: [$net getName] has an M7 $kind at x [expr {double($x0) / $micron}] um on a reserved track"
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set spans {}
                foreach via_box [via_boxes $box] {
                    lassign $via_box layer x0 y0 x1 y1
                    if {$layer eq $m7} {
                        lappend spans [list $x0 $x1]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                set spans [list [list [$box xMin] [$box xMax]]]
            } else {
                continue
            }
            foreach span $spans {
                if {[on_reserved {*}$span]} {
                    incr hits
                    if {$hits <= 10} {
                        puts "check_rules: supply [$net getName] has an M7 shape at x [expr {double([lindex $span 0]) / $micron}] um on a reserved track"
                    }
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [on_reserved [$box xMin] [$box xMax]]} {
                incr hits
                puts "check_rules: pin [$bterm getName] lies on a reserved M7 track"
            }
        }
    }
}
puts "check_rules: $hits shapes on reserved M7 tracks"

# Pass only with every count at zero and a routed trunk
set failed 0
foreach {label value} [list "trunk segments outside access" $low_segments "unrouted trunk nets" $unrouted "cells missing padding" $unpadded "shapes on reserved tracks" $hits] {
    puts [format "check_rules: %-26s %d" $label $value]
    if {$value != 0} {
        set failed 1
    }
}
if {$failed} {
    puts "check_rules: FAIL"
    exit 1
}
puts "check_rules: PASS"
