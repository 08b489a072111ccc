# Reroute of named nets on the repaired database
#
# Reads the database that flow/eco_apply.tcl wrote, destroys the wires of
# the nets listed in flow/eco_reroute.txt, routes them again with the
# detailed router from their kept guides, and writes the database back.
# The stage stops if any other net loses its wire, if a listed net is
# missing or stays unrouted, or if the router ends with violations, and it
# names the other nets whose wire the router's repair changed.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(WPQ_FLOW_DIR)/eco_check.tcl
set dir $::env(WPQ_ECO_DIR)
read_db $dir/5_route.odb
read_sdc $dir/5_route.sdc
set block [ord::get_db_block]

# Read the list
set names {}
set in [open $::env(WPQ_ECO_REROUTE)]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend names $line
}
close $in
if {[llength $names] == 0} {
    puts "eco_reroute: no nets listed"
    orfs_write_db $dir/5_route.odb
    exit
}

# A wire's entry and shape counts, which any change of its route changes in
# practice
proc wire_signature {wire} {
    return "[$wire length] [$wire count]"
}

# Record every other net's wire, then destroy the listed nets' wires
set wired [wired_nets]
set kept {}
foreach name $wired {
    if {$name ni $names} {
        lappend kept $name
    }
}
set digest {}
foreach name $kept {
    set net [$block findNet $name]
    dict set digest $name [wire_signature [$net getWire]]
}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_reroute: no net $name in the database; the list in flow/eco_reroute.txt names another layout"
    }
    if {[llength [$net getGuides]] == 0} {
        error "eco_reroute: net $name has no route guides"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco_reroute: destroyed the wire of $name ([llength [$net getGuides]] guides kept)"
}

# Route them again with the flow's settings of detailed route
set_propagated_clock [all_clocks]
set report $::env(REPORTS_DIR)/5_6_eco_reroute_drc.rpt
detailed_route -output_drc $report -droute_end_iter 64 -verbose 1

# Every listed net is routed and every other net keeps its wire
foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "eco_reroute: $name is still unrouted"
    }
}
set changed {}
foreach name $kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        error "eco_reroute: $name lost its wire"
    }
    if {[wire_signature [$net getWire]] ne [dict get $digest $name]} {
        lappend changed $name
    }
}
puts "eco_reroute: [llength $changed] nets outside the list were routed anew by the router's repair: [lrange $changed 0 19]"
set markers 0
if {[file exists $report]} {
    set reader [open $report]
    foreach line [split [read $reader] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $reader
}
if {$markers > 0} {
    error "eco_reroute: the router ends with $markers violations, listed in $report"
}
puts "eco_reroute: [llength $names] nets routed again, [expr {[llength $kept] - [llength $changed]}] of [llength $kept] other nets keep their wire unchanged, no router violation"
orfs_write_db $dir/5_route.odb
