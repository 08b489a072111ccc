# wpq_channel flow targets

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
FLOW_BUILD := build/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/asap7/wpq_channel/base
FLOW_ECO_RESULTS := $(FLOW_BUILD)/results/asap7/wpq_channel/eco
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_PLACE_REPORT := $(FLOW_BUILD)/reports/asap7/wpq_channel/base/3_place_timing.rpt
FLOW_GLOBAL_PLACE := $(FLOW_RESULTS)/3_3_place_gp.odb

# Cells that no stage may use. The platform overwrites this list from its own
# settings, so it goes on the command line. DFFHQx4 has no scan twin, and RVT
# is loaded only for the clock-gate cell and the boundary driver.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R
# Synthesis maps to LVT alone, and repair swaps the critical cells to SLVT.
FLOW_SYNTH_DONT_USE := $(FLOW_DONT_USE) *_ASAP7_75t_SL

# A stage's steps run in order, also under make -j
FLOW_MAKE = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
	NUM_CORES=8
FLOW_ECO_MAKE = $(FLOW_MAKE) FLOW_VARIANT=eco

FLOW_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The RTL list comes from design.json, whose bench settings do not count.
FLOW_SYNTH_INPUTS := $(FLOW_RTL) \
	constraints/wpq_channel_flow.sdc constraints/wpq_channel_func.sdc
FLOW_FLOORPLAN_INPUTS := flow/size_core.tcl flow/common.tcl flow/pins.tcl \
	flow/scan_swap.tcl flow/macros.tcl flow/pdn.tcl flow/rules.tcl
FLOW_PLACE_INPUTS := flow/common.tcl flow/rules.tcl flow/scan_stitch.tcl flow/scan_tree.tcl flow/supplies.tcl \
	flow/place_timing.tcl
FLOW_CTS_INPUTS := flow/rules.tcl flow/clock_prepare.tcl flow/clock_repair.tcl flow/port_clock.tcl flow/clock_hold.tcl \
	flow/trunk_guides.tcl flow/trunk_stacks.tcl \
	constraints/wpq_channel_flow.sdc constraints/wpq_channel_func.sdc
FLOW_GRT_INPUTS := flow/rules.tcl flow/route_report.tcl
FLOW_TRUNK_INPUTS := flow/route_tracks.tcl flow/trunk_guides.tcl flow/trunk_stacks.tcl flow/trunk_windows.tcl flow/trunk_route.tcl
FLOW_ROUTE_INPUTS := flow/rules.tcl flow/route_prepare.tcl flow/route_finish.tcl flow/route_tracks.tcl flow/trunk_guides.tcl \
	flow/trunk_stacks.tcl flow/trunk_hold.tcl flow/def_path.tcl
FLOW_ECO_INPUTS := flow/final_rc.tcl flow/eco_check.tcl flow/eco.tcl flow/eco_apply.tcl
FLOW_FINAL_INPUTS := flow/final_rc.tcl

.PHONY: synth floorplan place cts grt trunk route eco check-eco-faults check-eco-wire-faults check-route-faults final check-rules check-trunk-faults check-rules-faults check-vt check-vt-faults clock-report clock-report-faults handoff check-floorplan check-floorplan-faults layout-picture layout-picture-routed flow-clean FORCE

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb $(FLOW_PLACE_REPORT)
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
trunk: $(FLOW_RESULTS)/5_2_0_trunk.txt
route: $(FLOW_RESULTS)/5_route.odb
eco: $(FLOW_ECO_RESULTS)/5_route.odb
final: $(FLOW_ECO_RESULTS)/6_final.gds

# The flow settings count without their comments. The stages up to placement
# count only the settings above the clock-tree section.
FLOW_SETTINGS := $(shell sed -e '/^\s*\#/d' -e '/^\s*$$/d' flow/config.mk | sha256sum | cut -c1-64)
FLOW_PLACE_SETTINGS := $(shell sed -e '/^\# Clock tree/,$$d' -e '/^\s*\#/d' -e '/^\s*$$/d' flow/config.mk | sha256sum | cut -c1-64)

# Rewrite a stage's input digest, files, settings and cell list, only when the
# content changes, so that a touched but unchanged file reruns nothing.
define flow_digest
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "settings $(3)"; echo "dont_use $(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

