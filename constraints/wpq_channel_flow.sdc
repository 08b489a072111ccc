# wpq_channel flow constraints

# Read the functional constraints. The flow reads a copy of this file from its
# results folder, so the path comes from the flow's settings.
source $::env(WPQ_FUNC_SDC)

# Free the scan enable. Repair then also sees the shift paths into SI, whose
# checks the functional mode turns off, and gives them hold buffers at the
# fast corner. Test mode stays low, so the reset pins reach the flops only
# through their synchronizers.
unset_case_analysis [get_ports scan_en]
