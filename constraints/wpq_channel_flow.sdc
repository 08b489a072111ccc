# wpq_channel flow constraints

# Read the functional constraints. The flow reads a copy of this file from its
# results folder, so the path comes from the flow's settings.
source $::env(WPQ_FUNC_SDC)

# Free the scan enable. Repair then also sees the shift paths into SI, whose
# checks the functional mode turns off, and gives them hold buffers at the
# fast corner. Test mode stays low, so the reset pins reach the flops only
# through their synchronizers.
unset_case_analysis [get_ports scan_en]

# Give the scan enable a csr_clk delay as well, as the shift constraints do, so
# that hold repair also covers the register-port chain.
set_input_delay {*}$csr_outside -max $csr_half -add_delay [get_ports scan_en]
set_input_delay {*}$csr_outside -min 0 -add_delay [get_ports scan_en]

# Drop setup checks from the scan enable. It is held low in functional mode,
# and in shift mode its paths have the 10 ns shift period, which the shift
# constraints time at sign-off. Timed at the core period here, its 12,000
# endpoints would take repair away from the functional paths. Hold is kept.
set_false_path -setup -from [get_ports scan_en]
