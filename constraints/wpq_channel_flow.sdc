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
# that its paths into the register-port chain are timed too.
set_input_delay {*}$csr_outside -max $csr_half -add_delay [get_ports scan_en]
set_input_delay {*}$csr_outside -min 0 -add_delay [get_ports scan_en]

# Bound the scan enable's paths to its shift-mode budget, which the shift
# constraints time at sign-off: the 10 ns shift period after the 5 ns input
# budget, less 100 ps for uncertainty and skew. The bound counts the csr_clk
# input delay above, so it is that delay plus the budget; the core_clk start,
# whose input delay is shorter, passes whenever that one does. The tree that
# scan_tree.tcl builds is held from repair, so the bound reports its delay and
# takes no repair away from the functional paths. Hold is kept.
set_max_delay -ignore_clock_latency [expr {$csr_half + 4900}] -from [get_ports scan_en]
