# wpq_channel scan shift mode

set core_period 10000
set csr_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# The scan enable is left free, so that its paths to the scan flops and to the
# clock gates' test enables are timed at the shift period.
# Test mode high hands the reset pins straight to the flops.
set_case_analysis 1 [get_ports scan_mode]
# The core reset is held inactive while the chains shift. In test mode it would
# otherwise run straight through to the handshake outputs.
set_case_analysis 1 [get_ports core_rst_n]
# The register-port reset is held inactive the same way.
set_case_analysis 1 [get_ports csr_rst_n]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# Every port at half the period of its clock. The register port and the
# register-port chain belong to csr_clk, everything else to core_clk.
set core_half [expr {ceil($core_period / 2.0)}]
set csr_half [expr {ceil($csr_period / 2.0)}]
set csr_inputs [get_ports {csr_rst_n csr_req csr_write csr_addr* csr_wdata* scan_in[16]}]
set csr_outputs [get_ports {csr_ack csr_rdata* scan_out[16]}]
set csr_names {}
foreach port [concat $csr_inputs $csr_outputs] {
    lappend csr_names [get_full_name $port]
}
set core_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat core_clk csr_clk $csr_names]} {
        lappend core_inputs $port
    }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[get_full_name $port] ni $csr_names} {
        lappend core_outputs $port
    }
}
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$csr_outside -max $csr_half $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max $csr_half $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Time the scan enable from csr_clk as well, because it also reaches the
# register-port chain, which shifts on csr_clk.
set_input_delay {*}$csr_outside -max $csr_half -add_delay [get_ports scan_en]
set_input_delay {*}$csr_outside -min 0 -add_delay [get_ports scan_en]

# Register-port crossings. Each path between the clocks ends on a two-flop
# synchronizer or carries data that the four-phase handshake holds stable, so
# it is bounded to one core period and has no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks csr_clk] -to [get_clocks core_clk]
# Hold is not checked on the crossing from the register port into the core.
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]
# The crossing back to the register port is bounded the same way.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks csr_clk]
# Hold is not checked on the crossing back to the register port.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
