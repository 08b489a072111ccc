# Clock tree preparation

source $::env(WPQ_FLOW_DIR)/rules.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set ::micron $micron
set core [$block getCoreArea]

# Estimate clock wires on M5, where the trunk is routed, instead of the
# platform's mixed-layer figure
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off their nets, so that the tree builder does not
# put the nine macros on a tree of their own. clock_repair.tcl hangs each
# macro on a leaf of its own slice once the tree is built.
set ::sram_clock_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {rclk wclk}} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            dict lappend ::sram_clock_nets [$net getName] $iterm
            $iterm disconnect
        }
    }
}
set pins 0
dict for {net iterms} $::sram_clock_nets {
    incr pins [llength $iterms]
}
puts "clock_prepare: took $pins SRAM clock pins off [dict size $::sram_clock_nets] nets"
if {$pins != 18} {
    error "clock_prepare: expected 18 SRAM clock pins, found $pins"
}

# Split a list of sink pins into groups of at most 24 pins within a 24 um
# half-perimeter, halving along the longer side. At 30 um, a gated net of 18
# flops reached 61.5 ps of clock slew at its far pin at the typical corner in
# run 34, against the 60 ps limit.
proc sink_groups {sinks} {
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double($::micron)}]
    if {[llength $sinks] <= 24 && $span <= 24.0} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $sinks {
        lappend keyed [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]]] [sink_groups [lrange $sorted $half end]]]
}

