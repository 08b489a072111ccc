# Router rule check of the routed block
#
# The detailed router's closing report is not a fresh check. Each worker of a
# later pass drops the markers in its box and margin and adds back only those
# that its own check finds, and a box without markers is not checked again,
# so a marker that a neighbouring worker drops is never reported (run 27: one
# M3 corner spacing between two via enclosures, found only by sign-off's
# routing check). This step runs the router's own checker over the whole
# block twice, the second time with the gcell grid shifted by half a worker,
# because one tiling alone reports false markers at its workers' seams. A
# marker that both report stops the step, which names its nets.
source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(ROUTE_CHECK_ODB)] ? $::env(ROUTE_CHECK_ODB) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
read_db $database
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set folder $::env(REPORTS_DIR)/route_check_[file rootname [file tail $database]]
file delete -force $folder
file mkdir $folder

# Read a checker report into markers of type, layer, box and nets
proc route_check_read {file} {
    if {![file exists $file]} {
        error "route_check: the checker wrote no report $file"
    }
    set markers {}
    set in [open $file]
    set type ""
    set nets {}
    while {[gets $in line] >= 0} {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set nets {}
        } elseif {[string match "srcs:*" $line]} {
            foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
                if {[string match net:* $word]} {
                    lappend nets [string range $word 4 end]
                }
            }
        } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
            lappend markers [list $type $layer [list $x0 $y0 $x1 $y1] [lsort -unique $nets]]
        } elseif {$line ne ""} {
            close $in
            error "route_check: unparsed line in $file: $line"
        }
    }
    close $in
    return $markers
}

# The area to check: the block, or ROUTE_CHECK_BOX in microns
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(ROUTE_CHECK_BOX)] && $::env(ROUTE_CHECK_BOX) ne ""} {
    set area {}
    foreach value $::env(ROUTE_CHECK_BOX) {
        lappend area [expr {round($value * $micron)}]
    }
}
lassign $area x_low y_low x_high y_high

# Check in strips two workers high, on the block's gcell grid and then on the
# grid shifted by half a worker. A worker spans seven gcells.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pitch_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set pitch_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set worker [expr {7 * $pitch_y}]
set passes {}
foreach shift {0 1} {
    set origin_x [expr {[lindex $grid_x 0] - $shift * 7 * $pitch_x / 2}]
    set origin_y [expr {[lindex $grid_y 0] - $shift * $worker / 2}]
    $grid resetGrid
    $grid addGridPatternX $origin_x [expr {[llength $grid_x] + 4 * $shift}] $pitch_x
    $grid addGridPatternY $origin_y [expr {[llength $grid_y] + 4 * $shift}] $pitch_y
    set found {}
    set index 0
    set first [expr {$origin_y + (($y_low - $origin_y) / $worker) * $worker}]
    for {set y $first} {$y < $y_high} {incr y [expr {2 * $worker}]} {
        set bottom [expr {max($y, $y_low)}]
        set top [expr {min($y + 2 * $worker, $y_high)}]
        set report $folder/pass${shift}_strip_$index.rpt
        drt::check_drc -box [list $x_low $bottom $x_high $top] -output_file $report
        set markers [route_check_read $report]
        lappend found {*}$markers
        incr index
    }
    puts "route_check: pass $shift (gcell grid from ([format %.3f [expr {double($origin_x) / $micron}]], [format %.3f [expr {double($origin_y) / $micron}]]) um), $index strips, [llength [lsort -unique $found]] markers"
    lappend passes [lsort -unique $found]
}

# Keep the markers that both passes report
set standing {}
foreach marker [lindex $passes 0] {
    if {$marker in [lindex $passes 1]} {
        lappend standing $marker
    }
}
puts "route_check: [llength $standing] markers in both passes"

# Stop on every marker that stands, naming its nets
foreach marker $standing {
    lassign $marker type layer box nets
    puts "route_check: $type on $layer at ([join $box {, }]) um between [join $nets { and }]"
}
if {[llength $standing]} {
    error "route_check: [llength $standing] rule markers in the routed block"
}
