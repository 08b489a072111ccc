# wpq_channel timing views at the controller top

# Take the arrivals of the one timing view that is loaded. make handoff puts
# the table of arrivals ahead of this text.
set wpq_views [get_libs -quiet wpq_channel_*]
if {[llength $wpq_views] != 1} {
    error "wpq_channel_model.sdc: read exactly one wpq_channel timing view, not [llength $wpq_views]"
}
set wpq_view [get_name [lindex $wpq_views 0]]
lassign [dict get $wpq_channel_arrival $wpq_view core_clk] core_early core_late
lassign [dict get $wpq_channel_arrival $wpq_view csr_clk] csr_early csr_late

set core_period 1111
set csr_period 10000

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name csr_clk -period $csr_period [get_ports csr_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# The views' arcs count from their clock pin. With an ideal clock OpenSTA
# takes the pin's arrival for that of the block's registers and moves every
# check by the view's clock tree path, so the clocks are propagated.
set_propagated_clock [all_clocks]

# The views carry the block's own derates, so the top's must not scale them
# again. They also carry the neighbours' loads that the budgets assume, so no
# load is set on the outputs, and a load at the top adds to them.
set_timing_derate -cell_delay -early 1.0 [get_lib_cells $wpq_view/wpq_channel]
set_timing_derate -cell_delay -late 1.0 [get_lib_cells $wpq_view/wpq_channel]

# Functional mode holds the scan enable and the test mode low.
set_case_analysis 0 [get_ports *scan_en]
# Test mode low also selects the synchronized resets over their bypass.
set_case_analysis 0 [get_ports *scan_mode]

# Port budgets count from the mean arrival at the block's registers, which
# sign-off takes at a reference register: its late arrival for setup and its
# early arrival for hold, at inputs and outputs alike. The view's clock pin
# stands for the block's clock port, so the budgets here count from that
# register's arrivals in the table above.
proc wpq_inputs {clock early late budget ports} {
    set_input_delay -clock $clock -max [expr {$late + $budget}] $ports
    set_input_delay -clock $clock -min $early $ports
}
proc wpq_outputs {clock early late budget ports} {
    set_output_delay -clock $clock -max [expr {$budget - $late}] $ports
    set_output_delay -clock $clock -min [expr {-$early}] $ports
}

# Host port, abutting the transaction layer
wpq_inputs core_clk $core_early $core_late 450 [get_ports *host_* -filter "direction == input"]
wpq_outputs core_clk $core_early $core_late 450 [get_ports *host_* -filter "direction == output"]

# Media port, abutting the media sequencer
wpq_inputs core_clk $core_early $core_late 500 [get_ports *media_* -filter "direction == input"]
wpq_outputs core_clk $core_early $core_late 500 [get_ports *media_* -filter "direction == output"]

# Register port
set csr_crossing_inputs [get_ports {*csr_req *csr_write *csr_addr* *csr_wdata*}]
wpq_inputs csr_clk $csr_early $csr_late 5000 [concat [get_ports *csr_rst_n] $csr_crossing_inputs]
wpq_outputs csr_clk $csr_early $csr_late 5000 [get_ports *csr_* -filter "direction == output"]

# Core reset and scan, at half the period of their clock
set core_half [expr {ceil($core_period / 2.0)}]
set csr_half [expr {ceil($csr_period / 2.0)}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_in "*scan_in\[$chain\]"
    lappend core_scan_out "*scan_out\[$chain\]"
}
wpq_inputs core_clk $core_early $core_late $core_half [get_ports [concat *core_rst_n *scan_en *scan_mode $core_scan_in]]
wpq_outputs core_clk $core_early $core_late $core_half [get_ports $core_scan_out]
wpq_inputs csr_clk $csr_early $csr_late $csr_half [get_ports {*scan_in[16]}]
wpq_outputs csr_clk $csr_early $csr_late $csr_half [get_ports {*scan_out[16]}]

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
set_max_delay -ignore_clock_latency [expr {5000 + $core_period}] -from $csr_crossing_inputs -to [get_clocks core_clk]

# Asynchronous resets. Each is released through the reset synchronizer of its
# own domain, so the pin is bounded to one period of that clock, its budget
# included, and has no removal check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports *core_rst_n]
# The register-port reset is bounded by the register-port period.
set_max_delay -ignore_clock_latency $csr_period -from [get_ports *csr_rst_n]
# Removal is not checked from the reset pins.
set_false_path -hold -from [get_ports {*core_rst_n *csr_rst_n}]
