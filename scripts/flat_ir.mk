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

# Calibration against each level's own sign-off
FLAT_IR_CALIBRATE_DIR ?= $(BUILD)/flat-ir-calibrate
FLAT_IR_BLOCK_RAIL ?= tce_part=VDDX

.PHONY: flat-ir flat-ir-calibrate

# Empty a run folder of the files that a run writes: folder, rails
define flat_ir_clean
mkdir -p $(1) && cd $(1) && rm -f flat.def cells.tsv layout.json session.log flat_ir.json \
  $(foreach rail,$(2),$(rail).voltage.csv $(rail).errors.txt $(rail).drop.png)
endef

# Solve the rails of a layout written to a run folder and judge them: folder,
# rails, options of the report
define flat_ir_solve
LEF_FILES="$(FLAT_IR_LEFS)" FLAT_DEF=$(1)/flat.def CELLS_FILE=$(1)/cells.tsv \
  OUT_DIR=$(1) RAILS="$(2)" SUPPLY_V=$(FLAT_IR_SUPPLY_V) THREADS=$(FLAT_IR_THREADS) \
  timeout $(FLAT_IR_TIMEOUT) openroad -no_init -no_splash -threads $(FLAT_IR_THREADS) -exit scripts/flat_ir.tcl 2>&1 \
  | tee $(1)/session.log | grep --line-buffered -E '^(flat_ir:|\[ERROR|Error)'; \
result=$${PIPESTATUS[0]}; \
if [ $$result -ne 0 ]; then echo "flat_ir: FAIL the session stopped with exit $$result"; exit 1; fi; \
python3 scripts/flat_ir.py report --summary $(1)/layout.json --cells $(1)/cells.tsv \
  --log $(1)/session.log --out-dir $(1) --json $(1)/flat_ir.json --supply $(FLAT_IR_SUPPLY_V) $(3)
endef

# Like the reports, this target has no prerequisite of the layout, so that it
# never starts a stage of the flow
flat-ir:
	@command -v openroad > /dev/null || { echo "flat_ir: FAIL openroad not found"; exit 1; }
	@$(call flat_ir_clean,$(FLAT_IR_DIR),$(FLAT_IR_RAILS))
	@start=$$(date +%s); \
	python3 scripts/flat_ir.py merge --top-def $(FLAT_IR_TOP_DEF) --part-def $(FLAT_IR_PART_DEF) \
	  --lef $(FLAT_IR_LEFS) --top-power $(FLAT_IR_TOP_POWER) --part-power $(FLAT_IR_PART_POWER) \
	  --toml $(FLAT_IR_TOP_TOML) --part-toml $(FLAT_IR_PART_TOML) \
	  --top-report $(FLAT_IR_TOP_REPORT) --part-report $(FLAT_IR_PART_REPORT) \
	  $(if $(FLAT_IR_REMOVE),--remove-straps $(FLAT_IR_REMOVE)) \
	  --out-def $(FLAT_IR_DIR)/flat.def --out-cells $(FLAT_IR_DIR)/cells.tsv \
	  --out-summary $(FLAT_IR_DIR)/layout.json || exit 1; \
	$(call flat_ir_solve,$(FLAT_IR_DIR),$(FLAT_IR_RAILS),--limit-pct $(FLAT_IR_LIMIT_PCT) --scale $(FLAT_IR_SCALE) \
	  --scaled-limit-pct $(FLAT_IR_SCALED_LIMIT_PCT)); \
	result=$$?; \
	echo "flat_ir: run time $$(( $$(date +%s) - start )) s"; \
	exit $$result

# Solve the partition alone, fed over its pins, and the top with each
# partition as one instance that draws its macro_mw, as their sign-offs do,
# and set the drops beside the sign-offs' own. No verdict is given on the
# drops, only on the inputs and the solution.
flat-ir-calibrate:
	@command -v openroad > /dev/null || { echo "flat_ir: FAIL openroad not found"; exit 1; }
	@for file in $(FLAT_IR_LEFS) $(FLAT_IR_PART_DEF) $(FLAT_IR_PART_POWER) $(FLAT_IR_PART_REPORT) $(FLAT_IR_PART_TOML) \
	  $(FLAT_IR_TOP_DEF) $(FLAT_IR_TOP_POWER) $(FLAT_IR_TOP_REPORT) $(FLAT_IR_TOP_TOML); do \
	  [ -r $$file ] || { echo "flat_ir: FAIL cannot read $$file"; exit 1; }; \
	done
	@$(call flat_ir_clean,$(FLAT_IR_CALIBRATE_DIR)/partition,VDD VSS)
	@$(call flat_ir_clean,$(FLAT_IR_CALIBRATE_DIR)/top,$(FLAT_IR_RAILS))
	@start=$$(date +%s); status=0; \
	echo "flat_ir: partition alone"; \
	python3 scripts/flat_ir.py level --def $(FLAT_IR_PART_DEF) --lef $(FLAT_IR_LEFS) --power $(FLAT_IR_PART_POWER) \
	  --toml $(FLAT_IR_PART_TOML) --report $(FLAT_IR_PART_REPORT) --rails VDD VSS \
	  --out-def $(FLAT_IR_CALIBRATE_DIR)/partition/flat.def --out-cells $(FLAT_IR_CALIBRATE_DIR)/partition/cells.tsv \
	  --out-summary $(FLAT_IR_CALIBRATE_DIR)/partition/layout.json \
	&& ( $(call flat_ir_solve,$(FLAT_IR_CALIBRATE_DIR)/partition,VDD VSS,--reference $(FLAT_IR_PART_REPORT)) ) \
	|| status=1; \
	echo "flat_ir: top with the partitions as instances"; \
	python3 scripts/flat_ir.py level --def $(FLAT_IR_TOP_DEF) --lef $(FLAT_IR_LEFS) --power $(FLAT_IR_TOP_POWER) \
	  --toml $(FLAT_IR_TOP_TOML) --report $(FLAT_IR_TOP_REPORT) --rails $(FLAT_IR_RAILS) \
	  --block-rail $(FLAT_IR_BLOCK_RAIL) \
	  --out-def $(FLAT_IR_CALIBRATE_DIR)/top/flat.def --out-cells $(FLAT_IR_CALIBRATE_DIR)/top/cells.tsv \
	  --out-summary $(FLAT_IR_CALIBRATE_DIR)/top/layout.json \
	&& ( $(call flat_ir_solve,$(FLAT_IR_CALIBRATE_DIR)/top,$(FLAT_IR_RAILS),--reference $(FLAT_IR_TOP_REPORT)) ) \
	|| status=1; \
	echo "flat_ir: run time $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "flat_ir: FAIL a calibration case failed"; fi; \
	exit $$status
