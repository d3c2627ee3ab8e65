# Routed database ECO by laypnr

.PHONY: eco-part eco-top

# laypnr's hold repair also pads ends that already meet the margin, which
# turned one end that missed by 0.2 ps into 284 buffers on the partition.
# -hold_missed_only keeps an ECO to the ends that miss. Setup repair may
# otherwise move cells along late paths and place a crowded die again.
# laypnr's repair weighs area against period and stops where a step of speed
# costs more area than its price (RSZ-9933), which left a path 25 ps short
# with 4,000 um2 free. An ECO has room to spend.
ECO_ROUNDS ?= 2
ECO_AREA_PER_PERIOD ?= 20
ECO_HOLD_ARGS ?= -hold_missed_only
ECO_SETUP_ARGS ?= -skip_cell_moves -skip_placing_again
ECO_SETTINGS = rounds $(ECO_ROUNDS), area per period $(ECO_AREA_PER_PERIOD), margins '$(SETUP_SLACK_MARGIN)' '$(HOLD_SLACK_MARGIN)', \
  hold '$(ECO_HOLD_ARGS)', setup '$(ECO_SETUP_ARGS)'

# This file is read before pnr.mk, so the stage's names are spelt out here
# and its macros are expanded only in the recipes
eco_results = $(BUILD)/$(1)/results/asap7/$(1)/base

# The top aligns its partitions' registers with its own, at the latency that
# the routed partition's registers have behind its clock pin
ECO_INPUTS_tce_top = $(BUILD)/tce_part/routed/tce_part_latency_slow.tcl $(BUILD)/tce_part/routed/tce_part_typical.lib

# The ECO checks clock-pin slew in a laypnr session at the typical corner,
# which the top's settings do not name, so its libraries are given here and
# the platform's list is left for the stock flow to expand
# The top's ECO repairs setup to 15 ps. The flat timing counts the port
# budgets from the mean clock of the top's and the partitions' registers,
# which stood 12 ps later than the top's own after the partitions' clock
# pins were delayed, and its worst port path then missed by 1.2 ps where the
# top alone met by 15.4 ps.
ECO_SETUP_MARGIN_tce_top ?= 15
ECO_VARS_tce_top = TYPICAL_LIB_FILES='$$$$(TC_NLDM_LIB_FILES) $(abspath $(BUILD)/tce_part/routed/tce_part_typical.lib)' \
  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN_tce_top)

# The ECO stage of a level: its hash, its run and a DEF of its result. The
# settings count as an input, so that a margin given to make reruns it.
define eco_stage
$(call eco_results,$(1))/5_route.odb: $(call eco_results,$(1))/5_3_fillcell.odb

$(BUILD)/$(1)/6_1_eco.hash: $(call eco_results,$(1))/5_route.odb $(BUILD)/$(1)/synth.sdc flow/$(1)/config.mk flow/scripts/eco.tcl \
  tools/eco_settings.tcl $(ECO_INPUTS_$(1)) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^) && echo "settings: $(ECO_SETTINGS) $(ECO_VARS_$(1))"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi

$(call eco_results,$(1))/6_1_fill.odb: $(BUILD)/$(1)/6_1_eco.hash
	@echo "layout: $(1) eco"
	ECO_REPORT=$(abspath $(BUILD)/$(1)/eco.rpt) ECO_ROUNDS=$(ECO_ROUNDS) ECO_AREA_PER_PERIOD=$(ECO_AREA_PER_PERIOD) \
	  ECO_TOOL_TCL=$(abspath tools/eco_settings.tcl) \
	  ECO_HOLD_ARGS="$(ECO_HOLD_ARGS)" ECO_SETUP_ARGS="$(ECO_SETUP_ARGS)" \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_1_eco $(ECO_VARS_$(1))
	ODB_FILE=$$@ DEF_FILE=$(BUILD)/$(1)/6_1_eco.def $$(LAYPNR) -no_init -no_splash -exit \
	  flow/scripts/export_def.tcl > $(BUILD)/$(1)/6_1_eco.def.log 2>&1

$(BUILD)/$(1)/6_1_eco.def: $(call eco_results,$(1))/6_1_fill.odb
endef

$(foreach level,tce_part tce_top,$(eval $(call eco_stage,$(level))))

eco-part: $(BUILD)/tce_part/6_1_eco.def
eco-top: $(BUILD)/tce_top/6_1_eco.def
