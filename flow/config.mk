# wpq_channel flow settings

export PLATFORM = asap7
export DESIGN_NAME = wpq_channel
export DESIGN_NICKNAME = wpq_channel

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export WPQ_FLOW_DIR = $(PROJECT_DIR)/flow

# Sources, in the order that design.json gives them
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang

# Constraints. The flow reads the functional constraints with the scan enable free.
export SDC_FILE = $(PROJECT_DIR)/constraints/wpq_channel_flow.sdc
export WPQ_FUNC_SDC = $(PROJECT_DIR)/constraints/wpq_channel_func.sdc
# The flow unsets SDC_FILE before the clock-tree hooks, which read it again.
export WPQ_FLOW_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111

# SRAM macro. The kit ships no layout for it, and its Liberty is a typical view only.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile_64x64

# Threshold voltages. LVT gives the flops and the clock tree, and repair may
# swap to SLVT. RVT is loaded for the clock-gate cell that the RTL names and
# for the boundary driver of the constraints, and is otherwise not used.
export ASAP7_USE_VT = LVT SLVT RVT

# Synthesis
export CORNER = WC
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0

# Timing corners for repair, with the SRAM's typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Repair setup 25 ps past zero. Sign-off's extraction read the tag match
# 32 ps worse than the flow's global-route estimate in run 16.
export SETUP_SLACK_MARGIN = 25

# Repair slew 20% inside the Liberty limit. Sign-off found 62 pins over
# 320 ps after routing in run 16, on nets that global route had passed.
export SLEW_MARGIN = 20
export HOLD_SLACK_MARGIN = 15

# Floorplan. The outline is frozen with the RTL: a core of 395.064 x 98.820 um,
# which 46% utilization gave for the frozen RTL (runs 18 to 20). size_core.tcl
# writes it for the floorplan stage and reports the utilization that the
# synthesized netlist reaches in it. Unset, size_core.tcl sizes the core for
# 46% at four to one.
export WPQ_FROZEN_CORE = 395.064 98.820
-include $(WORK_HOME)/floorplan_size.mk
export FOOTPRINT_TCL = $(WPQ_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(WPQ_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(WPQ_FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(WPQ_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(WPQ_FLOW_DIR)/rules.tcl

# Placement
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(WPQ_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(WPQ_FLOW_DIR)/rules.tcl
export PRE_DETAIL_PLACE_TCL = $(WPQ_FLOW_DIR)/rules.tcl
export POST_DETAIL_PLACE_TCL = $(WPQ_FLOW_DIR)/supplies.tcl

# Clock tree. Timing is repaired in the post-tree hook, once the port delays
# have been read again against the built tree.
# The clock trunk's own stage: 1 moves the tree cells for their via stacks
# after the tree, routes the trunk alone and holds it through the signal
# route. At 0 the trunk is routed with the signals.
export WPQ_TRUNK = 0
export PRE_CTS_TCL = $(WPQ_FLOW_DIR)/clock_prepare.tcl
export POST_CTS_TCL = $(WPQ_FLOW_DIR)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The stock metrics report takes minutes at two corners. The hooks print the
# slack and skew instead.
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(WPQ_FLOW_DIR)/rules.tcl
export POST_GLOBAL_ROUTE_TCL = $(WPQ_FLOW_DIR)/route_report.tcl
export PRE_DETAIL_ROUTE_TCL = $(WPQ_FLOW_DIR)/route_prepare.tcl
export POST_DETAIL_ROUTE_TCL = $(WPQ_FLOW_DIR)/route_finish.tcl
# Repair timing again at global route. Run 15 met setup after the tree with
# placement parasitics and read -157 ps at global route on the tag match.
export SKIP_INCREMENTAL_REPAIR = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(WPQ_FLOW_DIR)/final_rc.tcl
