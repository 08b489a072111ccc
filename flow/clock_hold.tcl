# Hold repair after the clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(WPQ_FLOW_DIR)/rules.tcl
set_propagated_clock [all_clocks]

# Estimate clock wires on M5, as the tree's session does. With the platform's
# figure the leaves arrived up to 100 ps later than the register that the
# port delays count from, and hold repair met 1,088 input-port paths that do
# not fail (run 18, 4,659 hold buffers).
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Allow the kit's hold buffers, which the platform's *xp* pattern bars
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]

# Repair slew and capacitance first. The gate clones load the enable and
# test-enable nets of the gates that they copy, and the tree stage runs no
# design repair, so the test enable read 675 ps of slew against 320 at global
# route in run 15.
repair_design_helper

# Repair setup, then hold at both corners. Hold repair run in the tree's own
# session stopped at -22 ps on input registers, with thousands of buffers
# added elsewhere, while a session of its own on the same database met it.
puts "clock_hold: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the result
puts "clock_hold: after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -digits 1
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
