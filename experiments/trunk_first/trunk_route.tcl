# Trunk route trial

# Routes the trunk nets alone on the global-route database, so that the
# trunk takes its M5 and M6 tracks before the 512-bit buses do, and writes
# their wiring for trunk_hold.tcl to lay as fixed wire ahead of the signals'
# detailed route. The other nets lose their guides here, and the router
# leaves a net without guides unrouted.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]

# Lay the same tracks and trunk guides as the detailed route, or with
# TRUNK_ROWS=1 the guides with M6 copies in rows that the grid leaves open
source $::env(WPQ_FLOW_DIR)/route_tracks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
source [file dirname [info script]]/trunk_guides_rows.tcl
set variant [expr {[info exists ::env(TRUNK_ROWS)] ? $::env(TRUNK_ROWS) : 0}]
if {$variant} {
    trunk_guides_move_rows
} else {
    trunk_guides_move
}

# Block for the trunk the M6 tracks that the grid's shapes cut. The via
# stacks from the M5 straps up to M8 put an M6 pad on such a track at every
# M5 strap, 5.376 um apart, and a trunk run on it passed each pad on M4 (run
# 28: 101 M4 detours of about 0.6 um on the H-tree's rows). The obstructions
# exist only in this session.
set m6 [[ord::get_db_tech] findLayer M6]
set bands [expr {[info exists ::env(TRUNK_BANDS)] && $::env(TRUNK_BANDS) ? [trunk_m6_bands $block] : {}}]
set die [$block getDieArea]
set blocked {}
set width 0
foreach band $bands {
    lassign $band low high
    lappend blocked [odb::dbObstruction_create $block $m6 [$die xMin] [expr {max($low, [$die yMin])}] [$die xMax] [expr {min($high, [$die yMax])}]]
    incr width [expr {$high - $low}]
}
puts "trunk_route: [llength $bands] M6 bands blocked under the grid's shapes, [format %.1f [expr {100.0 * $width / [$die dy]}]]% of the height"

# Clear the guides of every other net
set trunk [trunk_guide_nets $block]
set names [dict create]
foreach net $trunk {
    dict set names [$net getName] 1
}
set cleared 0
foreach net [$block getNets] {
    if {![dict exists $names [$net getName]] && [llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
    }
}
puts "trunk_route: [llength $trunk] trunk nets, guides cleared on $cleared other nets"

# Route the trunk, with TRUNK_LAYERS as the signal layer range if given
if {[info exists ::env(TRUNK_LAYERS)]} {
    set_routing_layers -signal $::env(TRUNK_LAYERS)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_0_trunk_drc.rpt -verbose 1
set unrouted 0
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "trunk_route: [$net getName] is not routed"
    }
}
if {$unrouted} {
    error "trunk_route: $unrouted trunk nets are not routed"
}

# Remove the session's M6 obstructions
foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
}

# Keep the trunk route's database for its rule count
write_db $::env(RESULTS_DIR)/5_2_0_trunk.odb

# Write the trunk's wiring, as in a DEF NETS section
set def $::env(RESULTS_DIR)/5_2_0_trunk.def
write_def $def
set in [open $def]
set out [open $::env(RESULTS_DIR)/5_2_0_trunk.txt w]
puts $out "# Clock trunk wiring of the trunk route (flow/trunk_route.tcl), generated"
set section ""
set current ""
set written 0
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
        set current [expr {[dict exists $names [lindex $words 1]] ? [lindex $words 1] : ""}]
        if {$current ne ""} {
            puts $out "net $current"
            incr written
        }
        continue
    }
    if {$current eq ""} {
        continue
    }
    set ends [expr {[lindex $words end] eq ";"}]
    if {$ends} {
        set words [lrange $words 0 end-1]
    }
    if {[lindex $words 0] in {+ NEW}} {
        set index [expr {[lindex $words 0] eq "NEW" ? 1 : ([lindex $words 1] in {ROUTED FIXED} ? 2 : -1)}]
        if {$index > 0} {
            puts $out [join [lrange $words $index end] " "]
        }
    }
    if {$ends} {
        puts $out "end"
        set current ""
    }
}
close $in
close $out
file delete $def
puts "trunk_route: wrote the wiring of $written trunk nets"
if {$written != [llength $trunk]} {
    error "trunk_route: wrote $written of [llength $trunk] trunk nets"
}
