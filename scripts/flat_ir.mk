# Flat static IR drop of the die

FLAT_IR_DIR ?= $(BUILD)/flat-ir
FLAT_IR_TOP_DEF ?= $(BUILD)/tce_top/final.def
FLAT_IR_PART_DEF ?= $(BUILD)/tce_part/final.def
FLAT_IR_LEFS ?= $(REPORT_LEFS)
FLAT_IR_TOP_POWER ?= $(BUILD)/signoff/tce_top-full/power/instances.tsv
FLAT_IR_PART_POWER ?= $(BUILD)/signoff/tce_part-full/power/instances.tsv
FLAT_IR_TOP_REPORT ?= $(BUILD)/signoff/tce_top-full/report.json
FLAT_IR_PART_REPORT ?= $(BUILD)/signoff/tce_part-full/report.json
FLAT_IR_TOP_TOML ?= signoff/tce_top.toml
FLAT_IR_PART_TOML ?= signoff/tce_part.toml
FLAT_IR_RAILS ?= VDD VDDX VSS
FLAT_IR_SUPPLY_V ?= 0.7
FLAT_IR_LIMIT_PCT ?= 2.4
FLAT_IR_SCALE ?= 1.25
FLAT_IR_SCALED_LIMIT_PCT ?= 3.0
FLAT_IR_THREADS ?= 4
FLAT_IR_TIMEOUT ?= 3600

# RAIL:LAYER:INSTANCE deletes that rail's straps of that layer over that
# partition, with the feed points on them, to show the check failing (for
# example FLAT_IR_REMOVE=VDDX:M9:u_part1 FLAT_IR_DIR=build/flat-ir/cut)
FLAT_IR_REMOVE ?=

.PHONY: flat-ir

# Like the reports, this target has no prerequisite of the layout, so that it
# never starts a stage of the flow
flat-ir:
	@command -v openroad > /dev/null || { echo "flat_ir: FAIL openroad not found"; exit 1; }
	@mkdir -p $(FLAT_IR_DIR) && cd $(FLAT_IR_DIR) && rm -f flat.def cells.tsv layout.json session.log flat_ir.json \
	  $(foreach rail,$(FLAT_IR_RAILS),$(rail).voltage.csv $(rail).errors.txt $(rail).drop.png)
	@start=$$(date +%s); \
	python3 scripts/flat_ir.py merge --top-def $(FLAT_IR_TOP_DEF) --part-def $(FLAT_IR_PART_DEF) \
	  --lef $(FLAT_IR_LEFS) --top-power $(FLAT_IR_TOP_POWER) --part-power $(FLAT_IR_PART_POWER) \
	  --toml $(FLAT_IR_TOP_TOML) --part-toml $(FLAT_IR_PART_TOML) \
	  --top-report $(FLAT_IR_TOP_REPORT) --part-report $(FLAT_IR_PART_REPORT) \
	  $(if $(FLAT_IR_REMOVE),--remove-straps $(FLAT_IR_REMOVE)) \
	  --out-def $(FLAT_IR_DIR)/flat.def --out-cells $(FLAT_IR_DIR)/cells.tsv \
	  --out-summary $(FLAT_IR_DIR)/layout.json || exit 1; \
	LEF_FILES="$(FLAT_IR_LEFS)" FLAT_DEF=$(FLAT_IR_DIR)/flat.def CELLS_FILE=$(FLAT_IR_DIR)/cells.tsv \
	  OUT_DIR=$(FLAT_IR_DIR) RAILS="$(FLAT_IR_RAILS)" SUPPLY_V=$(FLAT_IR_SUPPLY_V) THREADS=$(FLAT_IR_THREADS) \
	  timeout $(FLAT_IR_TIMEOUT) openroad -no_init -no_splash -threads $(FLAT_IR_THREADS) -exit scripts/flat_ir.tcl 2>&1 \
	  | tee $(FLAT_IR_DIR)/session.log | grep --line-buffered -E '^(flat_ir:|\[ERROR|Error)'; \
	result=$${PIPESTATUS[0]}; \
	if [ $$result -ne 0 ]; then echo "flat_ir: FAIL the session stopped with exit $$result"; exit 1; fi; \
	python3 scripts/flat_ir.py report --summary $(FLAT_IR_DIR)/layout.json --cells $(FLAT_IR_DIR)/cells.tsv \
	  --log $(FLAT_IR_DIR)/session.log --out-dir $(FLAT_IR_DIR) --json $(FLAT_IR_DIR)/flat_ir.json \
	  --supply $(FLAT_IR_SUPPLY_V) --limit-pct $(FLAT_IR_LIMIT_PCT) --scale $(FLAT_IR_SCALE) \
	  --scaled-limit-pct $(FLAT_IR_SCALED_LIMIT_PCT); \
	result=$$?; \
	echo "flat_ir: run time $$(( $$(date +%s) - start )) s"; \
	exit $$result
