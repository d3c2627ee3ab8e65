# Scan shift simulation of the final netlists, by poppy without timing

SCAN_DIR := $(BUILD)/scan
SCAN_SEED ?= 1
SCAN_THREADS ?= 2
SCAN_SIM ?= poppy sim --top scan_tb --timescale 1ns/1ps -nospecify --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) --seed $(SCAN_SEED)
SCAN_PART_NETLIST ?= $(call results,tce_part)/6_final.v
SCAN_TOP_FINAL ?= $(call results,tce_top)/6_final.v
SCAN_TOP_DEF ?= $(BUILD)/tce_top/3_3_place_gp.def
# Spare flops that an ECO uses and that are listed as unscanned at the top
SCAN_TOP_UNSCANNED ?= 0

.PHONY: scan-part scan-top

# Neither target has a prerequisite of the layout, so that a scan run never
# starts a stage of the flow. Each copies its netlists first, since a rerun
# of the flow may rewrite them while it simulates.
scan-part:
	@mkdir -p $(SCAN_DIR)/tce_part
	cp $(SCAN_PART_NETLIST) $(SCAN_DIR)/tce_part/netlist.v
	python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/tce_part/netlist.v --work $(SCAN_DIR)/tce_part \
	  --seed $(SCAN_SEED) --simulator "$(SCAN_SIM)"

# Take the top's final netlist, or else write one from its placed DEF
scan-top:
	@mkdir -p $(SCAN_DIR)/tce_top
	cp $(SCAN_PART_NETLIST) $(SCAN_DIR)/tce_top/block.v
	if [ -f $(SCAN_TOP_FINAL) ]; then \
	  cp $(SCAN_TOP_FINAL) $(SCAN_DIR)/tce_top/netlist.v; \
	else \
	  echo "scan-top: no final netlist, writing one from $(SCAN_TOP_DEF)"; \
	  cp $(SCAN_TOP_DEF) $(SCAN_DIR)/tce_top/placed.def; \
	  EXTRA_LEFS=$(BUILD)/tce_part/tce_part.lef PLACED_DEF=$(SCAN_DIR)/tce_top/placed.def \
	    PLACED_NETLIST=$(SCAN_DIR)/tce_top/netlist.v openroad -no_init -no_splash -threads $(SCAN_THREADS) \
	    -exit tests/scan/netlist.tcl > $(SCAN_DIR)/tce_top/netlist.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/tce_top/netlist.log; exit 1; }; \
	fi
	python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/tce_top/netlist.v --block $(SCAN_DIR)/tce_top/block.v \
	  --work $(SCAN_DIR)/tce_top --seed $(SCAN_SEED) --unscanned $(SCAN_TOP_UNSCANNED) --simulator "$(SCAN_SIM)"
