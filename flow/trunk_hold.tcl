# Clock trunk held through the signals' detailed route
#
# trunk_hold lays the trunk route's wiring (flow/trunk_route.tcl) as fixed
# wire before the detailed route, and trunk_release checks after it that
# every trunk wire is as laid and makes it routed wire again.

# Return a net's wire as its length, shape count and path shapes, the shapes
# sorted, so that the same wire encoded in another order compares equal
proc trunk_wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set via [$box getTechVia]
                lappend shapes [list via [expr {$via eq "NULL" ? "block" : [$via getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    list [$wire length] [$wire count] [lsort $shapes]
}

# Lay the trunk route as fixed wire, which the detailed router keeps as it
# is and routes around. Nets already fixed are not ripped up either.
proc trunk_hold {file} {
    set block [ord::get_db_block]
    set ::trunk_wiring [def_path_read $file]
    set trunk [dict create]
    foreach net [trunk_guide_nets $block] {
        dict set trunk [$net getName] $net
    }
    if {[lsort [dict keys $trunk]] ne [lsort [dict keys $::trunk_wiring]]} {
        error "trunk_hold: the trunk route in $file names other nets than the trunk"
    }
    # The nets that the trunk route left with markers go in as routed wire
    set ::trunk_repair {}
    set list [file rootname $file]_repair.txt
    if {[file exists $list]} {
        set in [open $list]
        set ::trunk_repair [regexp -all -inline {\S+} [read $in]]
        close $in
    }
    set ::trunk_shapes [dict create]
    dict for {name paths} $::trunk_wiring {
        set net [dict get $trunk $name]
        if {$name in $::trunk_repair} {
            def_path_encode $net $paths ROUTED
            continue
        }
        def_path_encode $net $paths FIXED
        dict set ::trunk_shapes $name [trunk_wire_shapes $net]
    }
    puts "trunk_hold: [dict size $::trunk_shapes] trunk nets laid as fixed wire from $file, [llength $::trunk_repair] as routed wire for repair"
}

# Check that the router left every trunk wire as laid, and make it routed
# wire again
proc trunk_release {} {
    set block [ord::get_db_block]
    set changed 0
    dict for {name paths} $::trunk_wiring {
        if {$name in $::trunk_repair} {
            continue
        }
        set net [$block findNet $name]
        if {[trunk_wire_shapes $net] ne [dict get $::trunk_shapes $name]} {
            incr changed
            puts "trunk_release: the wire of $name changed in the detailed route"
            continue
        }
        def_path_encode $net $paths ROUTED
        if {[trunk_wire_shapes $net] ne [dict get $::trunk_shapes $name]} {
            error "trunk_release: $name does not encode back to its own shapes"
        }
    }
    if {$changed} {
        error "trunk_release: $changed trunk wires changed in the detailed route"
    }
    puts "trunk_release: [dict size $::trunk_shapes] trunk wires kept as laid, routed again"
}
