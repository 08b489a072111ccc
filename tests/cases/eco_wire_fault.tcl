# Wire-edit fault case

source $::env(WPQ_FLOW_DIR)/def_path.tcl
read_db $::env(WPQ_ECO_DIR)/5_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set output $::env(WPQ_ECO_WIRE_FAULT_OUT)
set micron [$block getDbUnitsPerMicron]

# Layer rules. A line end counts as facing another within four minimum
# spacings along its track.
set layers {M2 M3}
set grid [expr {max(1, [$tech getManufacturingGrid])}]
foreach name $layers {
    set layer [$tech findLayer $name]
    set width($name) [$layer getWidth]
    set spacing($name) [$layer getSpacing]
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set target_gap($name) [expr {max($grid, $spacing($name) / 2 / $grid * $grid)}]
    set reach($name) [expr {4 * $spacing($name)}]
}

# Shapes on M2 and M3, each {owner kind x1 y1 x2 y2}, binned by layer and micron
set shapes {}
proc add_shape {owner kind layer x1 y1 x2 y2} {
    upvar #0 shapes shapes bins bins micron micron
    set id [llength $shapes]
    lappend shapes [list $owner $kind $x1 $y1 $x2 $y2]
    for {set bx [expr {$x1 / $micron}]} {$bx <= $x2 / $micron} {incr bx} {
        for {set by [expr {$y1 / $micron}]} {$by <= $y2 / $micron} {incr by} {
            lappend bins($layer,$bx,$by) $id
        }
    }
}

# Return the shapes of a layer that touch a box
proc shapes_at {layer x1 y1 x2 y2} {
    upvar #0 shapes shapes bins bins micron micron
    set found {}
    for {set bx [expr {$x1 / $micron}]} {$bx <= $x2 / $micron} {incr bx} {
        for {set by [expr {$y1 / $micron}]} {$by <= $y2 / $micron} {incr by} {
            if {![info exists bins($layer,$bx,$by)]} {
                continue
            }
            foreach id $bins($layer,$bx,$by) {
                lassign [lindex $shapes $id] - - sx1 sy1 sx2 sy2
                if {$sx1 <= $x2 && $sx2 >= $x1 && $sy1 <= $y2 && $sy2 >= $y1} {
                    dict set found $id 1
                }
            }
        }
    }
    return [lsort -integer [dict keys $found]]
}

# Choose the nets that may be edited: signal nets without a port or a
# non-default rule
set editable [dict create]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
        || [llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"} {
        continue
    }
    dict set editable [$net getName] [list [$wire count] [$wire length]]
}
puts "eco_wire_fault: [dict size $editable] signal nets may be edited"

# Collect supply wiring
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set box_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set box_layers [list [[$box getTechLayer] getName]]
            }
            foreach name $box_layers {
                if {$name in $layers} {
                    add_shape [$net getName] supply $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                }
            }
        }
    }
}

# Find the masters with pins or obstructions on M2 and M3
set master_layers [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set pins {}
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers && [$mterm getName] ni $pins} {
                        lappend pins [$mterm getName]
                    }
                }
            }
        }
        set obstructions {}
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $layers} {
                lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set master_layers [$master getName] [list $pins $obstructions]
    }
}

# Add those pins and obstructions. A cell turned by a quarter turn is
# blocked whole.
foreach inst [$block getInsts] {
    lassign [dict get $master_layers [[$inst getMaster] getName]] pins obstructions
    foreach pin $pins {
        set iterm [$inst findITerm $pin]
        set owner [expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]}]
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] in $layers} {
                add_shape $owner pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
    lassign [$inst getOrigin] origin_x origin_y
    set orient [$inst getOrient]
    foreach obstruction $obstructions {
        lassign $obstruction name x1 y1 x2 y2
        switch $orient {
            R0 {
                set box [list [expr {$origin_x + $x1}] [expr {$origin_y + $y1}] [expr {$origin_x + $x2}] [expr {$origin_y + $y2}]]
            }
            MX {
                set box [list [expr {$origin_x + $x1}] [expr {$origin_y - $y2}] [expr {$origin_x + $x2}] [expr {$origin_y - $y1}]]
            }
            MY {
                set box [list [expr {$origin_x - $x2}] [expr {$origin_y + $y1}] [expr {$origin_x - $x1}] [expr {$origin_y + $y2}]]
            }
            R180 {
                set box [list [expr {$origin_x - $x2}] [expr {$origin_y - $y2}] [expr {$origin_x - $x1}] [expr {$origin_y - $y1}]]
            }
            default {
                set bbox [$inst getBBox]
                set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
            }
        }
        add_shape "" obstruction $name {*}$box
    }
}

