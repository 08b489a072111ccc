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
