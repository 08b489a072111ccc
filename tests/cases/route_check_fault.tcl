# Route check fault

# Lay the wire-edit fault (tests/cases/eco_wire_fault.tcl) on a copy of the
# routed database, a run lengthened to half the minimum spacing from another
# net's line end, and write the copy with the box around the edited net
source $::env(WPQ_FLOW_DIR)/def_path.tcl
read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set wiring [def_path_read $::env(WPQ_ECO_WIRE_FAULT)]
if {[dict size $wiring] != 1} {
    error "route_check_fault: expected one net in $::env(WPQ_ECO_WIRE_FAULT)"
}
set xs {}
set ys {}
dict for {name paths} $wiring {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "route_check_fault: no net $name"
    }
    def_path_encode $net $paths ROUTED
    foreach path $paths {
        foreach item [def_path_points [lindex $path 1]] {
            if {[lindex $item 0] eq "point"} {
                lappend xs [lindex $item 1]
                lappend ys [lindex $item 2]
            }
        }
    }
}

# Write the box around the net in microns, 1 um wider on each side
set box [list [expr {[tcl::mathfunc::min {*}$xs] - $micron}] [expr {[tcl::mathfunc::min {*}$ys] - $micron}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $micron}] [expr {[tcl::mathfunc::max {*}$ys] + $micron}]]
set out [open $::env(ROUTE_CHECK_FAULT_BOX) w]
puts $out [join [lmap value $box {format %.3f [expr {double($value) / $micron}]}] " "]
close $out
write_db $::env(ROUTE_CHECK_ODB)
puts "route_check_fault: $name rewired from $::env(WPQ_ECO_WIRE_FAULT), copy written"
