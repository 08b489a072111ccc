# Router rule check of the routed block
#
# The detailed router's closing report is not a fresh check. Each worker
# drops the markers in its box and margin and adds back only those that its
# own check finds, and from the second pass on a box without markers is not
# checked again, so a marker that a neighbouring worker drops is never
# reported (run 27: one M3 corner spacing between two via enclosures, found
# only by sign-off's routing check). This step runs the router's own checker
# over the whole block in strips, checks each marker again in a box of its
# own so that a strip's edge cannot make one, and stops naming the nets of
# every marker that stands.
source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(ROUTE_CHECK_ODB)] ? $::env(ROUTE_CHECK_ODB) : "$::env(RESULTS_DIR)/5_2_route.odb"}]
read_db $database
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set folder $::env(REPORTS_DIR)/route_check
file mkdir $folder

# Read a checker report into markers of type, layer, box and nets
proc route_check_read {file} {
    set markers {}
    if {![file exists $file]} {
        error "route_check: the checker wrote no report $file"
    }
    set in [open $file]
    set type ""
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
        }
    }
    close $in
    return $markers
}

# Check the block, or the area that ROUTE_CHECK_BOX gives in microns, in
# strips of 20 rows
set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
if {[info exists ::env(ROUTE_CHECK_BOX)] && $::env(ROUTE_CHECK_BOX) ne ""} {
    set area {}
    foreach value $::env(ROUTE_CHECK_BOX) {
        lappend area [expr {round($value * $micron)}]
    }
}
lassign $area x_low y_low x_high y_high
set strip [expr {20 * [[[lindex [$block getRows] 0] getBBox] dy]}]
set found {}
set index 0
for {set y $y_low} {$y < $y_high} {incr y $strip} {
    set top [expr {min($y + $strip, $y_high)}]
    set report $folder/strip_$index.rpt
    drt::check_drc -box [list $x_low $y $x_high $top] -output_file $report
    set markers [route_check_read $report]
    puts "route_check: strip $index (y = [format %.3f [expr {double($y) / $micron}]] to [format %.3f [expr {double($top) / $micron}]] um), [llength $markers] markers"
    lappend found {*}$markers
    incr index
}

# Check each marker again, centred in a box 2 um wide
set standing {}
set count 0
foreach marker [lsort -unique $found] {
    lassign $marker type layer box nets
    lassign $box x0 y0 x1 y1
    set report $folder/marker_$count.rpt
    incr count
    set check [list [expr {round(($x0 - 1.0) * $micron)}] [expr {round(($y0 - 1.0) * $micron)}] \
        [expr {round(($x1 + 1.0) * $micron)}] [expr {round(($y1 + 1.0) * $micron)}]]
    drt::check_drc -box $check -output_file $report
    foreach again [route_check_read $report] {
        if {$again eq $marker} {
            lappend standing $marker
            break
        }
    }
}
puts "route_check: [llength [lsort -unique $found]] markers in the strips, [llength $standing] stand when checked on their own"

# Stop on every marker that stands, naming its nets
foreach marker $standing {
    lassign $marker type layer box nets
    puts "route_check: $type on $layer at ([join $box {, }]) um between [join $nets { and }]"
}
if {[llength $standing]} {
    error "route_check: [llength $standing] rule markers in the routed block"
}
