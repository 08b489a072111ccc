# Wire edits on the repaired database
#
# Reads the database that flow/eco_apply.tcl wrote and replaces the routed
# wire of each net named in the edit list (flow/eco_wire.txt) by the route
# that the list gives, written as in a DEF NETS section: one path a line,
# "LAYER ( x y [ext] ) ( x y [ext] ) ...", a via name after a point, or
# "RECT ( dx1 dy1 dx2 dy2 )" after a point, in database units.
#
# Each entry starts with "net NAME LENGTH COUNT", where LENGTH and COUNT are
# the net's wire length and shape count in the layout that the edit was
# written for; the stage stops if they differ, so an edit never lands on
# another layout. The stage also stops if the new route is not one connected
# piece, if it does not reach every pin of the net, or if the detailed
# router's design-rule check over the route's bounding box (1 um around it)
# reports any marker that names the net. No other net is touched.
#
# With WPQ_ECO_WIRE_EXPECT_FAIL=1 the stage is a fault case: it must stop on
# the marker check, and it writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(WPQ_FLOW_DIR)/def_path.tcl
set dir $::env(WPQ_ECO_DIR)
read_db $dir/5_route.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set expect_fail [expr {[info exists ::env(WPQ_ECO_WIRE_EXPECT_FAIL)] && $::env(WPQ_ECO_WIRE_EXPECT_FAIL) eq "1"}]

# Read the list: a dict from net name to {length count paths}
set edits {}
set order {}
set current ""
set in [open $::env(WPQ_ECO_WIRE)]
set lineno 0
while {[gets $in line] >= 0} {
    incr lineno
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "net"} {
        if {$current ne ""} {
            error "eco_wire: line $lineno: net $current has no end line"
        }
        if {[llength $words] != 4} {
            error "eco_wire: line $lineno: expected 'net NAME LENGTH COUNT'"
        }
        set current [lindex $words 1]
        dict set edits $current [list [lindex $words 2] [lindex $words 3] {}]
        lappend order $current
    } elseif {[lindex $words 0] eq "end"} {
        if {$current eq ""} {
            error "eco_wire: line $lineno: end without net"
        }
        set current ""
    } else {
        if {$current eq ""} {
            error "eco_wire: line $lineno: path outside a net entry"
        }
        set entry [dict get $edits $current]
        lset entry 2 [concat [lindex $entry 2] [list $words]]
        dict set edits $current $entry
    }
}
close $in
if {$current ne ""} {
    error "eco_wire: net $current has no end line"
}
if {[llength $order] == 0} {
    if {$expect_fail} {
        error "eco_wire: the fault case lists no edit"
    }
    puts "eco_wire: no wire edits listed"
    orfs_write_db $dir/5_route.odb
    exit
}

# Union-find over the route's pieces
proc uf_find {x} {
    upvar #0 uf_parent parent
    while {$parent($x) != $x} {
        set parent($x) $parent($parent($x))
        set x $parent($x)
    }
    return $x
}
proc uf_join {a b} {
    upvar #0 uf_parent parent
    set parent([uf_find $a]) [uf_find $b]
}

