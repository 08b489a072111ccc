# Scan flop swap

source $::env(WPQ_FLOW_DIR)/common.tcl
set block [ord::get_db_block]

# Find the scan enable net
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# Replace each flop that has a scan twin. The new flop keeps the name and the
# clock, data and output nets, and SE joins scan_en. SI stays open until the
# chains are stitched after global placement.
set swapped [dict create]
set kept [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin $master]
    if {$twin eq ""} {
        if {[string match DFF* [$master getName]]} {
            dict incr kept [$master getName]
        }
        continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_en
    dict incr swapped [$twin getName]
}

# Report the swap
dict for {master count} $swapped {
    puts "scan_swap: $count flops now $master"
}
dict for {master count} $kept {
    puts "scan_swap: $count flops of $master have no scan twin and stay"
}