# Add the block's pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] in $layers} {
                add_shape [[$bterm getNet] getName] pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

puts "eco_wire_fault: [llength $shapes] supply, pin and obstruction shapes on $layers"

# Write the routed nets as DEF
set def [file rootname $output].def
write_def $def

# Read the wiring of every net. A straight M2 or M3 run of an editable net
# is kept as {layer track low high low_free high_free path low_item
# high_item} when one of its ends is free, that is, ends its path.
set via_boxes [dict create]
set runs [dict create]
set refused [dict create]
set in [open $def]
set section ""
set current ""
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "NETS"} {
        set section nets
        continue
    }
    if {$section ne "nets"} {
        continue
    }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq "NETS"} {
        break
    }
    if {[lindex $words 0] eq "-"} {
        set current [string map {\\ ""} [lindex $words 1]]
        set path_number -1
        continue
    }
    if {$current eq ""} {
        continue
    }
    set ends [expr {[lindex $words end] eq ";"}]
    if {$ends} {
        set words [lrange $words 0 end-1]
    }
    set index -1
    if {[lindex $words 0] eq "NEW"} {
        set index 1
    } elseif {[lindex $words 0] eq "+" && [lindex $words 1] in {ROUTED FIXED COVER NOSHIELD}} {
        set index 2
        if {[lindex $words 1] ne "ROUTED"} {
            dict set refused $current "[lindex $words 1] wiring"
        }
    }
    if {$index > 0} {
        incr path_number
        if {[catch {def_path_parse [lrange $words $index end]} parsed]} {
            dict set refused $current $parsed
        } else {
            lassign $parsed layer items
            set items [def_path_points $items]
            set last {}
            set last_index -1
            for {set i 0} {$i < [llength $items]} {incr i} {
                set item [lindex $items $i]
                switch [lindex $item 0] {
                    point {
                        lassign $item - x y ext
                        if {[llength $last] && $layer in $layers} {
                            lassign $last last_x last_y last_ext
                            set half [expr {$width($layer) / 2}]
                            set start_ext [expr {$last_ext eq "" ? $half : $last_ext}]
                            set end_ext [expr {$ext eq "" ? $half : $ext}]
                            set first_low [expr {$last_x < $x || $last_y < $y}]
                            set low_ext [expr {$first_low ? $start_ext : $end_ext}]
                            set high_ext [expr {$first_low ? $end_ext : $start_ext}]
                            if {$last_y == $y} {
                                set box [list [expr {min($last_x, $x) - $low_ext}] [expr {$y - $half}] [expr {max($last_x, $x) + $high_ext}] [expr {$y + $half}]]
                            } else {
                                set box [list [expr {$x - $half}] [expr {min($last_y, $y) - $low_ext}] [expr {$x + $half}] [expr {max($last_y, $y) + $high_ext}]]
                            }
                            set straight [expr {$horizontal($layer) ? $last_y == $y && $last_x != $x : $last_x == $x && $last_y != $y}]
                            add_shape $current [expr {$straight ? "run" : "wire"}] $layer {*}$box
                            set start_free [expr {$last_index == 0}]
                            set end_free [expr {$i == [llength $items] - 1}]
                            if {$straight && ($start_free || $end_free) && [dict exists $editable $current]} {
                                if {$horizontal($layer)} {
                                    lassign $box low - high
                                    set track $y
                                } else {
                                    lassign $box - low - high
                                    set track $x
                                }
                                dict lappend runs $current [list $layer $track $low $high \
                                    [expr {$first_low ? $start_free : $end_free}] [expr {$first_low ? $end_free : $start_free}] \
                                    $path_number [expr {$first_low ? $last_index : $i}] [expr {$first_low ? $i : $last_index}]]
                            }
                        }
                        set last [list $x $y $ext]
                        set last_index $i
                    }
                    via {
                        set name [lindex $item 1]
                        if {![dict exists $via_boxes $name]} {
                            set via [$tech findVia $name]
                            if {$via eq "NULL"} {
                                set via [$block findVia $name]
                            }
                            if {$via eq "NULL"} {
                                dict set refused $current "no via $name"
                                break
                            }
                            set boxes {}
                            foreach box [$via getBoxes] {
                                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                            }
                            dict set via_boxes $name [list [expr {[$tech findVia $name] ne "NULL"}] [[$via getBottomLayer] getName] [[$via getTopLayer] getName] $boxes]
                        }
                        lassign [dict get $via_boxes $name] in_tech bottom top boxes
                        if {!$in_tech} {
                            dict set refused $current "via $name is not a technology via"
                        }
                        lassign $last x y
                        foreach box $boxes {
                            lassign $box box_layer x1 y1 x2 y2
                            if {$box_layer in $layers} {
                                add_shape $current via $box_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
                            }
                        }
                        set layer [expr {$layer eq $bottom ? $top : $bottom}]
                        set last_index -1
                    }
                    rect {
                        lassign $item - x1 y1 x2 y2
                        lassign $last x y
                        if {$layer in $layers} {
                            add_shape $current patch $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
                        }
                        set last_index -1
                    }
                }
            }
        }
    }
    if {$ends} {
        set current ""
    }
}
close $in
puts "eco_wire_fault: [llength $shapes] shapes on $layers, [dict size $runs] editable nets with straight runs"

