# wpq_channel functional mode

set core_period 1111
set csr_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {host_* media_*} -filter "direction == output"]
set_load 10 [get_ports {csr_* scan_*} -filter "direction == output"]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so it takes twice the derate of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports scan_en]
# Test mode low also selects the synchronized resets over their bypass.
set_case_analysis 0 [get_ports scan_mode]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set csr_outside [at_mean_arrival csr_clk]

# Host port, abutting the transaction layer
set host_inputs [get_ports host_* -filter "direction == input"]
set host_outputs [get_ports host_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 450 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_output_delay {*}$core_outside -max 450 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# Media port, abutting the media sequencer
set media_inputs [get_ports media_* -filter "direction == input"]
set media_outputs [get_ports media_* -filter "direction == output"]
set_input_delay {*}$core_outside -max 500 $media_inputs
set_input_delay {*}$core_outside -min 0 $media_inputs
set_output_delay {*}$core_outside -max 500 $media_outputs
set_output_delay {*}$core_outside -min 0 $media_outputs

# Register port
set csr_inputs [get_ports {csr_rst_n csr_req csr_write csr_addr* csr_wdata*}]
set csr_outputs [get_ports csr_* -filter "direction == output"]
set_input_delay {*}$csr_outside -max 5000 $csr_inputs
set_input_delay {*}$csr_outside -min 0 $csr_inputs
set_output_delay {*}$csr_outside -max 5000 $csr_outputs
set_output_delay {*}$csr_outside -min 0 $csr_outputs

# Core reset and scan, at half the period of their clock
set core_half [expr {ceil($core_period / 2.0)}]
set csr_half [expr {ceil($csr_period / 2.0)}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat core_rst_n scan_en scan_mode $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay {*}$core_outside -max $core_half $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set_output_delay {*}$core_outside -max $core_half $core_test_outputs
set_output_delay {*}$core_outside -min 0 $core_test_outputs
set_input_delay {*}$csr_outside -max $csr_half [get_ports {scan_in[16]}]
set_input_delay {*}$csr_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$csr_outside -max $csr_half [get_ports {scan_out[16]}]
set_output_delay {*}$csr_outside -min 0 [get_ports {scan_out[16]}]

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

# The register port's request, address and data pins are sampled by the core
# only after the request has passed its synchronizer, and are held stable
# until the acknowledge. Their path from the pin is bounded to one core period
# after the port's own budget and has no hold check.
set csr_crossing_inputs [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_max_delay -ignore_clock_latency [expr {5000 + $core_period}] -from $csr_crossing_inputs -to [get_clocks core_clk]

# Asynchronous resets. Each is released through the reset synchronizer of its
# own domain, so the pin is bounded to one period of that clock, its budget
# included, and has no removal check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
# The register-port reset is bounded by the register-port period.
set_max_delay -ignore_clock_latency $csr_period -from [get_ports csr_rst_n]
# Removal is not checked from the reset pins.
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]
