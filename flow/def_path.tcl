# Wiring in DEF path syntax

# Parse one path "LAYER ( x y [ext] ) VIA ( x y ) RECT ( dx1 dy1 dx2 dy2 )"
# into its layer and items {point x y ext}, {via NAME} and {rect ...}
proc def_path_parse {words} {
    set layer [lindex $words 0]
    set items {}
    set taper 0
    set i 1
    set n [llength $words]
    while {$i < $n} {
        set w [lindex $words $i]
        if {$w eq "("} {
            set close [lsearch -start $i $words ")"]
            set inner [lrange $words [expr {$i + 1}] [expr {$close - 1}]]
            if {[llength $inner] == 2} {
                lappend items [list point {*}$inner ""]
            } elseif {[llength $inner] == 3} {
                lappend items [list point {*}$inner]
            } else {
                error "def_path: bad point ( $inner )"
            }
            set i [expr {$close + 1}]
        } elseif {$w eq "RECT"} {
            set inner [lrange $words [expr {$i + 2}] [expr {$i + 5}]]
            if {[lindex $words [expr {$i + 1}]] ne "(" || [lindex $words [expr {$i + 6}]] ne ")"} {
                error "def_path: bad RECT in $words"
            }
            lappend items [list rect {*}$inner]
            set i [expr {$i + 7}]
        } elseif {$w eq "TAPER"} {
            set taper 1
            incr i
        } else {
            lappend items [list via $w]
            incr i
        }
    }
    set last {}
    foreach item $items {
        if {[lindex $item 0] eq "point"} {
            set point {}
            foreach v [lrange $item 1 2] last_v $last {
                if {$v eq "*" && $last_v ne ""} {
                    set v $last_v
                }
                if {![string is integer -strict $v]} {
                    error "def_path: coordinate '$v' in $words is not an integer"
                }
                lappend point $v
            }
            set last $point
        }
    }
    return [list $layer $items $taper]
}

# Resolve the "*" coordinates of a parsed path to the previous point's
proc def_path_points {items} {
    set last {}
    set resolved {}
    foreach item $items {
        if {[lindex $item 0] eq "point"} {
            lassign $item - x y ext
            if {$x eq "*"} {
                set x [lindex $last 0]
            }
            if {$y eq "*"} {
                set y [lindex $last 1]
            }
            set last [list $x $y]
            lappend resolved [list point $x $y $ext]
        } else {
            lappend resolved $item
        }
    }
    return $resolved
}

# Encode parsed paths as a net's new wire, of type ROUTED or FIXED
proc def_path_encode {net parsed type} {
    set tech [ord::get_db_tech]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    set rule [$net getNonDefaultRule]
    foreach path $parsed {
        lassign $path layer items taper
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL"} {
            error "def_path: no layer $layer"
        }
        # A path of a net with a non-default rule keeps the rule, unless
        # TAPER gave it the default
        set layer_rule [expr {$rule ne "NULL" && !$taper ? [$rule getLayerRule $tech_layer] : "NULL"}]
        if {$layer_rule ne "NULL"} {
            $encoder newPath $tech_layer $type $layer_rule
        } else {
            $encoder newPath $tech_layer $type
        }
        foreach item [def_path_points $items] {
            switch [lindex $item 0] {
                point {
                    lassign $item - x y ext
                    if {$ext eq ""} {
                        $encoder addPoint $x $y
                    } else {
                        $encoder addPoint $x $y $ext
                    }
                }
                via {
                    set via [$tech findVia [lindex $item 1]]
                    if {$via eq "NULL"} {
                        error "def_path: no via [lindex $item 1]"
                    }
                    $encoder addTechVia $via
                }
                rect {
                    lassign $item - x1 y1 x2 y2
                    $encoder addRect $x1 $y1 $x2 $y2
                }
            }
        }
    }
    $encoder end
    return $wire
}

# Read a wiring file of "net NAME", path lines and "end" into a dict from
# net name to parsed paths
proc def_path_read {file} {
    set wiring [dict create]
    set current ""
    set in [open $file]
    set lineno 0
    while {[gets $in line] >= 0} {
        incr lineno
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set words [regexp -all -inline {\S+} $line]
        switch [lindex $words 0] {
            net {
                if {$current ne ""} {
                    error "def_path: $file line $lineno: net $current has no end line"
                }
                set current [lindex $words 1]
                dict set wiring $current {}
            }
            end {
                if {$current eq ""} {
                    error "def_path: $file line $lineno: end without net"
                }
                set current ""
            }
            default {
                if {$current eq ""} {
                    error "def_path: $file line $lineno: path outside a net entry"
                }
                dict lappend wiring $current [def_path_parse $words]
            }
        }
    }
    close $in
    if {$current ne ""} {
        error "def_path: $file: net $current has no end line"
    }
    return $wiring
}
