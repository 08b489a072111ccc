# Scan enable tree
#
# The scan enable reaches every scan flop's SE pin and every clock gate's test
# enable, about 26,000 pins. Left to repair, it became a chain of buffers 80
# deep, about 6 ns at the slow corner (run 33), while shift mode gives it half
# the 10 ns shift period. This builds a balanced tree in its place, right after
# global placement: the port's own buffer, a short chain of repeaters to the
# centre of the loads, then levels of buffers over groups of nearby pins, as a
# clock tree would. The tree's nets are marked do-not-touch, so that repair
# neither rechains them nor pads them for hold at every pin. Its delay is set
# by its depth: at least 80 ps at the fast corner for hold in shift mode, whose
# input delays count from the mean clock arrival, and far below the 5 ns shift
# budget at the slow corner. place_timing.tcl reports both.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set ::scan_tree_micron $micron

# Walk the scan enable from its port: keep the port's own buffer, take out
# every buffer below it and collect the pins that they drove
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[llength [$port_net getITerms]] == 1 && [string match BUF* [$master getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "scan_tree: scan_en drives [llength [$port_net getITerms]] pins, expected its port buffer alone"
}
set root_net [[$port_buffer findITerm Y] getNet]
set sinks {}
set removed 0
set frontier [list $root_net]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                lappend next [[$inst findITerm Y] getNet]
            } else {
                lappend sinks [list [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
    foreach net $next {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set inst [$iterm getInst]
                set input [[$inst findITerm A] getNet]
                odb::dbInst_destroy $inst
                incr removed
                if {$input ne $root_net && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
                    odb::dbNet_destroy $input
                }
            }
        }
    }
    set frontier $next
}
foreach net [$block getNets] {
    if {[string match *scan_en* [$net getName]] && $net ne $root_net && $net ne $port_net
        && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
    }
}
set iterms {}
foreach sink $sinks {
    lassign $sink name pin
    set iterm [[$block findInst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    lappend iterms $iterm
}
puts "scan_tree: took out $removed buffers, [llength $iterms] scan enable pins"
if {[llength $iterms] < 20000} {
    error "scan_tree: only [llength $iterms] scan enable pins found"
}

# Location of a pin's instance, or of a buffer's input
proc tree_location {iterm} {
    return [[$iterm getInst] getLocation]
}

# Split pins into groups of at most count pins within a half-perimeter of
# span um, halving along the longer side at the median
proc tree_groups {iterms count span} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [tree_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $iterms] <= $count && ($width + $height) <= $span * $::scan_tree_micron} {
        return [list $iterms]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set keyed {}
    foreach iterm $iterms x $xs y $ys {
        lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm]
    }
    set sorted {}
    foreach pair [lsort -integer -index 0 $keyed] {
        lappend sorted [lindex $pair 1]
    }
    set half [expr {[llength $sorted] / 2}]
    return [concat [tree_groups [lrange $sorted 0 [expr {$half - 1}]] $count $span] \
        [tree_groups [lrange $sorted $half end] $count $span]]
}

# Place a buffer on the site grid inside the core
proc tree_buffer {name master x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    lassign [$row getOrigin] origin_x origin_y
    set x [expr {max([$core xMin], min([$core xMax] - 2 * $row_height, $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $y))}]
    set x [expr {$origin_x + round(double($x - $origin_x) / $site_width) * $site_width}]
    set y [expr {$origin_y + round(double($y - $origin_y) / $row_height) * $row_height}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Centre of a group of pins
proc tree_center {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [tree_location $iterm] ix iy
        incr x $ix
        incr y $iy
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Build the levels from the pins up: each level's groups get one buffer at
# their centre, whose input pins are the next level's loads. Leaves take 24
# pins within 30 um, as the clock gates do; each level above takes fewer
# buffers over a wider span. The halving can leave more than six buffers
# below the top, so the last level repeats until one buffer remains.
set levels {
    {24 30 BUFx4f_ASAP7_75t_L}
    {12 60 BUFx8_ASAP7_75t_L}
    {8 120 BUFx12f_ASAP7_75t_L}
    {6 240 BUFx12f_ASAP7_75t_L}
    {6 480 BUFx16f_ASAP7_75t_L}
    {6 480 BUFx16f_ASAP7_75t_L}
    {6 480 BUFx16f_ASAP7_75t_L}
}
set loads $iterms
set tree_nets {}
set level 0
foreach spec $levels {
    lassign $spec count span master
    if {[llength $loads] == 1 && $level > 0} {
        break
    }
    set groups [tree_groups $loads $count $span]
    set inputs {}
    set index 0
    foreach group $groups {
        lassign [tree_center $group] x y
        set buffer [tree_buffer "scan_tree_${level}_$index" $master $x $y]
        set net [odb::dbNet_create $block "scan_tree_${level}_${index}_net"]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend tree_nets $net
        lappend inputs [$buffer findITerm A]
        incr index
    }
    puts "scan_tree: level $level, [llength $groups] $master over [llength $loads] loads"
    set loads $inputs
    incr level
}
if {[llength $loads] != 1} {
    error "scan_tree: [llength $loads] buffers left at the top, expected one"
}
set top [lindex $loads 0]

# Repeaters from the port buffer to the top of the tree, at most 60 um apart,
# and at least two, which give the fast corner's hold margin
lassign [$port_buffer getLocation] from_x from_y
lassign [tree_location $top] to_x to_y
set distance [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($micron)}]
set repeaters [expr {max(2, int(ceil($distance / 60.0)))}]
set driver_net $root_net
for {set index 1} {$index <= $repeaters} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($repeaters + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / ($repeaters + 1)}]
    set buffer [tree_buffer "scan_tree_repeater_$index" BUFx12f_ASAP7_75t_L $x $y]
    [$buffer findITerm A] connect $driver_net
    set driver_net [odb::dbNet_create $block "scan_tree_repeater_${index}_net"]
    [$buffer findITerm Y] connect $driver_net
    lappend tree_nets $driver_net
}
$top connect $driver_net
lappend tree_nets $root_net
foreach net $tree_nets {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
}
puts "scan_tree: $repeaters repeaters over [format %.0f $distance] um, [llength $tree_nets] nets held from repair"
