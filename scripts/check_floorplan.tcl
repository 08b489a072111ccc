# Floorplan and scan check

source $::env(WPQ_FLOW_DIR)/common.tcl
set placed_file [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set floorplan_file [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$::env(RESULTS_DIR)/2_floorplan.odb"}]
set failures 0

# Record one check's verdict
proc verdict {name ok detail} {
    upvar failures failures
    if {$ok} {
        puts "check_floorplan: pass  $name: $detail"
    } else {
        puts "check_floorplan: FAIL  $name: $detail"
        incr failures
    }
}

# Return the area of a master in square microns
proc master_area {master micron} {
    expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}
}

foreach file [list $floorplan_file $placed_file] {
    if {![file exists $file]} {
        puts "check_floorplan: FAIL  input: $file is missing"
        exit 1
    }
}

# Measure the start utilization on the floorplan, cells, taps and macros over the core
puts "check_floorplan: reading $floorplan_file"
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan_file
set start_block [[$start_db getChip] getBlock]
set micron [[$start_db getTech] getDbUnitsPerMicron]
set area 0.0
set unswapped 0
foreach inst [$start_block getInsts] {
    set area [expr {$area + [master_area [$inst getMaster] $micron]}]
    if {[string match DFFHQN* [[$inst getMaster] getName]]} {
        incr unswapped
    }
}
set core [$start_block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set utilization [expr {100.0 * $area / $core_area}]
verdict "start utilization" [expr {abs($utilization - 46.0) <= 1.0}] "[format %.2f $utilization]% of [format %.0f $core_area] um2, target 46 +- 1"
verdict "scan swap at the floorplan" [expr {$unswapped == 0}] "$unswapped flops without their scan twin"
set aspect [expr {double([$core dx]) / [$core dy]}]
verdict "outline" [expr {abs($aspect - 4.0) < 0.05}] "core [format %.3f [expr {[$core dx] / double($micron)}]] x [format %.3f [expr {[$core dy] / double($micron)}]] um, aspect [format %.3f $aspect]"
odb::dbDatabase_destroy $start_db

# Load the placed design
puts "check_floorplan: reading $placed_file"
read_db $placed_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the SRAMs: R0, at their column's centre and at mid-height
set centers [sram_columns]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set misplaced {}
set count 0
dict for {name column} [macro_columns] {
    incr count
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    if {[$inst getOrient] ne "R0" || abs($x - [lindex $centers $column]) > $site_width || abs($y - $middle) > $row_height || ![$inst isFixed] || !$inside} {
        lappend misplaced "$name [$inst getOrient] at [format %.3f [expr {double($x) / $micron}]] [format %.3f [expr {double($y) / $micron}]]"
    }
}
verdict "SRAM placement" [expr {$count == 9 && ![llength $misplaced]}] "$count SRAMs, misplaced: [expr {[llength $misplaced] ? [join $misplaced {, }] : {none}}]"

# Check the keep-outs: no row and no cell within the halo, a soft blockage west of each SRAM
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $micron)}]
set intrusions 0
set strips 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set keep_left [expr {[$box xMin] - $halo_x}]
    set keep_right [expr {[$box xMax] + $halo_x}]
    set keep_bottom [expr {[$box yMin] - $halo_y}]
    set keep_top [expr {[$box yMax] + $halo_y}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMax] > $keep_left && [$area xMin] < $keep_right && [$area yMax] > $keep_bottom && [$area yMin] < $keep_top} {
            incr intrusions
        }
    }
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {[$blockage isSoft] && [$area xMax] <= $keep_left && [$area xMax] >= $keep_left - $site_width && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
            incr strips
        }
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set edge [$inst getBBox]
        lappend macros [list [expr {[$edge xMin] - $halo_x}] [expr {[$edge yMin] - $halo_y}] [expr {[$edge xMax] + $halo_x}] [expr {[$edge yMax] + $halo_y}]]
    }
}
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep $macros {
        lassign $keep left bottom right top
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
            incr crowded
        }
    }
}
verdict "SRAM keep-outs" [expr {$intrusions == 0 && $crowded == 0 && $strips == $count}] "$intrusions rows and $crowded cells inside a halo, $strips of $count hold-buffer strips"

# Check the padding: a free site beside each scan flop and each cell of five
# or more signal pins, found over the library's masters as the flow finds them
set padded [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5 || [string match SDF* [$master getName]]} {
            dict set padded [$master getName] 1
        }
    }
}
set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [[$inst getMaster] getName]]]
    }
}
set needing 0
set unpadded 0
dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set last [expr {[llength $cells] - 1}]
    for {set index 0} {$index <= $last} {incr index} {
        lassign [lindex $cells $index] left right wanted
        if {!$wanted} {
            continue
        }
        incr needing
        set before [expr {$index > 0 ? $left - [lindex $cells [expr {$index - 1}] 1] : $site_width}]
        set after [expr {$index < $last ? [lindex $cells [expr {$index + 1}] 0] - $right : $site_width}]
        if {$before < $site_width || $after < $site_width} {
            incr unpadded
        }
    }
}
verdict "cell padding" [expr {$unpadded == 0 && $needing > 0}] "$unpadded of $needing padded cells without a free site on each side"

# Check that every supply pin of every instance is on its supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
        }
    }
}
verdict "supply connections" [expr {$open_supplies == 0}] "$open_supplies supply pins off VDD and VSS"

