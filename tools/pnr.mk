# Layout by laypnr on the stock flow

LAYPNR ?= $(shell command -v laypnr)
ORFS_PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Run one target of the stock flow for a level
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) WORK_HOME=$(abspath $(BUILD)/$(1)) \
  OPENROAD_EXE=$(LAYPNR)

results = $(BUILD)/$(1)/results/asap7/$(1)/base

FLOW_COMMON = flow/scripts/parasitics.tcl

# Derive the outline of both levels. OUTLINE_WEST=band gives the west
# column's logic and pins to the band, with no column.
OUTLINE_WEST ?= band

$(BUILD)/flow/outline.west: FORCE
	@mkdir -p $(@D)
	@echo $(OUTLINE_WEST) | cmp -s - $@ || echo $(OUTLINE_WEST) > $@

$(BUILD)/flow/outline.hash: flow/scripts/outline.py $(BUILD)/tce_part/synth.v $(BUILD)/tce_top/synth.v \
  $(BUILD)/flow/outline.west FORCE
	$(hash_inputs)

$(BUILD)/flow/outline.tcl: $(BUILD)/flow/outline.hash
	python3 flow/scripts/outline.py --part $(BUILD)/tce_part/synth.v --top $(BUILD)/tce_top/synth.v \
	  --west $(OUTLINE_WEST) \
	  --lef $(ORFS_PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(ORFS_PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	        $(ORFS_PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	        $(ORFS_PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	  --macros fakeregfile_128x64 fakeregfile_64x64 \
	  --out $@ --report $(BUILD)/flow/outline.rpt

# One stage of a level: its hash, its run and a DEF of its result. The
# constraints count as an input of every stage, since the database holds none.
# $(1) level, $(2) stage, $(3) stage before it, $(4) scripts of the stage,
# $(5) the stock flow's targets of the stage, if not do-$(2) alone
define flow_stage
$(BUILD)/$(1)/$(2).hash: $(call results,$(1))/$(3).odb $(BUILD)/$(1)/synth.sdc flow/$(1)/config.mk $(FLOW_COMMON) $(4) FORCE
	$$(hash_inputs)

$(call results,$(1))/$(2).odb: $(BUILD)/$(1)/$(2).hash
	@echo "layout: $(1) $(2)"
	@rm -f $$@
	$$(call orfs,$(1)) $(if $(5),$(5),do-$(2))
	@test -s $$@ || { echo "layout: $(1) $(2) wrote no database"; exit 1; }
	ODB_FILE=$$@ DEF_FILE=$(BUILD)/$(1)/$(2).def $(LAYPNR) -no_init -no_splash -exit \
	  flow/scripts/export_def.tcl > $(BUILD)/$(1)/$(2).def.log 2>&1

$(BUILD)/$(1)/$(2).def: $(call results,$(1))/$(2).odb
endef

# Views of the placed partition for the top, one corner a session
PART_VIEW_INPUTS = $(call results,tce_part)/3_3_place_gp.odb flow/scripts/abstract.tcl $(BUILD)/tce_part/synth.sdc

$(BUILD)/tce_part/tce_part.lef $(BUILD)/tce_part/tce_part_slow.lib &: $(PART_VIEW_INPUTS)
	$(call orfs,tce_part) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow VIEW_DIR=$(abspath $(BUILD)/tce_part)

$(BUILD)/tce_part/tce_part_%.lib: $(PART_VIEW_INPUTS)
	$(call orfs,tce_part) run RUN_SCRIPT=$(abspath flow/scripts/abstract.tcl) RUN_LOG_NAME_STEM=abstract_$* \
	  CORNERS=$* VIEW_DIR=$(abspath $(BUILD)/tce_part)

# The top reads the views of the routed partition
PART_ROUTED_DIR = $(BUILD)/tce_part/routed
PART_ROUTED_VIEWS = $(PART_ROUTED_DIR)/tce_part.lef $(foreach corner,slow typical fast,$(PART_ROUTED_DIR)/tce_part_$(corner).lib)
PART_VIEWS = $(PART_ROUTED_VIEWS)

# Read the netlist into a database
define flow_synth
$(BUILD)/$(1)/1_synth.hash: $(BUILD)/$(1)/synth.v $(BUILD)/$(1)/synth.sdc flow/$(1)/config.mk $(FLOW_COMMON) $(2) FORCE
	$$(hash_inputs)

$(call results,$(1))/1_synth.odb: $(BUILD)/$(1)/1_synth.hash
	@echo "layout: $(1) 1_synth"
	@mkdir -p $$(@D)
	cp $(BUILD)/$(1)/synth.v $$(@D)/1_2_yosys.v
	cp $(BUILD)/$(1)/synth.sdc $$(@D)/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth

$(call results,$(1))/2_floorplan.odb: $(call results,$(1))/2_4_floorplan_pdn.odb
	$$(call orfs,$(1)) do-2_floorplan do-2_floorplan.sdc

$(BUILD)/$(1)/placed_timing.rpt: $(call results,$(1))/3_3_place_gp.odb flow/scripts/report_placed.tcl
	$$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/scripts/report_placed.tcl) \
	  RUN_LOG_NAME_STEM=3_3_report REPORT_FILE=$(abspath $$@)
endef

PDN_HOOKS_tce_top = flow/scripts/pdn_split.tcl
PLACE_HOOKS_tce_top = flow/scripts/port_buffers.tcl flow/scripts/strip_columns.tcl
RESIZE_HOOKS_tce_top = flow/scripts/release_tree.tcl

FLOOR_COMMON = flow/scripts/outline.tcl flow/scripts/edge_pins.tcl flow/scripts/scan_swap.tcl $(BUILD)/flow/outline.tcl

$(eval $(call flow_synth,tce_part,))
$(eval $(call flow_synth,tce_top,$(PART_VIEWS)))
$(foreach level,tce_part tce_top, \
  $(eval $(call flow_stage,$(level),2_1_floorplan,1_synth,$(FLOOR_COMMON) flow/scripts/pins_$(subst tce_,,$(level)).tcl)) \
  $(eval $(call flow_stage,$(level),2_2_floorplan_macro,2_1_floorplan,flow/scripts/macros_$(subst tce_,,$(level)).tcl)) \
  $(eval $(call flow_stage,$(level),2_3_floorplan_tapcell,2_2_floorplan_macro,flow/scripts/tapcell.tcl)) \
  $(eval $(call flow_stage,$(level),2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/scripts/pdn_$(subst tce_,,$(level)).tcl $(PDN_HOOKS_$(level)))) \
  $(eval $(call flow_stage,$(level),3_1_place_gp_skip_io,2_floorplan,flow/scripts/scan_stitch.tcl)) \
  $(eval $(call flow_stage,$(level),3_2_place_iop,3_1_place_gp_skip_io,)) \
  $(eval $(call flow_stage,$(level),3_3_place_gp,3_2_place_iop,$(PLACE_HOOKS_$(level)))))

# Check the placed level's constraints in each mode, and its supplies, at the
# slow corner alone. The run record ends the run with 0 only if every check
# passes, and --no-guess stops it at a pattern that matches nothing.
MODES_tce_part = func shift
MODES_tce_top = func vddx_off shift

# The partition's views are written in the functional mode, in which scan_mode
# holds its scan outputs at 0, so these pins have no arcs (STA-9716). Its
# part_id pins are tied at the top by design (STA-3793).
ALLOW_tce_top = --allow STA-9716,STA-3793

define flow_checks
$(BUILD)/$(1)/flow_checks.ok: $(call results,$(1))/3_3_place_gp.odb tools/flow_checks.tcl $(BUILD)/$(1)/synth.sdc
	@rm -f $$@
	set -e; for mode in $(MODES_$(1)); do \
	  echo "flow checks: $(1) $$$$mode"; \
	  SIGNOFF_MODE=$$$$mode $$(call orfs,$(1)) run CORNERS=slow RUN_SCRIPT=$(abspath tools/flow_checks.tcl) \
	    RUN_LOG_NAME_STEM=flow_checks_$$$$mode \
	    OR_ARGS="--run-record $(abspath $(BUILD)/$(1)/flow_checks_$$$$mode.json) --no-guess $(ALLOW_$(1))"; \
	done
	touch $$@
endef

$(foreach level,tce_part tce_top,$(eval $(call flow_checks,$(level))))

# Spare cells in both levels, a stage of their own after global placement.
# Design repair then runs the stock step on the spare stage's database, and
# the stage's database is checked to exist, since the stock flow's run target
# ends with the status of its log's tee.
SPARE_STAGE = run RUN_SCRIPT=$(abspath flow/scripts/spares.tcl) RUN_LOG_NAME_STEM=3_3_place_spares
RESIZE_STAGE = run RUN_SCRIPT=$(abspath flow/scripts/resize_spares.tcl) RUN_LOG_NAME_STEM=3_4_place_resized
$(foreach level,tce_part tce_top, \
  $(eval $(call flow_stage,$(level),3_3_place_spares,3_3_place_gp,flow/scripts/spares.tcl,$(SPARE_STAGE))))

# Partition from global placement to GDS. Each stage of the stock flow that
# copies its database to the name that the next one reads runs that copy too.
PART_TREE = flow/scripts/clock_tree.tcl flow/scripts/post_cts.tcl
PART_ROUTE = flow/scripts/pin_access.tcl
PART_FINAL = flow/scripts/report_final.tcl

$(eval $(call flow_stage,tce_part,3_4_place_resized,3_3_place_spares,flow/scripts/resize_spares.tcl,$(RESIZE_STAGE)))
$(eval $(call flow_stage,tce_part,3_5_place_dp,3_4_place_resized,,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call flow_stage,tce_part,4_1_cts,3_5_place_dp,$(PART_TREE),do-4_1_cts do-4_cts))
$(eval $(call flow_stage,tce_part,5_1_grt,4_1_cts,$(PART_ROUTE)))
$(eval $(call flow_stage,tce_part,5_2_route,5_1_grt,))
$(eval $(call flow_stage,tce_part,5_3_fillcell,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,tce_part,6_final,6_1_fill,$(PART_FINAL),do-6_final.sdc do-6_report))

# Stream the routed partition with the macros' empty views, from the DEF that
# the final stage wrote before extraction
$(BUILD)/tce_part/6_gds.hash: $(call results,tce_part)/6_final.odb flow/tce_part/config.mk FORCE
	$(hash_inputs)

$(call results,tce_part)/6_final.gds: $(BUILD)/tce_part/6_gds.hash
	@echo "layout: tce_part gds"
	$(call orfs,tce_part) do-gds

$(BUILD)/tce_part/final.gds: $(call results,tce_part)/6_final.gds
	cp $< $@

$(BUILD)/tce_part/final.def: $(call results,tce_part)/6_final.odb
	cp $(call results,tce_part)/6_final.def $@

# Views of the routed partition, one corner a session, on its extracted wires
PART_ROUTED_INPUTS = $(call results,tce_part)/6_final.odb flow/scripts/abstract_routed.tcl $(BUILD)/tce_part/synth.sdc

$(PART_ROUTED_DIR)/tce_part.lef $(PART_ROUTED_DIR)/tce_part_slow.lib $(PART_ROUTED_DIR)/tce_part_latency_slow.tcl &: $(PART_ROUTED_INPUTS)
	@mkdir -p $(PART_ROUTED_DIR)
	$(call orfs,tce_part) run RUN_SCRIPT=$(abspath flow/scripts/abstract_routed.tcl) RUN_LOG_NAME_STEM=abstract_routed_slow \
	  CORNERS=slow VIEW_DIR=$(abspath $(PART_ROUTED_DIR))

$(PART_ROUTED_DIR)/tce_part_%.lib: $(PART_ROUTED_INPUTS)
	@mkdir -p $(PART_ROUTED_DIR)
	$(call orfs,tce_part) run RUN_SCRIPT=$(abspath flow/scripts/abstract_routed.tcl) RUN_LOG_NAME_STEM=abstract_routed_$* \
	  CORNERS=$* VIEW_DIR=$(abspath $(PART_ROUTED_DIR))


# Top from global placement to GDS, with the same stages as the partition
TOP_TREE = flow/scripts/clock_tree_top.tcl flow/scripts/post_cts_top.tcl
TOP_FINAL = flow/scripts/report_final.tcl

$(eval $(call flow_stage,tce_top,3_4_place_resized,3_3_place_spares,flow/scripts/resize_spares.tcl $(RESIZE_HOOKS_tce_top),$(RESIZE_STAGE)))
$(eval $(call flow_stage,tce_top,3_5_place_dp,3_4_place_resized,,do-3_5_place_dp do-3_place do-3_place.sdc))
$(eval $(call flow_stage,tce_top,4_1_cts,3_5_place_dp,$(TOP_TREE),do-4_1_cts do-4_cts))
$(eval $(call flow_stage,tce_top,5_1_grt,4_1_cts,))
$(eval $(call flow_stage,tce_top,5_2_route,5_1_grt,))
$(eval $(call flow_stage,tce_top,5_3_fillcell,5_2_route,,do-5_3_fillcell do-5_route do-5_route.sdc))
$(eval $(call flow_stage,tce_top,6_final,6_1_fill,$(TOP_FINAL),do-6_final.sdc do-6_report))

# Stream the routed top with the routed partition's GDS
$(BUILD)/tce_top/6_gds.hash: $(call results,tce_top)/6_final.odb flow/tce_top/config.mk $(BUILD)/tce_part/final.gds FORCE
	$(hash_inputs)

$(call results,tce_top)/6_final.gds: $(BUILD)/tce_top/6_gds.hash
	@echo "layout: tce_top gds"
	$(call orfs,tce_top) do-gds

$(BUILD)/tce_top/final.gds: $(call results,tce_top)/6_final.gds
	cp $< $@

$(BUILD)/tce_top/final.def: $(call results,tce_top)/6_final.odb
	cp $(call results,tce_top)/6_final.def $@
