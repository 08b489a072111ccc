# Floorplan and scan procedures

# Return the scan twin of a flop master (DFFHQNxN to SDFHxN of the same
# flavor), or an empty string when the flop has none
proc scan_twin {master} {
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
        return ""
    }
    set twin [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$flavor"]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

# Return the x centre of each of the nine SRAM columns, in database units
proc sram_columns {} {
    set core [[ord::get_db_block] getCoreArea]
    set pitch [expr {double([$core dx]) / 9}]
    set centers {}
    for {set column 0} {$column < 9} {incr column} {
        lappend centers [expr {round([$core xMin] + ($column + 0.5) * $pitch)}]
    }
    return $centers
}

# Return the column of a data lane. The valid-map SRAM takes the centre column.
proc lane_column {lane} {
    expr {$lane < 4 ? $lane : $lane + 1}
}

# Return the SRAM that the data bit of a host pin reaches first, walking
# forward through cells and registers but not along the scan chains. The
# lane's own SRAM is nearest.
proc nearest_macro {port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $port] getNet]
    set frontier [list $net]
    set seen [dict create [$net getName] 1]
    for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    set driven [$output getNet]
                    if {![$output isOutputSignal] || $driven eq "NULL"} {
                        continue
                    }
                    if {![dict exists $seen [$driven getName]]} {
                        dict set seen [$driven getName] 1
                        lappend next $driven
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

# Return a dictionary from each SRAM instance to its column
proc macro_columns {} {
    set columns [dict create]
    for {set lane 0} {$lane < 8} {incr lane} {
        set macro [nearest_macro "host_req_data\[[expr {64 * $lane}]\]"]
        if {$macro eq ""} {
            error "no SRAM found behind data lane $lane"
        }
        dict set columns [$macro getName] [lane_column $lane]
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && ![dict exists $columns [$inst getName]]} {
            dict set columns [$inst getName] 4
        }
    }
    if {[dict size $columns] != 9} {
        error "expected nine SRAMs in nine columns, found [dict size $columns] assignments"
    }
    return $columns
}

# Return the port that clocks a register pin, through clock gates and buffers
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL"} {
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set clock $candidate
                }
            }
        }
        set net [$clock getNet]
    }
    return ""
}

# Return the clock ports of the domains that drive a flop's data input, looking
# back through up to three gates. Data pins of the register port count as
# csr_clk, those of the host and media ports as core_clk. Reset and test pins
# are left out.
proc data_domains {flop} {
    set domains {}
    set nets [list [[$flop findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} {
                continue
            }
            foreach bterm [$net getBTerms] {
                set name [$bterm getName]
                if {[string match csr_* $name] && $name ne "csr_rst_n"} {
                    lappend domains csr_clk
                } elseif {[string match host_* $name] || [string match media_* $name]} {
                    lappend domains core_clk
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set driver [$iterm getInst]
                set clock [$driver findITerm CLK]
                if {$clock ne "NULL" && [$driver findITerm GCLK] eq "NULL"} {
                    lappend domains [clock_port $clock]
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return [lsort -unique $domains]
}
