# Protocol models

MODEL_WORK ?= build/model
MODEL_FAULTS := \
	wpq_messages:HOLD_RESERVED_LINE \
	wpq_messages:WRITES_IN_ORDER \
	wpq_messages:CLEAN_WAITS_AHEAD \
	wpq_pipeline:READ_PIN \
	wpq_pipeline:ROW_READ_EDGES \
	wpq_pipeline:READS_AHEAD_OF_DRAIN \
	wpq_pipeline:HOLD_RESERVED_LINE

.PHONY: model
model:
	@status=0; \
	for name in wpq_messages wpq_pipeline; do \
	  model/check_model.sh model/$$name.m $(MODEL_WORK) pass || status=1; \
	done; \
	for fault in $(MODEL_FAULTS); do \
	  model/check_model.sh model/$${fault%%:*}.m $(MODEL_WORK) fail $${fault##*:} || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "model: FAIL"; exit 1; fi; \
	echo "model: PASS"
