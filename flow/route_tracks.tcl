# M4 tracks through the SRAM pins

# Lay the M4 tracks through the centres of the SRAMs' pins. Every pin of the
# macro is a 24 nm square on M4 at its west edge, on a 48 nm grid of its own.
# The platform's tracks passed 12 nm beside them, so the pins had no access
# along M4, and detailed routing stopped with DRT-0255 (run 16).
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M4]
set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternY 0] origin count pitch
set offsets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape shape_layer box
            if {$shape_layer eq $layer} {
                set center [expr {([$box yMin] + [$box yMax]) / 2}]
                dict incr offsets [expr {$center % $pitch}]
            }
        }
    }
}
if {[dict size $offsets] != 1} {
    error "route_tracks: SRAM pins lie on [dict size $offsets] different M4 grids: $offsets"
}
set offset [lindex [dict keys $offsets] 0]
lassign [$grid getGridPatternX 0] x_origin x_count x_pitch
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
odb::dbTrackGrid_destroy $grid
make_tracks M4 -x_offset [expr {$x_origin / $micron}] -x_pitch [expr {$x_pitch / $micron}] \
    -y_offset [expr {$offset / $micron}] -y_pitch [expr {$pitch / $micron}]
puts "route_tracks: M4 tracks moved from $origin to $offset nm modulo $pitch nm, through [dict get $offsets $offset] SRAM pins"
