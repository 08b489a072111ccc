# Top-level read trial of the hand-off views

set views $::env(WPQ_HANDOFF_DIR)
set view $::env(WPQ_TRIAL_VIEW)
set netlist $::env(WPQ_TRIAL_NETLIST)
foreach file [list $views/wpq_channel.lef $views/$view.lib $views/wpq_channel_model.sdc $netlist] {
    if {![file isfile $file]} {
        puts "top_read: FAIL, $file is missing"
        exit 1
    }
}
set failures 0
proc fail {message} {
    global failures
    incr failures
    if {$failures <= 20} {
        puts "top_read: $message"
    }
}

# Read the abstract, the timing view of one corner and the four-channel netlist
puts "top_read: reading the abstract, $view and $netlist"
read_lef $::env(TECH_LEF)
read_lef $views/wpq_channel.lef
read_liberty $views/$view.lib
read_verilog $netlist
link_design wpq_top_trial
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

# Find every signal pin of every channel connected
set channels 0
set connected 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "wpq_channel"} {
        fail "[$inst getName] is a [[$inst getMaster] getName], not a wpq_channel"
        continue
    }
    incr channels
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            fail "[$inst getName] pin [[$iterm getMTerm] getName] is not connected"
        } else {
            incr connected
        }
    }
}
puts "top_read: $channels channels linked, $connected signal pins connected"
if {$channels != 4} {
    fail "$channels channels linked, not 4"
}

# Place the channels side by side at the pitch and on the grid of the
# integration notes, each with its west channel for the register port,
# resets, scan and clock
set grid_x 0.768
set grid_y 8.640
set pitch 417.792
set west 20.736
set master [[ord::get_db] findMaster wpq_channel]
set width [$master getWidth]
set height [$master getHeight]
set die_x [expr {round(($west + 4 * $pitch) * $micron)}]
set die_y [expr {$height + round(2 * $grid_y * $micron)}]
$block setDieArea [odb::new_Rect 0 0 $die_x $die_y]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
for {set channel 0} {$channel < 4} {incr channel} {
    set x [expr {$west + $channel * $pitch}]
    place_inst -name u_channel$channel -origin [list $x $grid_y] -orientation R0 -status FIRM
}
puts "top_read: channels at a pitch of $pitch um from x $west um, die [expr {double($die_x) / $micron}] x [expr {double($die_y) / $micron}] um"

# Hold the placement to the grid, the pitch and the die
set insts [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [$block getInsts]]
set previous ""
foreach inst $insts {
    set box [$inst getBBox]
    if {[$box xMin] % round($grid_x * $micron) || [$box yMin] % round($grid_y * $micron)} {
        fail "[$inst getName] at [$box xMin] [$box yMin] is off the placement grid"
    }
    if {[$box xMax] > $die_x || [$box yMax] > $die_y} {
        fail "[$inst getName] reaches outside the die"
    }
    if {$previous ne ""} {
        set gap [expr {[$box xMin] - [[$previous getBBox] xMax]}]
        if {[$box xMin] - [[$previous getBBox] xMin] != round($pitch * $micron) || $gap <= 0} {
            fail "[$inst getName] is not one pitch east of [$previous getName]"
        }
    }
    set previous $inst
}

# Return the track positions of a layer along x or y
proc track_set {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set positions [dict create]
    foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
        dict set positions $position 1
    }
    return $positions
}

# Put every M4, M5 and M6 pin on the top's tracks, and every reserved M7
# track of a channel on a reserved top-level track, every fourth from the
# top's M7 origin
set m5_tracks [track_set M5 x]
set m4_tracks [track_set M4 y]
set m6_tracks [track_set M6 y]
set m7_grid [$block findTrackGrid [$tech findLayer M7]]
set m7_origin [lindex [$m7_grid getGridX] 0]
set m7_pitch [expr {[lindex [$m7_grid getGridX] 1] - $m7_origin}]
set off_track 0
set reserved 0
foreach inst $insts {
    lassign [$inst getOrigin] ox oy
    foreach iterm [$inst getITerms] {
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                set cx [expr {$ox + ([$box xMin] + [$box xMax]) / 2}]
                set cy [expr {$oy + ([$box yMin] + [$box yMax]) / 2}]
                if {($layer eq "M5" && ![dict exists $m5_tracks $cx]) || ($layer eq "M4" && ![dict exists $m4_tracks $cy])
                    || ($layer eq "M6" && ![dict exists $m6_tracks $cy])} {
                    incr off_track
                    fail "[$inst getName] pin [[$iterm getMTerm] getName] on $layer is off the top's tracks"
                }
            }
        }
    }
    set m7_boxes {}
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] eq "M7"} {
            lappend m7_boxes [list [$box xMin] [$box xMax]]
        }
    }
    set m7_boxes [lsort -integer -index 0 $m7_boxes]
    for {set index 0} {$index < [llength $m7_boxes] - 1} {incr index} {
        set center [expr {$ox + ([lindex $m7_boxes $index 1] + [lindex $m7_boxes [expr {$index + 1}] 0]) / 2}]
        incr reserved
        if {($center - $m7_origin) % (4 * $m7_pitch)} {
            fail "[$inst getName] leaves M7 open at x [expr {double($center) / $micron}] um, off the top's reserved tracks"
        }
    }
}
puts "top_read: $off_track pins off the top's tracks, $reserved open M7 tracks checked against the top's reserved tracks"

# Time the four channels with the model constraints, and find every port
# constrained
read_sdc $views/wpq_channel_model.sdc
set report $::env(WPQ_TRIAL_WORK)/top_read_$view.check
check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops \
    -generated_clocks > $report
set reader [open $report]
set findings [string trim [read $reader]]
close $reader
if {$findings ne ""} {
    fail "check_setup reports:\n$findings"
}
report_checks -unconstrained -path_delay max -format end -group_path_count 5 > $report.unconstrained
set reader [open $report.unconstrained]
set unconstrained [regexp -all -line {\(unconstrained\)|unconstrained$} [read $reader]]
close $reader
if {$unconstrained} {
    fail "$unconstrained unconstrained paths in $report.unconstrained"
}
report_tns
report_worst_slack -max
report_worst_slack -min

if {$failures} {
    puts "top_read: FAIL, $failures findings"
    exit 1
}
puts "top_read: PASS, $view"
