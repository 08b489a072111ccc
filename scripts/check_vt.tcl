# Threshold-voltage share check

set database [expr {[info exists ::env(CHECK_ROUTED_ODB)] ? $::env(CHECK_ROUTED_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
puts "check_vt: reading $database"
read_db $database
set block [ord::get_db_block]

# Count the standard cells by flavor, leaving out taps, fill and decap
set counts [dict create L 0 SL 0 R 0]
set total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(L|SL|R|SRAM)$} [$master getName] -> flavor]} {
        puts "check_vt: FAIL, [$inst getName] has the unknown master [$master getName]"
        exit 1
    }
    dict incr counts $flavor
    incr total
}
if {$total == 0} {
    puts "check_vt: FAIL, no standard cells found"
    exit 1
}
dict for {flavor count} $counts {
    puts [format "check_vt: %-4s %6d cells, %5.2f%%" $flavor $count [expr {100.0 * $count / $total}]]
}

# Hold the SLVT share to the specification's 35%
set share [expr {100.0 * [dict get $counts SL] / $total}]
if {$share > 35.0} {
    puts [format "check_vt: FAIL, SLVT share %.2f%% of %d cells is above 35%%" $share $total]
    exit 1
}
puts [format "check_vt: PASS, SLVT share %.2f%% of %d cells" $share $total]
