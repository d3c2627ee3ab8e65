# Testbench runs in Verilator and poppy

VERILATOR ?= verilator
POPPY ?= poppy
BENCH_DIR := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_PERIOD_NS ?= 0.909
BENCH_SEED ?= 1

# Take the files and runs from the design description, one run a word
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')
# Put the fault package ahead of the models that import it, once
BENCH_FAULT_PKG := rtl/models/fakeregfile_fault_pkg.sv
BENCH_SOURCES := $(filter-out $(BENCH_FAULT_PKG),$(shell python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))'))
BENCH_MODELS := $(BENCH_FAULT_PKG) $(filter-out $(BENCH_FAULT_PKG),$(sort $(wildcard rtl/models/*.sv)))
BENCH_INCLUDES := $(wildcard tb/*.svh)
STDCELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: bench-verilator bench-poppy bench-model

# Extract the kit cells that the wrappers instantiate, with the latch primitive of the clock gate
$(BENCH_DIR)/kit_cells.v: $(wildcard rtl/lib/*.sv)
	@mkdir -p $(@D)
	awk '/^primitive altos_latch /,/^endprimitive/' $(STDCELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v > $@
	for cell in $$(grep -ho '[A-Za-z0-9]*_ASAP7_75t_R' rtl/lib/*.sv | sort -u); do \
	  awk "/^module $$cell /,/^endmodule/" $(STDCELL_DIR)/*.v >> $@; \
	done

$(BENCH_DIR)/bench.f: design.json $(BENCH_DIR)/kit_cells.v
	printf '%s\n' $(BENCH_DIR)/kit_cells.v $(BENCH_MODELS) $(BENCH_SOURCES) -Itb > $@

$(BENCH_DIR)/verilator/Vtce_tb: $(BENCH_DIR)/bench.f $(BENCH_MODELS) $(BENCH_SOURCES) $(BENCH_INCLUDES)
	@echo "bench: building in Verilator"
	$(VERILATOR) --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Itb \
	  --top-module tce_tb --Mdir $(@D) -f $(BENCH_DIR)/bench.f > $(BENCH_DIR)/verilator-build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/verilator-build.log; exit 1; }

# Pass a run when its last line of its own is BENCH PASS and no line says BENCH FAIL
define judge_run
  if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1); then \
    echo "bench: $(2) passed in $$seconds s"; \
  else \
    echo "bench: $(2) FAILED in $$seconds s, see $(1)"; grep -m 5 'BENCH FAIL' $(1); failed=1; \
  fi
endef

bench-verilator: $(BENCH_DIR)/verilator/Vtce_tb
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+test=//; s/+//g; s/,/_/g'); log=$(BENCH_DIR)/logs/verilator-$$name.log; \
	  start=$$(date +%s.%N); \
	  $< $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call judge_run,$$log,$$name); \
	done; \
	exit $$failed

bench-poppy: $(BENCH_DIR)/bench.f
	@mkdir -p $(BENCH_DIR)/logs
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed 's/+test=//; s/+//g; s/,/_/g'); log=$(BENCH_DIR)/logs/poppy-$$name.log; \
	  start=$$(date +%s.%N); \
	  $(POPPY) sim -f $(BENCH_DIR)/bench.f --top tce_tb --timescale 1ns/1ps --seed $(BENCH_SEED) \
	    $$(echo $$run | tr ',' ' ') +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  seconds=$$(printf '%.1f' $$(echo "$$(date +%s.%N) - $$start" | bc)); \
	  $(call judge_run,$$log,$$name); \
	done; \
	exit $$failed

# Check the bench's reference model against hand-worked cases
bench-model:
	@mkdir -p $(BENCH_DIR)/model
	$(VERILATOR) --binary -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal --top-module tce_tb_model_check \
	  --Mdir $(BENCH_DIR)/model tb/tce_tb_pkg.sv tb/tce_tb_model_check.sv > $(BENCH_DIR)/model-build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/model-build.log; exit 1; }
	$(BENCH_DIR)/model/Vtce_tb_model_check | tee $(BENCH_DIR)/model.log
	grep -q '^MODEL PASS' $(BENCH_DIR)/model.log