# Return the centre of a group of sink pins
proc group_center {sinks} {
    set x 0
    set y 0
    foreach iterm $sinks {
        lassign [[$iterm getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# Give each clock gate at most 24 registers nearby, so that the gate drives
# its registers without a tree below it. Gated nets then need no buffer level
# and route as signals, and every gated register sits one gate below a leaf
# of the core tree. Clones take the gate's enable and clock. Each gate and
# clone takes its test enable from the leaf of the scan enable's tree
# (scan_tree.tcl) nearest to where it lands, so that no leaf net of that
# tree, which repair does not touch, grows long. In run 36 the moved gates
# kept their leaves from global placement, and nine SE pins on leaf nets
# 115 to 145 um wide reached 354 ps of slew at SS against 320.
# Gates are ICGx5, whose output slew at 18 loads is lower than ICGx4's.
set gate_master [$db findMaster ICGx5_ASAP7_75t_L]
set ::scan_leaves {}
foreach inst [$block getInsts] {
    if {[string match scan_tree_0_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend ::scan_leaves [list $x $y [[$inst findITerm Y] getNet]]
    }
}
if {![llength $::scan_leaves]} {
    error "clock_prepare: the scan enable's tree has no leaves"
}
proc nearest_scan_leaf {x y} {
    set best ""
    set best_distance 0
    foreach leaf $::scan_leaves {
        lassign $leaf leaf_x leaf_y net
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}
proc connect_scan_leaf {gate x y} {
    set leaf [nearest_scan_leaf $x $y]
    set enable [$gate findITerm SE]
    set old [$enable getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        $enable disconnect
        $old setDoNotTouch 1
    }
    $leaf setDoNotTouch 0
    $enable connect $leaf
    $leaf setDoNotTouch 1
}
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
set clones 0
foreach gate $gates {
    $gate swapMaster $gate_master
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $gate} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} {
        continue
    }
    set groups [sink_groups $sinks]
    lassign [group_center [lindex $groups 0]] x y
    $gate setLocation $x $y
    connect_scan_leaf $gate $x $y
    for {set index 1} {$index < [llength $groups]} {incr index} {
        set group [lindex $groups $index]
        set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
        foreach pin {CLK ENA} {
            [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
        $net setSigType CLOCK
        [$clone findITerm GCLK] connect $net
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [group_center $group] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        connect_scan_leaf $clone $x $y
        incr clones
    }
}
global_connect
puts "clock_prepare: [llength $gates] clock gates as ICGx5, $clones clones added"

# Place one buffer, snapped to the site and row grid, and return it
proc place_buffer {name master x y} {
    set row [lindex [[ord::get_db_block] getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set origin_x [lindex [$row getOrigin] 0]
    set origin_y [lindex [$row getOrigin] 1]
    set x [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + round(double($y - $origin_y) / $row_height) * $row_height}]
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Drive a new net from a buffer output
proc drive_net {buffer name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    return $net
}

# Find the macro row and the channel west of the centre SRAM
set macro_bottom [$core yMax]
set macro_top [$core yMin]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set channel_x [$core xMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set macro_bottom [expr {min($macro_bottom, [$box yMin])}]
    set macro_top [expr {max($macro_top, [$box yMax])}]
    if {[$box xMin] <= $center_x && [$box xMax] >= $center_x} {
        set channel_x [expr {[$box xMin] - 4 * $micron}]
    }
}
set width [$core dx]
set height [$core dy]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_y [list [expr {[$core yMin] + $height / 4}] [expr {[$core yMin] + 3 * $height / 4}]]
foreach y $row_y {
    if {$y > $macro_bottom && $y < $macro_top} {
        error "clock_prepare: tap row at [expr {$y / $micron}] um lies in the macro row"
    }
}

# Build the feed from the west pin to the centre channel on M6. A repeater
# halfway splits the run, which alone took 48 ps at SS and reached the root
# with 156 ps of slew in run 24.
set core_clk [$block findNet core_clk]
set feed_x [expr {[$core xMin] + 2 * $micron}]
set feed [place_buffer clock_htree_feed BUFx16f_ASAP7_75t_L $feed_x $middle_y]
[$feed findITerm A] connect $core_clk
set feed_net [drive_net $feed clock_htree_feed_net]
set repeater_x [expr {($feed_x + $channel_x) / 2}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box xMin] <= $repeater_x && [$box xMax] >= $repeater_x} {
        set repeater_x [expr {[$box xMin] - 4 * $micron}]
    }
}
set repeater [place_buffer clock_htree_repeater BUFx16f_ASAP7_75t_L $repeater_x $middle_y]
[$repeater findITerm A] connect $feed_net
set repeater_net [drive_net $repeater clock_htree_repeater_net]
set root [place_buffer clock_htree_root BUFx16f_ASAP7_75t_L $channel_x $middle_y]
[$root findITerm A] connect $repeater_net
set root_net [drive_net $root clock_htree_root_net]
set htree_nets [list $core_clk $feed_net $repeater_net $root_net]

# Split the root into the two bands, then halve each band three times to
# 16 taps, eight columns in two rows
set taps {}
foreach band {0 1} y $row_y {
    set buffer [place_buffer clock_htree_band$band BUFx16f_ASAP7_75t_L $center_x $y]
    [$buffer findITerm A] connect $root_net
    set level [list [list $buffer [drive_net $buffer clock_htree_band${band}_net] $center_x]]
    lappend htree_nets [lindex $level 0 1]
    foreach {step master} {4 BUFx16f_ASAP7_75t_L 8 BUFx12_ASAP7_75t_L 16 BUFx12_ASAP7_75t_L} {
        set next {}
        foreach node $level {
            lassign $node parent net x
            foreach side {-1 1} {
                set child_x [expr {$x + $side * $width / $step}]
                set index [expr {int(($child_x - [$core xMin]) * $step / (2 * $width))}]
                set name clock_htree_b${band}_${step}_$index
                set buffer [place_buffer $name $master $child_x $y]
                [$buffer findITerm A] connect $net
                set child_net [drive_net $buffer ${name}_net]
                lappend htree_nets $child_net
                lappend next [list $buffer $child_net $child_x]
            }
        }
        set level $next
    }
    foreach node $level {
        lappend taps [list [lindex $node 1] [lindex $node 2] $y]
    }
}
global_connect
puts "clock_prepare: H-tree of [expr {[llength $htree_nets] - 1}] buffers to [llength $taps] taps"

# Move every sink of core_clk to its nearest tap
set moved 0
foreach iterm [$core_clk getITerms] {
    if {[$iterm getInst] eq $feed} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
}
puts "clock_prepare: moved $moved core_clk sinks to the taps"
foreach tap $taps {
    set net [lindex $tap 0]
    puts "clock_prepare: [$net getName] at [format %.1f [expr {[lindex $tap 1] / double($micron)}]] [format %.1f [expr {[lindex $tap 2] / double($micron)}]] um drives [expr {[llength [$net getITerms]] - 1}] sinks"
}

# Reorder each scan chain so that registers on one clock net follow each
# other. Neighbouring registers on different gates see the gates' skew on
# their short scan path, which cost thousands of hold buffers. Groups keep
# the order of their first register, and the last register stays last, as
# scan_stitch.tcl chose it away from any synchronizer's first stage.
set relinked 0
for {set chain 0} {$chain < 17} {incr chain} {
    set net [$block findNet "scan_in_buffered_$chain"]
    set order {}
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        lappend order $next
        set net [[$next findITerm QN] getNet]
    }
    set last [lindex $order end]
    set groups [dict create]
    foreach flop [lrange $order 0 end-1] {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
    }
    set new_order [concat {*}[dict values $groups] [list $last]]
    if {[llength $new_order] != [llength $order]} {
        error "clock_prepare: chain $chain lost registers in reordering"
    }
    set net [$block findNet "scan_in_buffered_$chain"]
    foreach flop $new_order {
        set si [$flop findITerm SI]
        if {[$si getNet] ne $net} {
            $si disconnect
            $si connect $net
            incr relinked
        }
        set net [[$flop findITerm QN] getNet]
    }
    puts "clock_prepare: chain $chain has [llength $order] registers in [dict size $groups] clock groups"
}
puts "clock_prepare: relinked $relinked scan inputs"

# Build leaf trees on the tap nets and a tree on csr_clk. The gated nets are
# not listed, so each clock gate drives its registers directly.
set ::htree_nets [lmap net $htree_nets {$net getName}]
set tree_nets [concat [lmap tap $taps {[lindex $tap 0] getName}] csr_clk]
set ::env(CTS_ARGS) [list -clk_nets $tree_nets -sink_clustering_enable -balance_levels -buf_list $::env(CTS_BUF_LIST)]