$(FLOW_STAMPS)/synth.sha256: FORCE
	$(call flow_digest,$(FLOW_SYNTH_INPUTS),$(FLOW_SYNTH_DONT_USE),$(FLOW_PLACE_SETTINGS))

$(FLOW_STAMPS)/floorplan.sha256: FORCE
	$(call flow_digest,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_DONT_USE),$(FLOW_PLACE_SETTINGS))

$(FLOW_STAMPS)/place.sha256: FORCE
	$(call flow_digest,$(FLOW_PLACE_INPUTS),$(FLOW_DONT_USE),$(FLOW_PLACE_SETTINGS))

$(FLOW_STAMPS)/cts.sha256: FORCE
	$(call flow_digest,$(FLOW_CTS_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/grt.sha256: FORCE
	$(call flow_digest,$(FLOW_GRT_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS) grt_slew_margin=$(FLOW_GRT_SLEW_MARGIN))

$(FLOW_STAMPS)/trunk.sha256: FORCE
	$(call flow_digest,$(FLOW_TRUNK_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/route.sha256: FORCE
	$(call flow_digest,$(FLOW_ROUTE_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/route_check.sha256: FORCE
	$(call flow_digest,flow/route_check.tcl,$(FLOW_DONT_USE),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/eco.sha256: FORCE
	$(call flow_digest,$(FLOW_ECO_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS))

$(FLOW_STAMPS)/final.sha256: FORCE
	$(call flow_digest,$(FLOW_FINAL_INPUTS),$(FLOW_DONT_USE),$(FLOW_SETTINGS))

# Synthesis
$(FLOW_RESULTS)/1_synth.odb: $(FLOW_STAMPS)/synth.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys do-1_synth

# Floorplan, sized from the synthesized netlist
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/size_core.tcl RUN_LOG_NAME_STEM=2_0_size_core run
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-floorplan

# Global placement, with the scan chains stitched
$(FLOW_GLOBAL_PLACE): $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Resizing and detailed placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_GLOBAL_PLACE) $(FLOW_STAMPS)/place.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing of the placed design at the slow corner. It is a target of its own
# so that CI can run it beside the checks of the placed design.
$(FLOW_PLACE_REPORT): $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/place_timing.tcl RUN_LOG_NAME_STEM=3_6_place_timing run

# Clock trees, with setup repaired against the built trees, then hold
# repaired in a session of its own. 4_1_cts.odb keeps the tree before the
# hold repair.
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_PLACE_REPORT) $(FLOW_STAMPS)/cts.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-cts
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/clock_hold.tcl RUN_LOG_NAME_STEM=4_2_clock_hold run

# Global route. Its slew repair keeps 35% inside the limit, where placement
# and the tree keep the 20% of flow/config.mk. In run 26 the global-route
# estimate read 244.9 ps at the far pins of one 58-load net in slice 4
# (g_slice[4].u_slice/net10626), inside the 256 ps that 20% gives, and the
# routed net read 349.0 ps at FF in sign-off (1.43 times the estimate: 118 um
# of its 143 um on M2 and M3). 35% keeps a net at that ratio under 300 ps.
# The margin is set here, not in flow/config.mk, so that changing it reruns
# global route and what follows, not the tree.
FLOW_GRT_SLEW_MARGIN := 35
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' SLEW_MARGIN=$(FLOW_GRT_SLEW_MARGIN) do-grt

# The trunk stage's switch, from the flow settings
FLOW_TRUNK := $(shell sed -n 's/^export WPQ_TRUNK *= *//p' flow/config.mk)

# The clock trunk routed alone, with M2 to M4 closed to it except a via
# stack window at each tree pin (flow/trunk_route.tcl). Its wiring is laid as
# fixed wire ahead of the signals' detailed route.
$(FLOW_RESULTS)/5_2_0_trunk.txt: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/trunk.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/trunk_route.tcl RUN_LOG_NAME_STEM=5_2_0_trunk_route run

# Detailed route with antenna repair, with the trunk held as laid
# (flow/route_prepare.tcl, flow/route_finish.tcl), then the router's rule
# check over the whole block (flow/route_check.tcl), and filler cells. The
# routed database is kept as 5_route.odb.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(if $(filter 1,$(FLOW_TRUNK)),$(FLOW_RESULTS)/5_2_0_trunk.txt) $(FLOW_STAMPS)/route.sha256
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_2_route

$(FLOW_STAMPS)/route_check.ok: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/route_check.sha256
	rm -f $@
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=5_2_1_route_check run
	touch $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/route_check.ok
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-5_3_fillcell do-5_route do-5_route.sdc

# Setup repair on the routed database, extracted, by threshold-voltage swaps
# that keep every wire: flow/eco.tcl chooses them, and flow/eco_apply.tcl
# makes them on the routed database and checks that every wire stays. The result is the routed database of the flow variant
# eco, from which the final stage starts, so that base/5_route.odb stays as
# the router left it.
$(FLOW_ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/eco.sha256
	mkdir -p $(FLOW_ECO_RESULTS)
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco WPQ_ECO_DIR=$(CURDIR)/$(FLOW_ECO_RESULTS) run
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply WPQ_ECO_DIR=$(CURDIR)/$(FLOW_ECO_RESULTS) run

# Metal fill, extraction, final report and GDS of the repaired database. The
# SRAMs have no layout in the kit, so their cells stay empty in the GDS.
$(FLOW_ECO_RESULTS)/6_final.gds: $(FLOW_ECO_RESULTS)/5_route.odb $(FLOW_STAMPS)/final.sha256
	$(FLOW_ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-finish
	$(FLOW_ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' do-gds

# The routed repair's swap check on a copy of the routed database, which must
# accept a swap to an SLVT twin and refuse one to a larger cell
check-eco-faults: $(FLOW_RESULTS)/5_route.odb
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/eco_faults.tcl RUN_LOG_NAME_STEM=eco_faults CHECK_SOURCE_ODB=$(CURDIR)/$(FLOW_RESULTS)/5_route.odb run

# One net's own route in which tests/cases/eco_wire_fault.tcl lengthens one
# M2 or M3 run to under the minimum spacing from another net's line end on the
# same track, for the route check's fault below. The database is read, not
# written.
ECO_WIRE_FAULT := $(CURDIR)/$(FLOW_BUILD)/eco_wire_fault.txt
$(ECO_WIRE_FAULT): $(FLOW_ECO_RESULTS)/5_route.odb
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/eco_wire_fault.tcl RUN_LOG_NAME_STEM=eco_wire_fault WPQ_ECO_DIR=$(CURDIR)/$(FLOW_ECO_RESULTS) WPQ_ECO_WIRE_FAULT_OUT=$(ECO_WIRE_FAULT) run

# The wire-edit stage of release 1.0 (flow/eco_wire.tcl with the edit list of
# flow/eco_wire.txt at commit ea07e4d) is no longer part of the eco stage. Run
# by hand, it must refuse the fault above on its rule marker.
check-eco-wire-faults: $(ECO_WIRE_FAULT)
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/eco_wire.tcl RUN_LOG_NAME_STEM=eco_wire_faults WPQ_ECO_DIR=$(CURDIR)/$(FLOW_ECO_RESULTS) WPQ_ECO_WIRE=$(ECO_WIRE_FAULT) WPQ_ECO_WIRE_EXPECT_FAIL=1 run

# The router's rule check on a copy of the repaired database with the same
# wire-edit fault laid, over the box around that net, where it must stop on
# the fault's marker
ROUTE_CHECK_FAULT_ODB := $(CURDIR)/$(FLOW_BUILD)/route_check_fault.odb
ROUTE_CHECK_FAULT_BOX := $(CURDIR)/$(FLOW_BUILD)/route_check_fault.box
check-route-faults: $(ECO_WIRE_FAULT)
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/route_check_fault.tcl RUN_LOG_NAME_STEM=route_check_fault CHECK_SOURCE_ODB=$(CURDIR)/$(FLOW_ECO_RESULTS)/5_route.odb WPQ_ECO_WIRE_FAULT=$(ECO_WIRE_FAULT) ROUTE_CHECK_ODB=$(ROUTE_CHECK_FAULT_ODB) ROUTE_CHECK_FAULT_BOX=$(ROUTE_CHECK_FAULT_BOX) run
	@if $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/route_check.tcl RUN_LOG_NAME_STEM=route_check_faults ROUTE_CHECK_ODB=$(ROUTE_CHECK_FAULT_ODB) ROUTE_CHECK_BOX="$$(cat $(ROUTE_CHECK_FAULT_BOX))" run; then \
		echo "check-route-faults: the route check passed a faulty route"; exit 1; \
	else \
		echo "check-route-faults: the route check refused the faulty route, as it must"; \
	fi
	@net=$$(sed -n 's/^net \([^ ]*\) .*/\1/p' $(ECO_WIRE_FAULT)); \
	if grep "^route_check: .* between " $(FLOW_BUILD)/logs/asap7/wpq_channel/base/route_check_faults.log | sed 's/.* between //; s/ and /\n/g' | grep -F -x -q "$$net"; then \
		echo "check-route-faults: the marker names $$net, as it must"; \
	else \
		echo "check-route-faults: no marker names $$net"; exit 1; \
	fi

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan run

# The same check on a copy with a mirrored SRAM, a pin on the wrong edge and a
# cut chain, which it must refuse
FLOW_FAULTS_ODB := $(CURDIR)/$(FLOW_BUILD)/floorplan_faults.odb
check-floorplan-faults: $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_faults.tcl RUN_LOG_NAME_STEM=floorplan_faults CHECK_PLACED_ODB=$(FLOW_FAULTS_ODB) run
	@if $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_faults CHECK_PLACED_ODB=$(FLOW_FAULTS_ODB) run; then \
		echo "check-floorplan-faults: the check passed a faulty floorplan"; exit 1; \
	else \
		echo "check-floorplan-faults: the check refused the faulty floorplan, as it must"; \
	fi

# The trunk stage's stack plan on a copy with the feed buffer's input moved
# under an M5 supply strap, where it must stop and name that pin
TRUNK_SOURCE_ODB ?= $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb
check-trunk-faults: $(if $(filter file,$(origin TRUNK_SOURCE_ODB)),$(FLOW_RESULTS)/5_1_grt.odb)
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/trunk_stack_fault.tcl RUN_LOG_NAME_STEM=trunk_stack_fault CHECK_SOURCE_ODB=$(TRUNK_SOURCE_ODB) run
	@if grep -E -q "trunk_stacks: clock_htree_feed/A of [^ ]+ at .* has no room for a stack to M5: .*M5 at [0-9.]+ by the supply grid" $(FLOW_BUILD)/logs/asap7/wpq_channel/base/trunk_stack_fault.log; then \
		echo "check-trunk-faults: the stack plan stopped on the feed buffer's input, as it must"; \
	else \
		echo "check-trunk-faults: the stack plan did not name the feed buffer's input"; exit 1; \
	fi

# Manufacturability rules on the routed design
check-rules: $(FLOW_ECO_RESULTS)/6_final.gds
	$(FLOW_ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_rules.tcl RUN_LOG_NAME_STEM=check_rules run

# The same check on a copy with the clock root on M2, a 0.2 um M4 piece at a
# tree cell's pin, a trunk run on M3, a supply shape on a reserved M7 track
# and an abutted scan flop, which it must refuse on each count
RULES_SOURCE_ODB ?= $(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.odb
RULES_FAULTS_ODB := $(CURDIR)/$(FLOW_BUILD)/rules_faults.odb
check-rules-faults: check-trunk-faults
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/rules_faults.tcl RUN_LOG_NAME_STEM=rules_faults CHECK_SOURCE_ODB=$(RULES_SOURCE_ODB) CHECK_ROUTED_ODB=$(RULES_FAULTS_ODB) run
	@if $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_rules.tcl RUN_LOG_NAME_STEM=check_rules_faults CHECK_ROUTED_ODB=$(RULES_FAULTS_ODB) run; then \
		echo "check-rules-faults: the check passed a faulty layout"; exit 1; \
	else \
		echo "check-rules-faults: the check refused the faulty layout"; \
	fi
	@if grep -E -q "check_rules: core_clk has 0.224 um on M4 " $(FLOW_BUILD)/logs/asap7/wpq_channel/base/check_rules_faults.log; then \
		echo "check-rules-faults: the M4 piece beside the pin refused, as it must"; \
	else \
		echo "check-rules-faults: the M4 piece beside the pin not refused"; exit 1; \
	fi
	@for count in "trunk segments outside access" "shapes on reserved tracks" "cells missing padding"; do \
		if grep -E -q "check_rules: $$count +[1-9]" $(FLOW_BUILD)/logs/asap7/wpq_channel/base/check_rules_faults.log; then \
			echo "check-rules-faults: $$count refused, as it must"; \
		else \
			echo "check-rules-faults: $$count not refused"; exit 1; \
		fi; \
	done

# Share of SLVT cells on the routed design
check-vt: $(FLOW_ECO_RESULTS)/6_final.gds
	$(FLOW_ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt run

# The same check on a copy with every other LVT cell swapped to SLVT, which
# it must refuse
VT_FAULTS_ODB := $(CURDIR)/$(FLOW_BUILD)/vt_faults.odb
check-vt-faults: $(FLOW_ECO_RESULTS)/6_final.gds
	$(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/vt_faults.tcl RUN_LOG_NAME_STEM=vt_faults CHECK_SOURCE_ODB=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.odb CHECK_ROUTED_ODB=$(VT_FAULTS_ODB) run
	@if $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/check_vt.tcl RUN_LOG_NAME_STEM=check_vt_faults CHECK_ROUTED_ODB=$(VT_FAULTS_ODB) run; then \
		echo "check-vt-faults: the check passed a layout with too many SLVT cells"; exit 1; \
	else \
		echo "check-vt-faults: the check refused the faulty layout, as it must"; \
	fi

# Clock insertion and skew of the routed design at SS, TT and FF, each corner
# in a session of its own on the final stage's parasitics, about 2.5 minutes
# each on four threads. CLOCK_REPORT_ODB points it at another routed
# database instead, and then the flow's own is not rebuilt. The SPEF beside
# that database is read unless CLOCK_REPORT_SPEF names another.
CLOCK_REPORT_ODB ?=
CLOCK_REPORT_DB = $(or $(CLOCK_REPORT_ODB),$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.odb)
CLOCK_REPORT_SPEF ?= $(CLOCK_REPORT_DB:.odb=.spef)
CLOCK_REPORT_DIR := $(FLOW_BUILD)/clock_report
CLOCK_REPORT_RUN = $(FLOW_ECO_MAKE) NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl
clock-report: $(if $(CLOCK_REPORT_ODB),,$(FLOW_ECO_RESULTS)/6_final.gds)
	rm -rf $(CLOCK_REPORT_DIR)
	mkdir -p $(CLOCK_REPORT_DIR)
	for corner in SS TT FF; do \
		$(CLOCK_REPORT_RUN) RUN_LOG_NAME_STEM=clock_report_$$corner WPQ_CLOCK_CORNER=$$corner \
			WPQ_CLOCK_ODB=$(CLOCK_REPORT_DB) WPQ_CLOCK_SPEF=$(CLOCK_REPORT_SPEF) WPQ_CLOCK_TABLE=$(CURDIR)/$(CLOCK_REPORT_DIR)/$$corner.txt run || exit 1; \
	done
	head -n 1 $(CLOCK_REPORT_DIR)/SS.txt > $(CLOCK_REPORT_DIR)/clock_insertion.txt
	for corner in SS TT FF; do tail -n +2 $(CLOCK_REPORT_DIR)/$$corner.txt; done >> $(CLOCK_REPORT_DIR)/clock_insertion.txt
	@echo "clock-report: $(CLOCK_REPORT_DB) at SS, TT and FF, arrivals in ps"
	@cat $(CLOCK_REPORT_DIR)/clock_insertion.txt

# The same report at SS on a copy with core_clk cut from its tree, which it
# must refuse because the clock then reaches no register
CLOCK_FAULTS_ODB := $(CURDIR)/$(FLOW_BUILD)/clock_faults.odb
CLOCK_FAULTS_LOG := $(FLOW_BUILD)/logs/asap7/wpq_channel/eco/clock_report_faults.log
clock-report-faults: $(if $(CLOCK_REPORT_ODB),,$(FLOW_ECO_RESULTS)/6_final.gds)
	$(FLOW_MAKE) NUM_CORES=4 DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/tests/cases/clock_faults.tcl RUN_LOG_NAME_STEM=clock_faults CHECK_SOURCE_ODB=$(CLOCK_REPORT_DB) CHECK_ROUTED_ODB=$(CLOCK_FAULTS_ODB) run
	@if $(CLOCK_REPORT_RUN) RUN_LOG_NAME_STEM=clock_report_faults WPQ_CLOCK_CORNER=SS WPQ_CLOCK_ODB=$(CLOCK_FAULTS_ODB) \
			WPQ_CLOCK_SPEF=$(CLOCK_REPORT_SPEF) WPQ_CLOCK_TABLE=$(CURDIR)/$(FLOW_BUILD)/clock_faults.txt run; then \
		echo "clock-report-faults: the report passed a clock that reaches no register"; exit 1; \
	elif grep -q "FAIL, core_clk reaches no register clock pin" $(CLOCK_FAULTS_LOG); then \
		echo "clock-report-faults: the report refused the cut clock, as it must"; \
	else \
		echo "clock-report-faults: the report failed for another reason (log $(CLOCK_FAULTS_LOG))"; exit 1; \
	fi

# Hand-off views for the controller top: GDS, netlist, SPEF, constraints by
# mode and for the timing views, abstract LEF, a timing view at SS, TT and
# FF and a manifest. handoff-views writes them from any results folder
# (HANDOFF_SOURCE) and never starts the layout.
HANDOFF_DIR := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work
HANDOFF_SOURCE ?= $(FLOW_ECO_RESULTS)
HANDOFF_RUN ?= unnamed
HANDOFF_COMMIT ?= $(shell git rev-parse --short HEAD)
HANDOFF_CORNERS := ss:slow tt:typical ff:fast
HANDOFF_MODES := constraints/wpq_channel_func.sdc constraints/wpq_channel_shift.sdc
# The platform has typical libraries, but the flow names no typical corner.
HANDOFF_TYPICAL_LIBS = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
HANDOFF_SESSION = $(FLOW_ECO_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	TYPICAL_LIB_FILES='$(HANDOFF_TYPICAL_LIBS)' \
	WPQ_HANDOFF_SOURCE=$(abspath $(HANDOFF_SOURCE)) WPQ_HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) \
	WPQ_HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK) WPQ_HANDOFF_RUN='$(HANDOFF_RUN)' \
	WPQ_HANDOFF_COMMIT=$(HANDOFF_COMMIT) WPQ_MODEL_INPUT_SDC=$(CURDIR)/$(HANDOFF_WORK)/wpq_channel_model_input.sdc

.PHONY: handoff-views check-handoff-lef check-handoff-lef-faults check-handoff-lib check-handoff-lib-faults \
	check-handoff-timing check-handoff-timing-faults handoff-top-trial handoff-top-trial-faults

handoff: $(FLOW_ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff-views HANDOFF_SOURCE=$(FLOW_ECO_RESULTS)

handoff-views:
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
		test -s $(HANDOFF_SOURCE)/$$file || { echo "handoff: $(HANDOFF_SOURCE)/$$file is missing"; exit 1; }; \
	done
	@if [ "$(HANDOFF_COMMIT)" != "$$(git rev-parse --short HEAD)" ] && ! git diff --quiet $(HANDOFF_COMMIT) -- rtl $(HANDOFF_MODES); then \
		echo "handoff: the RTL or the constraints by mode differ from $(HANDOFF_COMMIT), which made the layout"; exit 1; \
	fi
	rm -rf $(HANDOFF_DIR) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	grep -v '^set_driving_cell' constraints/wpq_channel_func.sdc > $(HANDOFF_WORK)/wpq_channel_model_input.sdc
	for pair in $(HANDOFF_CORNERS); do \
		$(HANDOFF_SESSION) CORNERS=$${pair#*:} WPQ_HANDOFF_VIEW=wpq_channel_$${pair%%:*} \
			RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=handoff_$${pair%%:*} run || exit 1; \
	done
	$(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/flow/handoff_lef.tcl RUN_LOG_NAME_STEM=handoff_lef run
	cp $(HANDOFF_SOURCE)/6_final.gds $(HANDOFF_DIR)/wpq_channel.gds
	cp $(HANDOFF_SOURCE)/6_final.v $(HANDOFF_DIR)/wpq_channel.v
	cp $(HANDOFF_SOURCE)/6_final.spef $(HANDOFF_DIR)/wpq_channel.spef
	cp $(HANDOFF_MODES) $(HANDOFF_DIR)/
	python3 flow/handoff_package.py --dir $(HANDOFF_DIR) --work $(HANDOFF_WORK) \
		--model-sdc constraints/wpq_channel_model.sdc --run '$(HANDOFF_RUN)' --commit $(HANDOFF_COMMIT)

# The abstract LEF against the routed database: outline, pins, supply straps
# and the reserved M7 tracks left open
check-handoff-lef:
	$(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_lef.tcl RUN_LOG_NAME_STEM=check_handoff_lef \
		CHECK_ROUTED_ODB=$(abspath $(HANDOFF_SOURCE))/6_final.odb CHECK_HANDOFF_LEF=$(CURDIR)/$(HANDOFF_DIR)/wpq_channel.lef run

# The same check on copies with a pin moved, an obstruction over a reserved
# M7 track and a supply strap left out, each of which it must refuse
check-handoff-lef-faults:
	mkdir -p $(HANDOFF_WORK)/lef_faults
	python3 tests/cases/handoff_lef_faults.py $(HANDOFF_DIR)/wpq_channel.lef $(HANDOFF_WORK)/lef_faults
	@for fault in $(HANDOFF_WORK)/lef_faults/*.lef; do \
		if $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/scripts/check_handoff_lef.tcl RUN_LOG_NAME_STEM=check_handoff_lef_faults \
			CHECK_ROUTED_ODB=$(abspath $(HANDOFF_SOURCE))/6_final.odb CHECK_HANDOFF_LEF=$(CURDIR)/$$fault run; then \
			echo "check-handoff-lef-faults: the check passed $$fault"; exit 1; \
		fi; \
		echo "check-handoff-lef-faults: the check refused $$fault, as it must"; \
	done

# The timing views' pins against the routed netlist's ports
HANDOFF_LIBS = $(foreach view,ss tt ff,$(HANDOFF_DIR)/wpq_channel_$(view).lib)
check-handoff-lib:
	python3 scripts/check_handoff_lib.py --netlist $(HANDOFF_DIR)/wpq_channel.v $(HANDOFF_LIBS)

# The same check on a copy of the SS view with a pin misnamed, which it must refuse
check-handoff-lib-faults:
	mkdir -p $(HANDOFF_WORK)/lib_faults
	sed 's/pin("host_req_valid")/pin("host_req_vaild")/' $(HANDOFF_DIR)/wpq_channel_ss.lib > $(HANDOFF_WORK)/lib_faults/wpq_channel_ss.lib
	! cmp -s $(HANDOFF_DIR)/wpq_channel_ss.lib $(HANDOFF_WORK)/lib_faults/wpq_channel_ss.lib
	@if python3 scripts/check_handoff_lib.py --netlist $(HANDOFF_DIR)/wpq_channel.v $(HANDOFF_WORK)/lib_faults/wpq_channel_ss.lib; then \
		echo "check-handoff-lib-faults: the check passed a misnamed pin"; exit 1; \
	fi
	@echo "check-handoff-lib-faults: the check refused the misnamed pin, as it must"

# The timing views' port arcs against the block's own timing at each corner,
# each side in a session of its own with one corner loaded
HANDOFF_TIMING := $(HANDOFF_WORK)/timing
HANDOFF_FIGURES = $(HANDOFF_SESSION) RUN_SCRIPT=$(CURDIR)/scripts/handoff_timing.tcl \
	WPQ_TIMING_WORK=$(CURDIR)/$(HANDOFF_TIMING) WPQ_VIEW_SDC=$(CURDIR)/$(HANDOFF_DIR)/wpq_channel_model.sdc
check-handoff-timing:
	rm -rf $(HANDOFF_TIMING)
	mkdir -p $(HANDOFF_TIMING)
	for pair in $(HANDOFF_CORNERS); do \
		view=$${pair%%:*}; \
		$(HANDOFF_FIGURES) CORNERS=$${pair#*:} WPQ_TIMING_SIDE=block RUN_LOG_NAME_STEM=handoff_timing_block_$$view \
			WPQ_TIMING_FIGURES=$(CURDIR)/$(HANDOFF_TIMING)/block_$$view.tsv run || exit 1; \
		$(HANDOFF_FIGURES) WPQ_TIMING_SIDE=view RUN_LOG_NAME_STEM=handoff_timing_view_$$view \
			WPQ_TIMING_VIEW=$(CURDIR)/$(HANDOFF_DIR)/wpq_channel_$$view.lib \
			WPQ_TIMING_FIGURES=$(CURDIR)/$(HANDOFF_TIMING)/view_$$view.tsv run || exit 1; \
	done
	python3 scripts/compare_handoff_timing.py --table $(HANDOFF_TIMING)/comparison.rst \
		$(foreach view,ss tt ff,$(view):$(HANDOFF_TIMING)/block_$(view).tsv:$(HANDOFF_TIMING)/view_$(view).tsv)

# The same comparison of the SS block with the FF view, as a view written
# with several corners loaded would show it, which it must refuse
check-handoff-timing-faults:
	@for view in ss ff; do test -s $(HANDOFF_TIMING)/block_$$view.tsv && test -s $(HANDOFF_TIMING)/view_$$view.tsv \
		|| { echo "check-handoff-timing-faults: run make check-handoff-timing first"; exit 1; }; done
	@if python3 scripts/compare_handoff_timing.py ss:$(HANDOFF_TIMING)/block_ss.tsv:$(HANDOFF_TIMING)/view_ff.tsv; then \
		echo "check-handoff-timing-faults: the comparison passed the FF view against the SS block"; exit 1; \
	fi
	@echo "check-handoff-timing-faults: the comparison refused the FF view against the SS block, as it must"

# Four channels read from the abstract and each timing view, placed at the
# pitch and on the grid of the integration notes, linked and timed with the
# views' constraints
HANDOFF_TRIAL = $(FLOW_MAKE) RUN_SCRIPT=$(CURDIR)/tests/cases/top_read/top_read.tcl \
	WPQ_HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR) WPQ_TRIAL_WORK=$(CURDIR)/$(HANDOFF_WORK)
handoff-top-trial:
	mkdir -p $(HANDOFF_WORK)
	for view in ss tt ff; do \
		$(HANDOFF_TRIAL) WPQ_TRIAL_VIEW=wpq_channel_$$view WPQ_TRIAL_NETLIST=$(CURDIR)/tests/cases/top_read/wpq_top_trial.v \
			RUN_LOG_NAME_STEM=top_read_$$view run || exit 1; \
	done

# The same trial with a misspelt pin in the netlist, which it must refuse
handoff-top-trial-faults:
	mkdir -p $(HANDOFF_WORK)
	sed 's/\.host_req_valid(ch2_host_req_valid)/.host_req_vaild(ch2_host_req_valid)/' \
		tests/cases/top_read/wpq_top_trial.v > $(HANDOFF_WORK)/wpq_top_trial_misspelt.v
	! cmp -s tests/cases/top_read/wpq_top_trial.v $(HANDOFF_WORK)/wpq_top_trial_misspelt.v
	@if $(HANDOFF_TRIAL) WPQ_TRIAL_VIEW=wpq_channel_ss WPQ_TRIAL_NETLIST=$(CURDIR)/$(HANDOFF_WORK)/wpq_top_trial_misspelt.v \
		RUN_LOG_NAME_STEM=top_read_faults run; then \
		echo "handoff-top-trial-faults: the trial passed a misspelt pin"; exit 1; \
	fi
	@echo "handoff-top-trial-faults: the trial refused the misspelt pin, as it must"

# Pictures of the placed and the routed design for the README, made by
# flow/layout_picture.tcl and shrunk to 800 pixels
layout-picture: $(FLOW_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture WPQ_PICTURE_DB=$(CURDIR)/$(FLOW_RESULTS)/3_place.odb WPQ_PICTURE_METAL=0 WPQ_PICTURE=$(CURDIR)/$(FLOW_BUILD)/placed_full.png run
	convert $(FLOW_BUILD)/placed_full.png -colorspace Gray -resize 800x -colors 16 -strip runs/wpq_channel_placed.png

layout-picture-routed: $(FLOW_ECO_RESULTS)/6_final.gds
	QT_QPA_PLATFORM=offscreen $(FLOW_MAKE) DONT_USE_CELLS='$(FLOW_DONT_USE)' RUN_SCRIPT=$(CURDIR)/flow/layout_picture.tcl RUN_LOG_NAME_STEM=layout_picture_routed WPQ_PICTURE_DB=$(CURDIR)/$(FLOW_ECO_RESULTS)/6_final.odb WPQ_PICTURE_METAL=1 WPQ_PICTURE=$(CURDIR)/$(FLOW_BUILD)/routed_full.png run
	convert $(FLOW_BUILD)/routed_full.png -resize 800x -colors 64 -strip runs/wpq_channel_routed.png

flow-clean:
	rm -rf $(FLOW_BUILD)
