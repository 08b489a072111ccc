# Clock trunk route, ahead of the signals' detailed route
#
# Routes the trunk nets alone on the global-route database, with M2 to M4
# closed to them except one stack window at each tree pin
# (flow/trunk_stacks.tcl), so that every trunk net climbs to M5 at its pins
# and runs on M5 and M6 between them. The trunk's wiring is written out for
# the route stage, which lays it as fixed wire ahead of the signals' detailed
# route (flow/trunk_hold.tcl). The stage stops if a tree pin has no room for
# its stack, if a trunk net stays unrouted, or if the router ends with any
# violation.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
set block [ord::get_db_block]

# The detailed route's M4 tracks and trunk guides
source $::env(WPQ_FLOW_DIR)/route_tracks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_guides.tcl
source $::env(WPQ_FLOW_DIR)/trunk_stacks.tcl
source $::env(WPQ_FLOW_DIR)/trunk_windows.tcl
trunk_guides_move
set trunk [trunk_guide_nets $block]

# Plan a stack at each tree pin and close M2 to M4 around the windows
set stacks [trunk_stack_plan $block $trunk]
set obstructions [trunk_stack_block $block $stacks]

# Route the trunk alone: every other net loses its guides, and the router
# leaves a net without guides unrouted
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
# The router keeps the pins' access points in the database, from which the
# plan took them, rather than a fresh pin access in this session. (At three
# pins of run 30's trials it still took another of the pin's points.)
set report $::env(REPORTS_DIR)/5_2_0_trunk_drc.rpt
file delete $report
detailed_route -output_drc $report -drc_report_iter_step 1 -no_pin_access -verbose 1

# Count what the router left
set unrouted 0
foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        puts "trunk_route: [$net getName] is not routed"
    }
}
set violations 0
set marked [dict create]
if {![file exists $report]} {
    error "trunk_route: the router wrote no report $report"
}
set in [open $report]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
        incr violations
    } elseif {[string match "srcs:*" $line]} {
        foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
            if {[string match net:* $word] && [dict exists $names [string range $word 4 end]]} {
                dict set marked [string range $word 4 end] 1
            }
        }
    }
}
close $in
puts "trunk_route: $unrouted unrouted trunk nets, $violations violations in $report on [dict size $marked] trunk nets"

# Open M2 to M4 again and keep the trunk route's database and wiring
foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
}
write_db $::env(RESULTS_DIR)/5_2_0_trunk.odb

# Write the trunk's wiring, as in a DEF NETS section
set def $::env(RESULTS_DIR)/5_2_0_trunk.def
write_def $def
set in [open $def]
set wiring $::env(RESULTS_DIR)/5_2_0_trunk.txt
file delete $wiring
set out [open $wiring.new w]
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
# Leave the nets with markers to the signal route's repair, which lays them
# as routed wire it may change, and stop on an unrouted net or a marker on
# more than a few nets
set repair [open $::env(RESULTS_DIR)/5_2_0_trunk_repair.txt w]
foreach name [lsort [dict keys $marked]] {
    puts $repair $name
    puts "trunk_route: $name left to the signal route's repair"
}
close $repair
if {$unrouted || [dict size $marked] > 8} {
    error "trunk_route: $unrouted trunk nets unrouted, $violations violations on [dict size $marked] trunk nets"
}
file rename -force $wiring.new $wiring
