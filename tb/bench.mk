# Sustained workload at 64 entries

TB64_WORK ?= build/tb64
TB64_THREADS ?= 4
TB64_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB64_BENCH := tb/ICGx1_ASAP7_75t_R.sv tb/fakeregfile_64x64.sv tb/wpq_reference.sv tb/wpq_media_model.sv tb/wpq_channel_tb.sv tb/wpq_channel_64_tb.sv

.PHONY: workload64
workload64:
	@mkdir -p $(TB64_WORK)
	@echo "workload64: building wpq_channel_64_tb in $(TB64_WORK)"
	verilator --binary --timing -j $(TB64_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module wpq_channel_64_tb --Mdir $(TB64_WORK)/obj \
	  -o wpq_channel_64_tb $(TB64_RTL) $(TB64_BENCH) > $(TB64_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(TB64_WORK)/build.log; exit 1; }
	@echo "workload64: running +test=workload"
	$(TB64_WORK)/obj/wpq_channel_64_tb +test=workload +period_ns=1.111 > $(TB64_WORK)/workload.log 2>&1 || true
	@grep "^FIGURE" $(TB64_WORK)/workload.log || true
	@for name in requests_per_cycle read_hit_latency_cycles; do \
	  grep -q "^FIGURE $$name " $(TB64_WORK)/workload.log || { echo "workload64: no FIGURE $$name"; exit 1; }; \
	done
	@grep -q "^BENCH PASS" $(TB64_WORK)/workload.log && ! grep -q "BENCH FAIL" $(TB64_WORK)/workload.log \
	  || { grep -m1 "BENCH FAIL" $(TB64_WORK)/workload.log; echo "workload64: FAIL"; exit 1; }
	@echo "workload64: PASS"
