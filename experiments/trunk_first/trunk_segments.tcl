# Trunk segments below M5

set database $::env(TRUNK_ODB)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
source [file dirname [info script]]/../../flow/trunk_guides.tcl

# Collect each tree-cell pin shape on M1 of a net
proc pin_boxes {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer box
            lappend boxes [list [$iterm getInst] [[$iterm getMTerm] getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list port [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

# Measure the gap between two boxes
proc gap {x0 y0 x1 y1 bx0 by0 bx1 by1} {
    set dx [expr {max(0, max($bx0 - $x1, $x0 - $bx1))}]
    set dy [expr {max(0, max($by0 - $y1, $y0 - $by1))}]
    return [expr {max($dx, $dy)}]
}

# List every segment below M5 with its nearest pin
set m5 [[$tech findLayer M5] getRoutingLevel]
set out [open $::env(TRUNK_LIST) w]
puts $out "net layer x0 y0 x1 y1 length width pin_gap pin_inst pin_name pin_layer pin_box"
set nets [trunk_guide_nets $block]
puts "trunk_segments: [llength $nets] trunk nets"
foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set pins [pin_boxes $net]
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                continue
            }
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] >= $m5} {
                continue
            }
            set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
            set length [expr {max($x1 - $x0, $y1 - $y0)}]
            set width [expr {min($x1 - $x0, $y1 - $y0)}]
            set best ""
            set best_gap 0
            foreach pin $pins {
                set g [gap $x0 $y0 $x1 $y1 {*}[lrange $pin 3 6]]
                if {$best eq "" || $g < $best_gap} {
                    set best $pin
                    set best_gap $g
                }
            }
            set inst [lindex $best 0]
            set inst_name [expr {$inst eq "port" ? "port" : [$inst getName]}]
            puts $out "[$net getName] [$layer getName] $x0 $y0 $x1 $y1 $length $width $best_gap $inst_name [lindex $best 1] [lindex $best 2] [join [lrange $best 3 6] ,]"
        }
    }
}
close $out
puts "trunk_segments: wrote $::env(TRUNK_LIST)"
