# Rubirizi-TCE build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
BUILD := build

.PHONY: all synth-part synth-top place-part place-top route-part route-top ci-flow check-floorplan images \
        signoff bumps FORCE

all: place-top

# Write a file of input hashes that changes only when some input's content does,
# so that a stage reruns for a real change and never for a new date alone
define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# The top that is signed off and handed over
TOP_CONFIG := tce_top
TOP_RESULTS = $(BUILD)/tce_top/results/asap7/tce_top/base
TOP_DEF := $(BUILD)/tce_top/final.def
TOP_GDS := $(BUILD)/tce_top/final.gds
TOP_TB := tb
TOP_RUN := $(BUILD)/signoff/$(TOP_CONFIG)-full
ISOLATION_NETLIST ?= $(TOP_RESULTS)/6_final.v
GL_BIST_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
GL_BIST_TB_DIR ?= $(TOP_TB)
GATESIM_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
GATESIM_TB_DIR ?= $(TOP_TB)
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_DEF ?= $(TOP_DEF)
HANDOFF_TOP_GDS ?= $(TOP_GDS)
HANDOFF_TOP_RUN ?= $(TOP_RUN)
REPORT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
REPORT_TOP_SPEF_DIR ?= $(TOP_RUN)/parasitics
REPORT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
REPORT_SIGNOFF ?= $(TOP_RUN)/report.json
SCAN_TOP_FINAL ?= $(TOP_RESULTS)/6_final.v
FLAT_IR_TOP_DEF ?= $(TOP_DEF)
FLAT_IR_TOP_POWER ?= $(TOP_RUN)/power/instances.tsv
FLAT_IR_TOP_REPORT ?= $(TOP_RUN)/report.json
FLAT_IR_TOP_TOML ?= signoff/$(TOP_CONFIG).toml

# Release 1.5's functional ECO (tools/top_eco.mk) runs at its own release
# commit alone, since its patch is now part of the sources.
include $(sort $(filter-out tools/top_eco.mk,$(wildcard tools/*.mk)))
include $(sort $(wildcard scripts/*.mk))
-include model/model.mk

synth-part: $(BUILD)/tce_part/synth.v
synth-top: $(BUILD)/tce_top/synth.v
place-part: $(BUILD)/tce_part/3_3_place_gp.def $(BUILD)/tce_part/placed_timing.rpt
place-top: $(BUILD)/tce_top/3_3_place_gp.def $(BUILD)/tce_top/placed_timing.rpt

# Route the partition, stream it and write its views from the routed database
route-part: $(BUILD)/tce_part/final.def $(BUILD)/tce_part/final.gds $(PART_ROUTED_VIEWS)

# Route and stream the top on the routed partition's views
route-top: $(BUILD)/tce_top/final.def $(BUILD)/tce_top/final.gds

# Check the placed levels against the floorplan and scan targets
check_floorplan = LEVEL=$(1) BUILD_DIR=$(BUILD) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place-part place-top
	$(call check_floorplan,tce_part)
	$(call check_floorplan,tce_top)

# Draw each placed level
images: doc/images/tce_part.png doc/images/tce_top.png

doc/images/%.png: $(BUILD)/%/3_3_place_gp.def scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEVEL=$* BUILD_DIR=$(BUILD) \
	  openroad -no_init -no_splash -exit scripts/draw_layout.tcl

# Draw the routed partition
doc/images/tce_part_routed.png: $(BUILD)/tce_part/final.def scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEVEL=tce_part BUILD_DIR=$(BUILD) \
	  openroad -no_init -no_splash -exit scripts/draw_layout.tcl

# Draw the routed top
doc/images/tce_top_routed.png: $(TOP_DEF) scripts/draw_layout.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEVEL=tce_top BUILD_DIR=$(BUILD) \
	  openroad -no_init -no_splash -exit scripts/draw_layout.tcl

# Synthesize both levels and place the partition, with its checks
ci-flow: synth-part synth-top place-part $(BUILD)/tce_part/flow_checks.ok
	$(call check_floorplan,tce_part)

# Sign-off runs of CI, each in its own folder
COMMA := ,
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_CORES ?= 8
signoff_only = signoff run signoff/$(1).toml --only $(2) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$(1)-$(3)

.PHONY: ci ci-model ci-bench ci-early

# Check the reference model against its cases
ci-model:
	python3 -m pytest -q tests

# Check the lock, the design description, the testbench, its coverage and its mutants
ci-bench:
	$(call signoff_only,tce_top,lock$(COMMA)design$(COMMA)bench$(COMMA)coverage$(COMMA)mutants,bench)
	$(call signoff_only,tce_part,lock$(COMMA)design$(COMMA)bench,bench)

# Hold each level's constraints to its limits before routing
ci-early: place-part $(PART_VIEWS)
	signoff run signoff/tce_part.toml --early $(BUILD)/tce_part/3_3_place_gp.def --out $(SIGNOFF_OUT)/tce_part-early
	signoff run signoff/tce_top.toml --early $(BUILD)/tce_top/synth.v --out $(SIGNOFF_OUT)/tce_top-early

# Everything that a landing must pass
ci: ci-model ci-bench ci-flow eqcheck-part ci-early

# Write the bump sources of the top's IR analysis from its power grid
bumps: $(BUILD)/tce_top/2_4_floorplan_pdn.def
	python3 scripts/bump_sources.py --outline $(BUILD)/flow/outline.tcl --def $< --toml signoff/tce_top.toml

# Check the clamps of the final top netlist against the power intent. Add
# --allow-buffers to ISOLATION_FLAGS to accept buffers ahead of a clamp.
.PHONY: check-isolation
ISOLATION_UPF ?= constraints/tce_top.upf
ISOLATION_LEFS ?= $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(BUILD)/tce_part/routed/tce_part.lef
ISOLATION_FLAGS ?=

check-isolation:
	python3 scripts/check_isolation.py --netlist $(ISOLATION_NETLIST) --upf $(ISOLATION_UPF) \
	  --lef $(ISOLATION_LEFS) $(ISOLATION_FLAGS)

# Rebuild both levels to GDS, sign each off and run the project's own checks
# of the layout. Every step runs to its end before the target fails. A
# release run gives SIGNOFF_ARGS="--release --record".
SIGNOFF_ARGS ?=
signoff: route-part route-top
	@status=0; \
	signoff run signoff/tce_part.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/tce_part-full || status=1; \
	$(MAKE) --no-print-directory scan-part || status=1; \
	python3 scripts/bump_sources.py --outline $(BUILD)/flow/outline.tcl --def $(BUILD)/tce_top/2_4_floorplan_pdn.def \
	  --toml signoff/tce_top.toml --check || status=1; \
	signoff run signoff/$(TOP_CONFIG).toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) --out $(TOP_RUN) || status=1; \
	$(MAKE) --no-print-directory scan-top || status=1; \
	$(MAKE) --no-print-directory reports || status=1; \
	$(MAKE) --no-print-directory check-isolation || status=1; \
	$(MAKE) --no-print-directory flat-ir || status=1; \
	$(MAKE) --no-print-directory gl-bist || status=1; \
	$(MAKE) --no-print-directory gl-power gl-reset-top gl-reset-part || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step failed"; fi; \
	exit $$status
