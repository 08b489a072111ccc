# Swap check of the routed repair

# Return the number of instances whose master changed since the dict
# before (instance name to master), and stop if any changed master has
# another outline or another pin shape, which would need new wires.
proc check_swaps {before} {
    set swapped 0
    foreach inst [[ord::get_db_block] getInsts] {
        set old [dict get $before [$inst getName]]
        set new [$inst getMaster]
        if {$old eq $new} {
            continue
        }
        if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
            error "eco: [$inst getName] changed outline from [$old getName] to [$new getName]"
        }
        foreach mterm [$old getMTerms] {
            set twin [$new findMTerm [$mterm getName]]
            if {$twin eq "NULL" || [[$mterm getBBox] xMin] != [[$twin getBBox] xMin]
                || [[$mterm getBBox] yMin] != [[$twin getBBox] yMin]
                || [[$mterm getBBox] xMax] != [[$twin getBBox] xMax]
                || [[$mterm getBBox] yMax] != [[$twin getBBox] yMax]} {
                error "eco: [$inst getName] pin [$mterm getName] differs between [$old getName] and [$new getName]"
            }
        }
        incr swapped
    }
    return $swapped
}

# Return the names of the signal nets that carry routed wire
proc wired_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Stop if any net that carried routed wire before (a list of names) has
# lost it. The repair of run 20 lost the wires of all 103 nets on its 29
# swapped cells when incremental global routing closed.
proc check_wires {before} {
    set block [ord::get_db_block]
    set lost {}
    foreach name $before {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq "" || [$net getWire] eq "NULL" || [$net getWire] eq ""} {
            lappend lost $name
        }
    }
    if {[llength $lost]} {
        error "eco: [llength $lost] nets lost their routed wire, among them [lrange $lost 0 4]"
    }
    return [llength $before]
}
