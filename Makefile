# wpq_channel build

SIGNOFF ?= signoff
CONFIG := signoff/wpq_channel.toml
JOBS ?= 4

.PHONY: all bench mutants coverage early four-state ci signoff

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

# Constraints and taps on the placed database
early: $(FLOW_RESULTS)/3_place.odb
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(JOBS)

# No control output unknown after reset, and the check seen failing
four-state:
	scripts/four_state_check.sh
	! scripts/four_state_check.sh --drop-reset

# Landing checks
ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/ci
	$(MAKE) place
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) four-state
