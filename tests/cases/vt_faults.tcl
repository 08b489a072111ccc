# Vt fault for the Vt share check

read_db $::env(CHECK_SOURCE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every other LVT cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
        continue
    }
    incr index
    set master [$db findMaster $twin]
    if {$index % 2 == 0 || $master eq "NULL"} {
        continue
    }
    $inst swapMaster $master
    incr swapped
}
puts "vt_faults: swapped $swapped cells to SLVT"
write_db $::env(CHECK_ROUTED_ODB)