# Check the pin sides, and that each lane's pins stand over its own column
set wrong {}
set lanes_off 0
set column_half [expr {[$core dx] / 18}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        lappend wrong "$name unplaced"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set side ""
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    }
    switch -glob $name {
        host_* { set want north }
        media_* { set want south }
        default { set want west }
    }
    if {$side ne $want} {
        lappend wrong "$name on '$side'"
    }
    if {[regexp {^(host_req_data|host_rsp_data|media_wr_data|media_rd_data|host_req_be|media_wr_be)\[([0-9]+)\]$} $name -> bus bit]} {
        set lane [expr {[string match *_be $bus] ? $bit / 8 : $bit / 64}]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {abs($x - [lindex $centers [lane_column $lane]]) > $column_half} {
            incr lanes_off
        }
    }
}
verdict "pin sides" [expr {![llength $wrong]}] "[expr {[llength $wrong] ? [join [lrange $wrong 0 9] {, }] : {host north, media south, clock, reset, register port and scan west}}]"
verdict "lane pins over their column" [expr {$lanes_off == 0}] "$lanes_off data pins outside their slice column"

# Check the layers: signal pins and wires no higher than M7, supplies up to M9 with pins on M9
set m7 [$tech findLayer M7]
set high_pins 0
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > [$m7 getRoutingLevel]} {
                incr high_pins
            }
        }
    }
}
set top_min [$block getMinRoutingLayer]
set top_max [$block getMaxRoutingLayer]
set supply_top 0
set supply_pins {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                set supply_top [expr {max($supply_top, [[$box getTechLayer] getRoutingLevel])}]
            }
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_pins [[$box getTechLayer] getName]
            }
        }
    }
}
set supply_pins [lsort -unique $supply_pins]
verdict "routing layers" [expr {$top_max <= [$m7 getRoutingLevel] && $top_min >= 1 && $high_pins == 0}] "signals on routing levels $top_min to $top_max (M7 is [$m7 getRoutingLevel]), $high_pins signal pins above M7"
verdict "supply layers" [expr {$supply_top == 9 && $supply_pins eq "M9"}] "grid up to routing level $supply_top, supply pins on [join $supply_pins { }]"

# Check the reserved M7 tracks: each blocked, and no supply shape on one
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved {}
for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
}
set blocked 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        incr blocked
    }
}
set reserved_origin [lindex $reserved 0]
set reserved_period [expr {[lindex $reserved 1] - $reserved_origin}]
set reach [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set touching 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set spans {}
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} {
                    set via [$box getTechVia]
                }
                lassign [$box getViaXY] origin_x origin_y
                foreach shape [$via getBoxes] {
                    if {[$shape getTechLayer] eq $m7} {
                        lappend spans [list [expr {$origin_x + [$shape xMin]}] [expr {$origin_x + [$shape xMax]}]]
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                lappend spans [list [$box xMin] [$box xMax]]
            }
            foreach span $spans {
                lassign $span left right
                set nearest [expr {int(floor(double($left - $reserved_origin) / $reserved_period))}]
                foreach index [list $nearest [expr {$nearest + 1}]] {
                    set x [expr {$reserved_origin + $index * $reserved_period}]
                    if {$left < $x + $reach && $right > $x - $reach} {
                        incr touching
                    }
                }
            }
        }
    }
}
verdict "reserved M7 tracks" [expr {$blocked == [llength $reserved] && $touching == 0}] "$blocked of [llength $reserved] blocked, $touching supply shapes on or beside one"

# Return the nets that a net reaches through buffers, the net itself first
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                set driven [[$inst findITerm Y] getNet]
                if {$driven ne "NULL"} {
                    lappend nets $driven
                }
            }
        }
    }
    return $nets
}

# Trace the scan chains from scan_in to scan_out, through the port buffers
set seen [dict create]
set chain_faults {}
for {set chain 0} {$chain < 17} {incr chain} {
    set want [expr {$chain < 16 ? "core_clk" : "csr_clk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    set clocks {}
    set ends 0
    while {$net ne "NULL" && [llength $flops] < 100000} {
        set next ""
        foreach reached [buffered_nets $net] {
            foreach bterm [$reached getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    set ends 1
                }
            }
            foreach iterm [$reached getITerms] {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            break
        }
        set ends 0
        lappend flops $next
        dict incr seen [$next getName]
        lappend clocks [clock_port [$next findITerm CLK]]
        set net [[$next findITerm QN] getNet]
    }
    set clocks [lsort -unique $clocks]
    if {![llength $flops] || !$ends || $clocks ne $want} {
        lappend chain_faults "chain $chain: [llength $flops] flops, clocks [join $clocks /], [expr {$ends ? {ends on its scan_out} : {does not reach its scan_out}}]"
    } elseif {[data_domains [lindex $flops end]] ni [list {} $want]} {
        lappend chain_faults "chain $chain ends on a synchronizer's first stage"
    }
    puts "check_floorplan: chain $chain on [join $clocks /], [llength $flops] flops"
}
set scan_flops 0
set doubled 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![dict exists $seen [$inst getName]]} {
            lappend chain_faults "[$inst getName] on no chain"
        } elseif {[dict get $seen [$inst getName]] > 1} {
            incr doubled
        }
    }
}
verdict "scan chains" [expr {![llength $chain_faults] && $doubled == 0}] "16 on core_clk and 1 on csr_clk over $scan_flops flops, [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 4] {; }] : {no mixed clock}}]"

# Report the verdict
if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
