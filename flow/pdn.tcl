# Power grid

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]
set core [$block getCoreArea]

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the reserved M7 tracks: every fourth, counted from the kit's M7 origin
set m7 [$block findTrackGrid [$tech findLayer M7]]
set m7_origin [lindex [$m7 getGridX] 0]
set m7_pitch [expr {[lindex [$m7 getGridX] 1] - $m7_origin}]
set reserved_period [expr {4 * $m7_pitch}]

# Centre each M5 strap on the middle free track between two reserved ones, and
# keep VDD and VSS one period apart, so that the M7 pads of the stacks up to
# M8 land on free tracks only.
set m5_width 0.120
set m5_pitch [expr {21.0 * $reserved_period / $micron}]
set m5_spacing [expr {double($reserved_period) / $micron - $m5_width}]
set first_center [expr {$m7_origin + 2 * $m7_pitch}]
set shift [expr {([$core xMin] - $first_center) % $reserved_period}]
set m5_offset [expr {(2 * $reserved_period - $shift) / double($micron)}]
puts "pdn: reserved M7 tracks every [expr {double($reserved_period) / $micron}] um from [expr {double($m7_origin) / $micron}] um"
puts "pdn: M5 straps $m5_width um wide at a pitch of $m5_pitch um, centred [format %.3f $m5_offset] um from the core edge"

# Standard-cell grid, with the block's supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M8 straps stay at 0.6 um, since the stacks from M5 leave an M6 pad as tall as
# the strap is wide and the deck allows 0.64 um at most. The deck also wants
# 1 um between long M8 edges. Each pair sits between two pairs of M6 straps.
# Sign-off feeds the block over its M9 straps, so the drop is the path from
# M9 down: in run 24's current map (M9 at 21.6 um, M8 at 10.8 um) the largest
# drops per segment were on M8 and on the M5-M6 and M6-M8 stacks beside the
# SRAMs. Halving the M8 pitch halves each M8 strap's current and doubles the
# stacks; halving the M9 pitch halves the M8 runs to a feed. Both layers carry
# supply only. With sign-off's per-instance power of run 24, the drop model
# (scripts/ir_model.sh) read at the SRAMs / at the cells, in mV:
# this grid without the SRAM stacks 39.9 / 23.2, with them 25.5 / 12.5,
# M9 at 10.8 um 18.4 / 10.6, M9 at 5.4 um 14.7 / 10.2, M9 at 10.8 and M8 at
# 5.4 um 11.0 / 8.4 (taken), both at 5.4 um 9.0 / 8.2. The model reads about
# 1.8 times sign-off's figure (run 24's grid: 39.9 mV against 21.7).
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.2 -pitch 5.4 -offset 2.4
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The deck wants 45 nm between V6 cuts and pdngen packs them tighter, so the
# stacks through M6 and M7 and the top vias get wider cut pitches.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM grids, one a macro: M5 straps across the macro's M4 supply pins, tied
# to the M6 straps and, through stacks, straight to the M8 straps above the
# macro. Each SRAM draws 6.5 mW of the block's 87.1 mW on the workload, and in
# run 21 the worst drop sat at the SRAM of slice 7 (3.10%), whose current had
# to cross 3.6 um of M6 and 7.3 um of M8 to the nearest stacks beside the
# macro. Each strap is centred on the middle free track between two reserved
# M7 tracks, as in the standard-cell grid, so that the stacks' M7 pads stay off
# the reserved tracks; pdngen reads the offset from the macro's west edge and
# matches -instances as a regular expression.
set sram_grids 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set x [[$inst getBBox] xMin]
    set first [expr {$first_center + (($x + int(0.472 * $micron) - $first_center + $reserved_period - 1) / $reserved_period) * $reserved_period}]
    set grid "sram_[incr sram_grids]"
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list [regsub -all {[][\\.]} [$inst getName] {\\&}]] \
        -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid $grid -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {8.0 * $reserved_period / $micron}] \
        -offset [expr {double($first - $x) / $micron}]
    add_pdn_connect -grid $grid -layers {M4 M5}
    add_pdn_connect -grid $grid -layers {M5 M6}
    add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch {0.078 0.078}
}
puts "pdn: $sram_grids SRAM grids"
