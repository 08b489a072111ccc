# wpq_channel build

SIGNOFF ?= signoff
CONFIG := signoff/wpq_channel.toml
JOBS ?= 4

.PHONY: all bench mutants coverage early four-state scan-shift ci signoff

all: bench

include model/model.mk
include flow/flow.mk
include tb/bench.mk

# Testbench on the RTL
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage -j $(JOBS) --out build/signoff/coverage

# Constraints and taps on the globally placed database, with its chains
early: $(FLOW_GLOBAL_PLACE)
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_GLOBAL_PLACE) -j $(JOBS)

# No control output unknown after reset, and the check seen failing
four-state:
	scripts/four_state_check.sh
	! scripts/four_state_check.sh --drop-reset

# Everything from a clean checkout to GDS, signoff in full and the project
# checks, outside CI. Verdicts are left in build/verdicts.txt.
signoff:
	JOBS=$(JOBS) scripts/signoff_all.sh

# Shift through every scan chain of the routed netlist (or SCAN_NETLIST),
# and see the check fail on a chain cut in a copy
scan-shift:
	scripts/scan_shift_check.sh $(SCAN_NETLIST)
	! scripts/scan_shift_check.sh --cut-chain 5 $(SCAN_NETLIST)
	grep -q -E "chain +5 .* FAIL" build/scan/$(basename $(notdir $(or $(SCAN_NETLIST),6_final.v)))_icarus_cut_5/verdict.txt

# Landing checks. The bench, the mutant draw and coverage (since the RTL
# freeze) and the four-state simulation run beside the flow, which takes
# eight threads. The early sign-off run starts on the globally placed
# database, beside detailed placement, and the placement timing report and
# the floorplan check follow detailed placement. The target fails if any part
# fails.
ci:
	@mkdir -p build
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(JOBS) --out build/signoff/ci > build/ci_signoff.log 2>&1 & \
	signoff_pid=$$!; \
	$(MAKE) four-state > build/ci_four_state.log 2>&1 & \
	four_state_pid=$$!; \
	$(MAKE) $(FLOW_GLOBAL_PLACE) && $(MAKE) -j 3 --output-sync=target early $(FLOW_PLACE_REPORT) check-floorplan; \
	flow_status=$$?; \
	wait $$four_state_pid; \
	four_state_status=$$?; \
	wait $$signoff_pid; \
	signoff_status=$$?; \
	cat build/ci_four_state.log build/ci_signoff.log; \
	echo "ci: flow checks exit $$flow_status, four-state exit $$four_state_status, sign-off bench and mutants exit $$signoff_status"; \
	test $$flow_status -eq 0 && test $$four_state_status -eq 0 && test $$signoff_status -eq 0
