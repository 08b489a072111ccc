# M4 tracks through the SRAM pins

# Lay the M4 tracks through the centres of the SRAMs' pins. Every pin of the
# macro is a 24 nm square on M4 at its west edge, on a 48 nm grid of its own.
# The platform's tracks passed 12 nm beside them, so the pins had no access
# along M4, and detailed routing stopped with DRT-0255 (run 16).
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count pitch
source $::env(WPQ_FLOW_DIR)/trunk_stacks.tcl
set offset [lindex [trunk_stack_m4_offset $block] 0]
lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [expr {$x_origin / $micron}] -x_pitch [expr {$x_pitch / $micron}] \
    -y_offset [expr {$offset / $micron}] -y_pitch [expr {$pitch / $micron}]
puts "route_tracks: M4 tracks moved from $origin to $offset nm modulo $pitch nm, through the SRAM pins"