# Find the line end that a run's free end makes, together with the net's own
# shapes against it, and the first shape beyond it on the same track. Return
# {line_end gap owner facing_end}, or {} when another net touches the end or
# nothing faces it within reach.
proc facing {net layer track end direction} {
    upvar #0 shapes shapes width width horizontal horizontal reach reach
    set band_low [expr {$track - $width($layer) / 2}]
    set band_high [expr {$track + $width($layer) / 2}]
    set far [expr {$end + $direction * $reach($layer)}]
    if {$horizontal($layer)} {
        set ids [shapes_at $layer [expr {min($end, $far)}] $band_low [expr {max($end, $far)}] $band_high]
    } else {
        set ids [shapes_at $layer $band_low [expr {min($end, $far)}] $band_high [expr {max($end, $far)}]]
    }
    set along {}
    foreach id $ids {
        lassign [lindex $shapes $id] owner kind x1 y1 x2 y2
        if {$horizontal($layer)} {
            lassign [list $y1 $y2 $x1 $x2] cross_low cross_high low high
        } else {
            lassign [list $x1 $x2 $y1 $y2] cross_low cross_high low high
        }
        if {min($cross_high, $band_high) <= max($cross_low, $band_low)} {
            continue
        }
        set on_track [expr {$cross_low >= $band_low && $cross_high <= $band_high}]
        if {$direction > 0} {
            lappend along [list $low $high $owner $kind $on_track]
        } else {
            lappend along [list [expr {-$high}] [expr {-$low}] $owner $kind $on_track]
        }
    }
    set line_end [expr {$direction * $end}]
    set facing {}
    foreach shape [lsort -integer -index 0 $along] {
        lassign $shape low high owner
        if {$low <= $line_end} {
            if {$owner ne $net} {
                return {}
            }
            set line_end [expr {max($line_end, $high)}]
        } elseif {$facing eq ""} {
            set facing $shape
        }
    }
    if {$facing eq ""} {
        return {}
    }

    # The facing shape is a wire run of another net on this track, or a via
    # or patch on that net's run
    lassign $facing low high owner kind on_track
    if {$owner eq $net || $kind ni {run via patch} || !$on_track} {
        return {}
    }
    set run_found 0
    foreach shape $along {
        lassign $shape run_low run_high run_owner run_kind run_on_track
        if {$run_owner eq $owner && $run_kind eq "run" && $run_on_track && $run_low <= $high && $run_high >= $low} {
            set run_found 1
        }
    }
    if {!$run_found} {
        return {}
    }
    return [list [expr {$direction * $line_end}] [expr {$low - $line_end}] $owner [expr {$direction * $low}]]
}

