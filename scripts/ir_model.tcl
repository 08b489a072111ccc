# Supply drop model (an experiment, not a sign-off check)
#
# Drop on VDD of a placed database (linked by ir_model.sh into the results
# folder as ir_input.odb, with its SDC) with its
# own grid, or with the grid of IR_PDN built again in its place. The power is a
# model, not the workload's: 6.5 mW for each SRAM, as sign-off's power read in
# run 21, and the rest of 87.1 mW spread over the standard cells by area. The
# supply sources are the analyzer's default. Its figures serve to compare
# grids with each other; sign-off's drop in run 21 was about 0.55 times this
# model's at the SRAMs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design ir_input.odb ir_input.sdc
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
    [$tech findLayer $layer] setResistance $ohms
}
if {[info exists ::env(IR_PDN)] && $::env(IR_PDN) ne ""} {
    pdngen -ripup
    pdngen -reset
    source $::env(IR_PDN)
    pdngen
    puts "ir_exp: grid rebuilt from $::env(IR_PDN)"
    write_db $::env(IR_OUT).odb
}
set area 0.0
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock] || [$m getType] ne "CORE"} { continue }
    set area [expr {$area + [$m getWidth] * [$m getHeight]}]
}
set cell_power 0.0285
if {[info exists ::env(IR_POWER)] && $::env(IR_POWER) ne ""} {
    # A Tcl file that sets ::ir_power to a list of instance names and watts,
    # such as the per-instance power of a sign-off run of the same database
    source $::env(IR_POWER)
    set set_count 0
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $::ir_power $name]} {
            psm::set_inst_power $inst [sta::cmd_scene] [dict get $::ir_power $name]
            incr set_count
        }
    }
    puts "ir_exp: power of $set_count instances from $::env(IR_POWER)"
} else {
foreach inst [$block getInsts] {
    set m [$inst getMaster]
    if {[$m isBlock]} {
        psm::set_inst_power $inst [sta::cmd_scene] 0.0065
    } elseif {[$m getType] eq "CORE"} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$cell_power * [$m getWidth] * [$m getHeight] / $area}]
    }
}
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set out $::env(IR_OUT)
analyze_power_grid -net VDD -voltage_file $out.voltage.csv
