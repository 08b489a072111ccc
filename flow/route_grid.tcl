# Routing grid origin

source $::env(WPQ_FLOW_DIR)/rules.tcl

# Shift the global-routing grid so that no SRAM's west edge, where all its
# pins lie, falls near the edge of a detailed-routing worker. The router's
# workers span seven tiles of 570 nm. In run 15 the pin access points of
# one SRAM lay exactly on a worker edge, and detailed routing stopped with
# DRT-0255 on its pins.
set worker [expr {7 * 570}]
set edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend edges [[$inst getBBox] xMin]
    }
}
set best_origin 0
set best_margin -1
for {set origin 0} {$origin < $worker} {incr origin 10} {
    set margin $worker
    foreach edge $edges {
        set offset [expr {($edge - $origin) % $worker}]
        set margin [expr {min($margin, $offset, $worker - $offset)}]
    }
    if {$margin > $best_margin} {
        set best_origin $origin
        set best_margin $margin
    }
}
set ::env(GLOBAL_ROUTE_ARGS) "$::env(GLOBAL_ROUTE_ARGS) -grid_origin {$best_origin 0}"
puts "route_grid: grid origin at x $best_origin nm, SRAM edges at least $best_margin nm from a worker edge"