# Take the editable nets with the fewest shapes first, which keeps the
# stage's rule-check box small, and the closest facing end of the first net
# that has one
set ranked {}
dict for {name figures} $editable {
    if {[dict exists $runs $name] && ![dict exists $refused $name]} {
        lappend ranked [list $name {*}$figures]
    }
}
set ranked [lsort -integer -index 1 [lsort -integer -index 2 [lsort -index 0 $ranked]]]
set choice {}
foreach entry $ranked {
    set name [lindex $entry 0]
    foreach run [dict get $runs $name] {
        lassign $run layer track low high low_free high_free path low_item high_item
        foreach direction {1 -1} end [list $high $low] free [list $high_free $low_free] item [list $high_item $low_item] {
            if {!$free} {
                continue
            }
            set found [facing $name $layer $track $end $direction]
            if {![llength $found]} {
                continue
            }
            lassign $found line_end gap owner facing_end
            if {$gap <= $target_gap($layer) || ([llength $choice] && $gap >= [lindex $choice 2])} {
                continue
            }
            set choice [list $name $layer $gap $track $line_end $owner $facing_end $direction $path $item]
        }
    }
    if {[llength $choice]} {
        break
    }
}
if {![llength $choice]} {
    file delete $def
    error "eco_wire_fault: no signal net has a straight M2 or M3 run whose end faces another net's run on its track within $reach(M2) nm"
}
lassign $choice name layer gap track line_end owner facing_end direction moved_path moved_item
set new_end [expr {$facing_end - $direction * $target_gap($layer)}]
set axis [expr {$horizontal($layer) ? "y" : "x"}]
set along_axis [expr {$horizontal($layer) ? "x" : "y"}]
puts [format "eco_wire_fault: net %s, %s track at %s = %.3f um, line end at %s = %.3f um faces net %s at %.3f um" \
          $name $layer $axis [expr {double($track) / $micron}] $along_axis [expr {double($line_end) / $micron}] $owner [expr {double($facing_end) / $micron}]]
puts "eco_wire_fault: gap $gap nm, $target_gap($layer) nm after the edit, under the minimum spacing of $spacing($layer) nm"

# Read the net's own route back from the DEF
set in [open $def]
set section ""
set current 0
set paths {}
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "NETS"} {
        set section nets
        continue
    }
    if {$section ne "nets"} {
        continue
    }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq "NETS"} {
        break
    }
    if {[lindex $words 0] eq "-"} {
        set current [expr {[string map {\\ ""} [lindex $words 1]] eq $name}]
        continue
    }
    if {!$current} {
        continue
    }
    set ends [expr {[lindex $words end] eq ";"}]
    if {$ends} {
        set words [lrange $words 0 end-1]
    }
    if {[lindex $words 0] eq "NEW"} {
        lappend paths [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "+" && [lindex $words 1] eq "ROUTED"} {
        lappend paths [lrange $words 2 end]
    }
    if {$ends} {
        break
    }
}
close $in
file delete $def

# Lengthen the run's free end and write every path with its coordinates
# resolved, since the stage reads no "*"
set lines {}
set number 0
foreach words $paths {
    lassign [def_path_parse $words] path_layer items
    set items [def_path_points $items]
    set text [list $path_layer]
    for {set i 0} {$i < [llength $items]} {incr i} {
        set item [lindex $items $i]
        switch [lindex $item 0] {
            point {
                lassign $item - x y ext
                if {$number == $moved_path && $i == $moved_item} {
                    set moved [expr {$new_end - $direction * ($ext eq "" ? $width($layer) / 2 : $ext)}]
                    if {$horizontal($layer)} {
                        set x $moved
                    } else {
                        set y $moved
                    }
                }
                lappend text ( $x $y {*}$ext )
            }
            via {
                lappend text [lindex $item 1]
            }
            rect {
                lappend text RECT ( {*}[lrange $item 1 4] )
            }
        }
    }
    if {$number == $moved_path} {
        puts "eco_wire_fault: path $number of $name: [join $words] -> [join $text]"
    }
    lappend lines [join $text]
    incr number
}

# Write the entry
set wire [[$block findNet $name] getWire]
set out [open $output w]
puts $out "# Fault case of flow/eco_wire.tcl, written by tests/cases/eco_wire_fault.tcl:"
puts $out "# the $layer run of $name lengthened to $target_gap($layer) nm from $owner on its track"
puts $out "net $name [$wire length] [$wire count]"
puts $out [join $lines "\n"]
puts $out "end"
close $out
puts "eco_wire_fault: wrote $output, net $name with length [$wire length] and [$wire count] shapes, [llength $lines] paths"
