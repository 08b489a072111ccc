# Core outline from the synthesized netlist

source $::env(WPQ_FLOW_DIR)/common.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set micron [[$block getTech] getDbUnitsPerMicron]

# Sum cell areas with every flop at its scan twin's size
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin ne ""} {
        set master $twin
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for the start utilization at four to one
set utilization 0.46
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / 4.0) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts "size_core: standard cells [format %.1f $cell_area] um2 with $flops flops at scan size"
puts "size_core: macros [format %.1f $macro_area] um2"
puts "size_core: core area ([format %.1f $cell_area] + [format %.1f $macro_area]) / $utilization = [format %.1f $core_area] um2"
puts "size_core: height sqrt([format %.1f $core_area] / 4) rounded to $rows rows of $row_height um = [format %.3f $height] um"
puts "size_core: width [format %.1f $core_area] / [format %.3f $height] rounded to $sites sites of $site_width um = [format %.3f $width] um"

# Since the RTL freeze the outline is fixed. It must lie on the row and site
# grid, and the netlist's utilization in it is reported.
if {[info exists ::env(WPQ_FROZEN_CORE)] && [string trim $::env(WPQ_FROZEN_CORE)] ne ""} {
    lassign $::env(WPQ_FROZEN_CORE) frozen_width frozen_height
    set frozen_sites [expr {round($frozen_width / $site_width)}]
    set frozen_rows [expr {round($frozen_height / $row_height)}]
    if {abs($frozen_sites * $site_width - $frozen_width) > 1e-6 || abs($frozen_rows * $row_height - $frozen_height) > 1e-6} {
        error "size_core: the frozen core $frozen_width x $frozen_height um is off the grid of $site_width um sites and $row_height um rows"
    }
    puts "size_core: frozen core $frozen_width x $frozen_height um (the netlist alone would give [format %.3f $width] x [format %.3f $height] um)"
    set width [expr {$frozen_sites * $site_width}]
    set height [expr {$frozen_rows * $row_height}]
}

# Leave a margin of four rows and twenty sites for the pins
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]

puts "size_core: utilization [format %.2f [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]%, aspect [format %.3f [expr {$width / $height}]]"

# Write the outline for the floorplan stage
set out [open $::env(WORK_HOME)/floorplan_size.mk w]
puts $out "export CORE_AREA = [format %.3f $margin_x] [format %.3f $margin_y] [format %.3f [expr {$margin_x + $width}]] [format %.3f [expr {$margin_y + $height}]]"
puts $out "export DIE_AREA = 0 0 [format %.3f $die_width] [format %.3f $die_height]"
close $out
