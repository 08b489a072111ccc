# Pin placement by slice column

source $::env(WPQ_FLOW_DIR)/common.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$tech getDbUnitsPerMicron]

# Spread pins evenly over a span of an edge, centred, on the layer's tracks.
# Pins on the north and south edges run on M5, those on the west edge on M4.
proc place_group {names side low high} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set micron [$tech getDbUnitsPerMicron]
    set die [$block getDieArea]
    set layer [expr {$side eq "west" ? "M4" : "M5"}]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$side eq "west"} {
        set origin [lindex [$grid getGridY] 0]
        set track [expr {[lindex [$grid getGridY] 1] - $origin}]
    } else {
        set origin [lindex [$grid getGridX] 0]
        set track [expr {[lindex [$grid getGridX] 1] - $origin}]
    }
    set count [llength $names]
    set pitch [expr {max(2, int(($high - $low) / $count / $track)) * $track}]
    set first [expr {($low + $high) / 2 - ($count - 1) * $pitch / 2}]
    set first [expr {$origin + round(double($first - $origin) / $track) * $track}]
    set index 0
    foreach name $names {
        set along [expr {double($first + $index * $pitch) / $micron}]
        switch $side {
            north { set location [list $along [expr {double([$die yMax]) / $micron}]] }
            south { set location [list $along [expr {double([$die yMin]) / $micron}]] }
            west { set location [list [expr {double([$die xMin]) / $micron}] $along] }
        }
        set size [expr {$side eq "west" ? {0.5 0.024} : {0.024 0.5}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
    puts "pins: [format %4d $count] on $side from [format %.3f [expr {double($first) / $micron}]] um at a pitch of [format %.3f [expr {double($pitch) / $micron}]] um"
}

# Sort the ports into lanes, the centre of each edge and the west edge
set lanes_north [dict create]
set lanes_south [dict create]
set center_north {}
set center_south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    switch -glob $name {
        host_req_data* - host_rsp_data* { dict lappend lanes_north [expr {$bit / 64}] [list [expr {$bit % 64}] $name] }
        host_req_be* { dict lappend lanes_north [expr {$bit / 8}] [list [expr {8 * ($bit % 8) + 7.5}] $name] }
        media_wr_data* - media_rd_data* { dict lappend lanes_south [expr {$bit / 64}] [list [expr {$bit % 64}] $name] }
        media_wr_be* { dict lappend lanes_south [expr {$bit / 8}] [list [expr {8 * ($bit % 8) + 7.5}] $name] }
        host_* { lappend center_north $name }
        media_* { lappend center_south $name }
    }
}

# Place each lane over its slice column, bit 0 to the west
set core [$block getCoreArea]
set columns [sram_columns]
set half [expr {[$core dx] / 18 - $micron / 2}]
for {set lane 0} {$lane < 8} {incr lane} {
    set center [lindex $columns [lane_column $lane]]
    set north {}
    foreach pin [lsort -real -index 0 [dict get $lanes_north $lane]] {
        lappend north [lindex $pin 1]
    }
    set south {}
    foreach pin [lsort -real -index 0 [dict get $lanes_south $lane]] {
        lappend south [lindex $pin 1]
    }
    place_group $north north [expr {$center - $half}] [expr {$center + $half}]
    place_group $south south [expr {$center - $half}] [expr {$center + $half}]
}

# Place request, response and command control at the centre of their edges
set center [lindex $columns 4]
place_group [lsort -dictionary $center_north] north [expr {$center - $half}] [expr {$center + $half}]
place_group [lsort -dictionary $center_south] south [expr {$center - $half}] [expr {$center + $half}]

# Place the clock at mid-height of the west edge, scan below it, the register port above
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
place_group core_clk west $middle $middle
set scan_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend scan_pins scan_en scan_mode core_rst_n
place_group $scan_pins west [$core yMin] [expr {$middle - $micron}]
set csr_pins [list csr_rst_n csr_clk csr_req csr_write]
for {set bit 0} {$bit < 8} {incr bit} {
    lappend csr_pins "csr_addr\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend csr_pins "csr_wdata\[$bit\]" "csr_rdata\[$bit\]"
}
lappend csr_pins csr_ack "scan_in\[16\]" "scan_out\[16\]"
place_group $csr_pins west [expr {$middle + $micron}] [$core yMax]

# The clock ports sit on M6, the trunk's own layer, at the nearest M6 track
# to the place their group gave them, so that the trunk joins each port with
# no wire below M5 (specification, "Manufacturability rules").
set m6 [$tech findLayer M6]
lassign [[$block findTrackGrid $m6] getGridPatternY 0] m6_origin m6_count m6_pitch
foreach name {core_clk csr_clk} {
    set bterm [$block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    set track [expr {$m6_origin + round(double($center - $m6_origin) / $m6_pitch) * $m6_pitch}]
    place_pin -pin_name $name -layer M6 -location [list [expr {double([[$block getDieArea] xMin]) / $micron}] [expr {double($track) / $micron}]] \
        -pin_size [list 0.5 [expr {double([$m6 getWidth]) / $micron}]] -force_to_die_boundary
    puts "pins: $name on M6 at y = [format %.3f [expr {double($track) / $micron}]] um"
}

# Stop on any port left without a place
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins: [$bterm getName] has no place on the outline"
    }
}
