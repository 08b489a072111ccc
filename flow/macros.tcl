# SRAM placement

source $::env(WPQ_FLOW_DIR)/common.tcl
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set centers [sram_columns]

# Place each SRAM R0, pins west, centred in its column at mid-height, on the site and row grid
dict for {name column} [macro_columns] {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set x [expr {[lindex $centers $column] - [$master getWidth] / 2}]
    set x [expr {[$core xMin] + round(double($x - [$core xMin]) / $site_width) * $site_width}]
    set y [expr {([$core yMin] + [$core yMax] - [$master getHeight]) / 2}]
    set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]

    # Keep the pins' access points, on the M5 track 144 nm west of the edge,
    # off the edges of the detailed router's workers (seven 570 nm tiles from
    # the die origin). With the points exactly on an edge, detailed routing
    # stopped with DRT-0255 on that SRAM's pins (run 15).
    while {abs(($x - 144 + 1995) % 3990 - 1995) < 30} {
        incr x $site_width
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "macros: column $column [format %8.3f [expr {double($x) / $micron}]] [format %7.3f [expr {double($y) / $micron}]] $name"
}

# Keep the placer off a strip west of each SRAM, where its pins are, so that
# hold buffers for its inputs find room there after the clock tree.
set strip [expr {80 * $site_width}]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $micron)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo - $strip}] [$box yMin] [expr {[$box xMin] - $halo}] [$box yMax]]
    $blockage setSoft
}
