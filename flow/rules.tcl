# Manufacturability rules

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Pad every scan flop and every cell with five or more signal pins by one
# site on each side. The placer keeps padding only for the session, so every
# stage that places cells sources this file first.
set padded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} {
            continue
        }
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals >= 5 || [string match SDF* [$master getName]]} {
            lappend padded [$master getName]
        }
    }
}
set_placement_padding -masters $padded -left 1 -right 1
puts "rules: one site of padding each side on [llength $padded] masters"

# Block every fourth M7 track, counted from the kit's M7 origin, across the
# die. The obstructions stay in the database, so only the first stage makes them.
set m7 [$tech findLayer M7]
set blocked 0
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
        incr blocked
    }
}
if {$blocked == 0} {
    set die [$block getDieArea]
    set half [expr {[$m7 getWidth] / 2}]
    set tracks [[$block findTrackGrid $m7] getGridX]
    for {set index 0} {$index < [llength $tracks]} {incr index 4} {
        set x [lindex $tracks $index]
        odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
        incr blocked
    }
    puts "rules: blocked $blocked reserved M7 tracks across the die"
}

# Keep the clock tree's trunk on M5 and M6. The global router applies the
# clock range only to clock nets that drive no register, so leaf nets still
# route as signals.
set_routing_layers -signal M2-M7 -clock M5-M6
