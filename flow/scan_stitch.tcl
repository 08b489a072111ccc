# Scan chain stitching by location

source $::env(WPQ_FLOW_DIR)/common.tcl
set block [ord::get_db_block]

# Sort the scan flops into their clock domains
set domains [dict create core_clk {} csr_clk {}]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $x $y $inst]
}
puts "scan_stitch: [llength [dict get $domains core_clk]] flops on core_clk, [llength [dict get $domains csr_clk]] on csr_clk"

# Cut the core flops into sixteen bands of equal count from south to north.
# Each chain runs east along the lower half of its band and back west along
# the upper half, so it starts and ends next to its pins on the west edge.
set chains {}
set flops [lsort -integer -index 1 [dict get $domains core_clk]]
set count [llength $flops]
for {set chain 0} {$chain < 16} {incr chain} {
    set band [lrange $flops [expr {$chain * $count / 16}] [expr {($chain + 1) * $count / 16 - 1}]]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 0 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 0 [lrange $band $half end]]
    lappend chains [concat $east $west]
}

# Run the register-port chain from west to east and back
set flops [lsort -integer -index 1 [dict get $domains csr_clk]]
set half [expr {[llength $flops] / 2}]
lappend chains [concat [lsort -integer -index 0 [lrange $flops 0 [expr {$half - 1}]]] [lsort -integer -decreasing -index 0 [lrange $flops $half end]]]

# Return a buffer placed at a scan port's pin, as every switching port has
# one. Global placement buffered the ports before the chains existed.
proc port_buffer {bterm name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set core [$block getCoreArea]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin], min([$core xMax], [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$pin yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Stitch each chain: scan_in through a buffer to the first SI, each QN to the
# next SI, and the last QN through a buffer to scan_out, in place of the tie
# cell that the RTL left there
for {set chain 0} {$chain < 17} {incr chain} {
    set order {}
    foreach entry [lindex $chains $chain] {
        lappend order [lindex $entry 2]
    }
    if {![llength $order]} {
        error "scan_stitch: chain $chain has no flops"
    }
    set clock [expr {$chain < 16 ? "core_clk" : "csr_clk"}]

    # Move a synchronizer's first stage away from the end of the chain
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {[data_domains [lindex $order $index]] in [list {} $clock]} {
            break
        }
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain has no flop that may end it"
    }
    if {$index != $last} {
        set safe [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $safe
        puts "scan_stitch: chain $chain ends on [$safe getName] in place of a flop that samples another domain"
    }

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    set buffer [port_buffer $scan_in "scan_in_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            $output connect $net
        }
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        set loads 0
        set tie ""
        foreach iterm [$tie_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set tie [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$tie_net getBTerms]] == 0} {
            if {$tie ne ""} {
                odb::dbInst_destroy $tie
            }
            odb::dbNet_destroy $tie_net
        }
    }
    set buffer [port_buffer $scan_out "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    $scan_out connect $net
    puts "scan_stitch: chain $chain on $clock, [llength $order] flops, ends on [[lindex $order end] getName]"
}

# With the chains in place, give the scan enable its tree
source $::env(WPQ_FLOW_DIR)/scan_tree.tcl