# Does point (x y) lie on the piece {layer x1 y1 x2 y2} of that layer
proc on_piece {layer x y piece} {
    lassign $piece pl x1 y1 x2 y2
    if {$pl ne $layer} {
        return 0
    }
    return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

set changed 0
foreach name $order {
    lassign [dict get $edits $name] length count paths
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        error "eco_wire: no net $name in the database; the list names another layout"
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} {
        error "eco_wire: net $name has no routed wire"
    }
    if {[$wire length] != $length || [$wire count] != $count} {
        error "eco_wire: net $name has wire length [$wire length] and [$wire count] shapes, not $length and $count; the list was written for another layout"
    }

    # Pieces: wire runs and via landings on each layer, each an axis-parallel
    # box {layer x1 y1 x2 y2} (a via gives one point on each of its layers)
    set pieces {}
    set xs {}
    set ys {}
    set parsed {}
    foreach words $paths {
        lassign [def_path_parse $words] layer items
        set items [def_path_points $items]
        if {[$tech findLayer $layer] eq "NULL"} {
            error "eco_wire: no layer $layer"
        }
        lappend parsed [list $layer $items]
        set cur $layer
        set last {}
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    set p [lrange $item 1 2]
                    lappend xs [lindex $p 0]
                    lappend ys [lindex $p 1]
                    if {[llength $last]} {
                        if {[lindex $last 0] != [lindex $p 0] && [lindex $last 1] != [lindex $p 1]} {
                            error "eco_wire: $name: a diagonal run in $words"
                        }
                        lappend pieces [list $cur {*}$last {*}$p]
                    } else {
                        lappend pieces [list $cur {*}$p {*}$p]
                    }
                    set last $p
                }
                via {
                    set via [$tech findVia [lindex $item 1]]
                    if {$via eq "NULL" || $via eq ""} {
                        error "eco_wire: no via [lindex $item 1]"
                    }
                    if {![llength $last]} {
                        error "eco_wire: $name: a via before any point in $words"
                    }
                    set bottom [[$via getBottomLayer] getName]
                    set top [[$via getTopLayer] getName]
                    if {$cur eq $bottom} {
                        set cur $top
                    } elseif {$cur eq $top} {
                        set cur $bottom
                    } else {
                        error "eco_wire: $name: via [lindex $item 1] does not land on $cur"
                    }
                    lappend pieces [list via $bottom $top {*}$last]
                }
                rect {}
            }
        }
    }

    # One connected piece
    array unset ::uf_parent
    set n [llength $pieces]
    for {set i 0} {$i < $n} {incr i} {
        set ::uf_parent($i) $i
    }
    for {set i 0} {$i < $n} {incr i} {
        set a [lindex $pieces $i]
        for {set j [expr {$i + 1}]} {$j < $n} {incr j} {
            set b [lindex $pieces $j]
            set touch 0
            if {[lindex $a 0] eq "via" && [lindex $b 0] eq "via"} {
                lassign $a - ab at ax ay
                lassign $b - bb bt bx by
                set touch [expr {$ax == $bx && $ay == $by && ($ab eq $bt || $at eq $bb || $ab eq $bb)}]
            } elseif {[lindex $a 0] eq "via" || [lindex $b 0] eq "via"} {
                if {[lindex $a 0] eq "via"} {
                    lassign $a - vb vt vx vy
                    set piece $b
                } else {
                    lassign $b - vb vt vx vy
                    set piece $a
                }
                set touch [expr {[on_piece $vb $vx $vy $piece] || [on_piece $vt $vx $vy $piece]}]
            } else {
                lassign $a la ax1 ay1 ax2 ay2
                set touch [expr {[on_piece $la $ax1 $ay1 $b] || [on_piece $la $ax2 $ay2 $b]
                                 || [on_piece $la [lindex $b 1] [lindex $b 2] $a] || [on_piece $la [lindex $b 3] [lindex $b 4] $a]}]
            }
            if {$touch} {
                uf_join $i $j
            }
        }
    }
    set roots {}
    for {set i 0} {$i < $n} {incr i} {
        set r [uf_find $i]
        if {$r ni $roots} {
            lappend roots $r
        }
    }
    if {[llength $roots] != 1} {
        error "eco_wire: the new route of $name falls into [llength $roots] unconnected pieces"
    }

    # Every pin of the net holds a point of the route, on a layer of the pin,
    # inside the pin's bounding box
    foreach iterm [$net getITerms] {
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        set r [$iterm getBBox]
        set reached 0
        foreach piece $pieces {
            if {[lindex $piece 0] eq "via"} {
                lassign $piece - vb vt vx vy
                if {($vb in $layers || $vt in $layers) && $vx >= [$r xMin] && $vx <= [$r xMax] && $vy >= [$r yMin] && $vy <= [$r yMax]} {
                    set reached 1
                }
            } elseif {[lindex $piece 0] in $layers} {
                lassign $piece - x1 y1 x2 y2
                if {max($x1, $x2) >= [$r xMin] && min($x1, $x2) <= [$r xMax] && max($y1, $y2) >= [$r yMin] && min($y1, $y2) <= [$r yMax]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            error "eco_wire: the new route of $name does not reach pin [$iterm getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        error "eco_wire: $name has a port ([$bterm getName]); port nets are not edited here"
    }

    # Replace the wire
    odb::dbWire_destroy $wire
    set wire [odb::dbWire_create $net]
    set enc [odb::dbWireEncoder]
    $enc begin $wire
    foreach path $parsed {
        lassign $path layer items
        $enc newPath [$tech findLayer $layer] ROUTED
        foreach item $items {
            switch [lindex $item 0] {
                point {
                    lassign $item - x y ext
                    if {$ext eq ""} {
                        $enc addPoint $x $y
                    } else {
                        $enc addPoint $x $y $ext
                    }
                }
                via {
                    $enc addTechVia [$tech findVia [lindex $item 1]]
                }
                rect {
                    lassign $item - x1 y1 x2 y2
                    $enc addRect $x1 $y1 $x2 $y2
                }
            }
        }
    }
    $enc end
    puts "eco_wire: $name rewired: length $length -> [$wire length], shapes $count -> [$wire count], [llength $pieces] pieces in one, every pin reached"

    # The router's rule check over the route and 1 um around it
    set margin [$block getDbUnitsPerMicron]
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    set report $::env(REPORTS_DIR)/[expr {$expect_fail ? "eco_wire_faults" : "5_6_eco_wire"}]_[incr changed].rpt
    drt::check_drc -box $box -output_file $report -marker_name eco_wire_$changed
    set reader [open $report]
    set text [read $reader]
    close $reader
    set own 0
    set all 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[string match "srcs:*" $line]} {
            incr all
            foreach src [lrange $line 1 end] {
                if {[string map {\\ ""} $src] eq "net:$name"} {
                    incr own
                    puts "eco_wire: marker on $name: $line"
                }
            }
        }
    }
    # The check's markers are not kept in the database
    odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_wire_$changed]
    puts "eco_wire: rule check over $box: $all markers in the box, $own naming $name ($report)"
    if {$own > 0} {
        if {$expect_fail} {
            puts "eco_wire: FAULT CASE REFUSED as expected"
            exit
        }
        error "eco_wire: the new route of $name has $own rule markers"
    }
}
if {$expect_fail} {
    error "eco_wire: the fault case passed the checks"
}
orfs_write_db $dir/5_route.odb
