# Trunk wire below M5 by net (an experiment)
#
# The trunk walk and wire count of scripts/check_rules.tcl on a routed database
# (CHECK_ROUTED_ODB), with the 60 nets of most wire below M5 listed with the
# layer and length of their first segments in nm.

set database [expr {[info exists ::env(CHECK_ROUTED_ODB)] ? $::env(CHECK_ROUTED_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
puts "check_rules: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Return the layer boxes of a via shape, each as a layer and box
proc via_boxes {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [expr {[string match *dbSBox* $shape] ? [$shape getBlockVia] : [$shape getVia]}]
    }
    if {$via eq "NULL"} {
        return {}
    }
    set outline [$via getBBox]
    set dx [expr {[$shape xMin] - [$outline xMin]}]
    set dy [expr {[$shape yMin] - [$outline yMin]}]
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
    }
    return $boxes
}

# Return the routed shapes of a wire as lists of layer and box
proc wire_shapes {wire} {
    set shapes {}
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                foreach via_box [via_boxes $box] {
                    lappend shapes [list {*}$via_box via]
                }
            } else {
                lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] segment]
            }
        }
    }
    return $shapes
}

# Tell a clock-tree buffer or inverter from a sink
proc is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Find the clock trunk, the clock nets that drive only tree buffers
puts "check_rules: finding the clock trunk"
set clock_nets {}
foreach port {core_clk csr_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "check_rules: clock port $port not found"
    }
    lappend clock_nets [$bterm getNet]
}
set trunk {}
set frontier $clock_nets
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set only_tree 1
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_tree_cell $inst]} {
                set only_tree 0
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend children [$output getNet]
                }
            }
        }
        if {$only_tree} {
            lappend trunk $net
            lappend next {*}$children
        }
    }
    set frontier $next
}
puts "check_rules: [llength $trunk] trunk nets above the last buffer level"
if {![llength $trunk]} {
    puts "check_rules: FAIL, no clock tree is built"
    exit 1
}

# Count trunk wire below M5
set m5_level [[$tech findLayer M5] getRoutingLevel]
set low_segments 0
set low_length 0
set unrouted 0
set per_net {}
set per_layer {}
foreach net $trunk {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        incr unrouted
        continue
    }
    foreach shape [wire_shapes $wire] {
        lassign $shape layer x0 y0 x1 y1 kind
        if {$kind ne "segment" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $m5_level} {
            continue
        }
        incr low_segments
        incr low_length [expr {max($x1 - $x0, $y1 - $y0)}]
        dict incr per_net [$net getName] [expr {max($x1 - $x0, $y1 - $y0)}]
        dict lappend per_layer [$net getName] [$layer getName]:[expr {max($x1 - $x0, $y1 - $y0)}]
    }
}
set micron [$tech getDbUnitsPerMicron]
puts "check_rules: trunk wire below M5: $low_segments segments, [format %.2f [expr {double($low_length) / $micron}]] um"
if {$unrouted} {
    puts "check_rules: $unrouted trunk nets carry no routed wire"
}


set sorted [lsort -stride 2 -index 1 -integer -decreasing $per_net]
foreach {n l} [lrange $sorted 0 59] { puts "net $n [expr {$l/1000.0}] um [lrange [dict get $per_layer $n] 0 12]" }
