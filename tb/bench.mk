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

# Testbench on an RTL copy with a known fault, which it must refuse

BENCH_FAULTS_WORK ?= build/bench_faults
BENCH_FAULTS_THREADS ?= 4
BENCH_FAULTS_BENCH := tb/ICGx1_ASAP7_75t_R.sv tb/fakeregfile_64x64.sv tb/wpq_reference.sv tb/wpq_media_model.sv tb/wpq_channel_tb.sv
BENCH_FAULTS_LINE := info <= (q == 5) ? xlat_out_info : '0;

.PHONY: bench-faults
bench-faults:
	@rm -rf $(BENCH_FAULTS_WORK)
	@mkdir -p $(BENCH_FAULTS_WORK)
	@echo "bench-faults: copying rtl/ to $(BENCH_FAULTS_WORK), with no reset of the info register of drain command-queue slot 5"
	@cp -r rtl $(BENCH_FAULTS_WORK)/rtl
	@sed -i "s/^        info <= '0;$$/        $(BENCH_FAULTS_LINE)/" $(BENCH_FAULTS_WORK)/rtl/wpq_drain.sv
	@test "$$(grep -c -F "$(BENCH_FAULTS_LINE)" $(BENCH_FAULTS_WORK)/rtl/wpq_drain.sv)" = 1 \
	  || { echo "bench-faults: the fault did not apply to rtl/wpq_drain.sv"; exit 1; }
	@echo "bench-faults: building wpq_channel_tb on the faulty copy"
	verilator --binary --timing -j $(BENCH_FAULTS_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --top-module wpq_channel_tb --Mdir $(BENCH_FAULTS_WORK)/obj \
	  -o wpq_channel_tb $(addprefix $(BENCH_FAULTS_WORK)/,$(TB64_RTL)) $(BENCH_FAULTS_BENCH) > $(BENCH_FAULTS_WORK)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_FAULTS_WORK)/build.log; exit 1; }
	@echo "bench-faults: running +test=core_reset"
	$(BENCH_FAULTS_WORK)/obj/wpq_channel_tb +test=core_reset +period_ns=1.111 > $(BENCH_FAULTS_WORK)/core_reset.log 2>&1 || true
	@grep "core_reset: " $(BENCH_FAULTS_WORK)/core_reset.log | head -n 12 || true
	@if grep -q "^BENCH PASS" $(BENCH_FAULTS_WORK)/core_reset.log; then \
	  echo "bench-faults: the bench passed the faulty copy"; exit 1; \
	fi
	@grep -m1 "BENCH FAIL" $(BENCH_FAULTS_WORK)/core_reset.log \
	  || { echo "bench-faults: the run ended without a verdict"; tail -n 5 $(BENCH_FAULTS_WORK)/core_reset.log; exit 1; }
	@grep -q "BENCH FAIL: core_reset, cycle [0-9]*: media command port" $(BENCH_FAULTS_WORK)/core_reset.log \
	  || { echo "bench-faults: the bench failed the faulty copy for another reason"; exit 1; }
	@echo "bench-faults: the command-port comparison refused the faulty copy, as it must"
