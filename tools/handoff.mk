# Hand-off views of both levels, by laypnr

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_THREADS ?= 4
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.tsv
HANDOFF_SCRIPT := scripts/handoff_views.tcl
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CHECK = $(HANDOFF_PYTHON) scripts/handoff_manifest.py

# Final databases, layouts and sign-off runs. These rules read them and never
# build them, so that a hand-off starts no stage of the flow and no sign-off.
HANDOFF_TOP_DB ?= $(BUILD)/tce_top/results/asap7/tce_top/base/6_final.odb
HANDOFF_PART_DB ?= $(BUILD)/tce_part/results/asap7/tce_part/base/6_final.odb
HANDOFF_TOP_DEF ?= $(BUILD)/tce_top/final.def
HANDOFF_PART_DEF ?= $(BUILD)/tce_part/final.def
HANDOFF_TOP_GDS ?= $(BUILD)/tce_top/final.gds
HANDOFF_PART_GDS ?= $(BUILD)/tce_part/final.gds
HANDOFF_TOP_RUN ?= $(BUILD)/signoff/tce_top-full
HANDOFF_PART_RUN ?= $(BUILD)/signoff/tce_part-full
HANDOFF_PART_VIEW_DIR ?= $(BUILD)/tce_part/routed
HANDOFF_TOP_SDC ?= constraints/tce_top.sdc
HANDOFF_PART_SDC ?= constraints/tce_part.sdc
HANDOFF_SDC_HELPERS ?= /opt/signoff/sdc.tcl
HANDOFF_UPF ?= constraints/tce_top.upf
HANDOFF_GDS_ALLOW_EMPTY ?= fake.*

# Corners of the views and of the extraction, and the modes of each level
HANDOFF_CORNERS := slow typical fast
HANDOFF_SPEF_CORNER_slow := SS
HANDOFF_SPEF_CORNER_typical := TT
HANDOFF_SPEF_CORNER_fast := FF
HANDOFF_SPEF_CORNERS := SS TT FF
HANDOFF_MODES_tce_top := func vddx_off shift
HANDOFF_MODES_tce_part := func shift
HANDOFF_VIEW_MODE := func

# Rails of each level's drop analysis
HANDOFF_RAILS_tce_top := VDD VDDX VSS
HANDOFF_RAILS_tce_part := VDD VSS

# Pictures and die-wide values of the flat drop analysis, one of each for
# every rail of the die. The partitions' rails are VDDX and VSS there.
HANDOFF_FLAT_IR_DIR ?= $(BUILD)/flat-ir
HANDOFF_FLAT_IR_RAILS ?= VDD VDDX VSS
HANDOFF_FLAT_IR_IMAGES ?= $(foreach rail,$(HANDOFF_FLAT_IR_RAILS),$(rail).drop.png)
HANDOFF_FLAT_IR_VALUES ?= $(foreach rail,$(HANDOFF_FLAT_IR_RAILS),$(rail).voltage.csv)

handoff_level = $(if $(filter tce_top,$(1)),TOP,PART)
handoff_db = $(HANDOFF_$(call handoff_level,$(1))_DB)
handoff_run = $(HANDOFF_$(call handoff_level,$(1))_RUN)
handoff_sdc = $(HANDOFF_$(call handoff_level,$(1))_SDC)
handoff_spef = $(handoff_run)/parasitics/$(2).spef

# Every input of a level, checked and hashed before any of its views
HANDOFF_PART_VIEWS = $(HANDOFF_PART_VIEW_DIR)/tce_part.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_PART_VIEW_DIR)/tce_part_$(corner).lib)
handoff_ir = $(foreach rail,$(HANDOFF_RAILS_$(1)),$(foreach kind,voltage current,$(call handoff_run,$(1))/ir/$(rail).$(kind).csv))
HANDOFF_INPUTS_tce_top = $(HANDOFF_TOP_DB) $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) $(HANDOFF_PART_GDS) \
  $(HANDOFF_PART_VIEWS) $(HANDOFF_TOP_SDC) $(HANDOFF_SDC_HELPERS) $(HANDOFF_TOP_RUN)/report.json \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_spef,tce_top,$(corner))) $(call handoff_ir,tce_top)
HANDOFF_INPUTS_tce_part = $(HANDOFF_PART_DB) $(HANDOFF_PART_DEF) $(HANDOFF_PART_GDS) $(HANDOFF_PART_VIEWS) \
  $(HANDOFF_PART_SDC) $(HANDOFF_SDC_HELPERS) $(HANDOFF_PART_RUN)/report.json \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(call handoff_spef,tce_part,$(corner))) $(call handoff_ir,tce_part)
HANDOFF_INPUTS_flat_ir = $(addprefix $(HANDOFF_FLAT_IR_DIR)/,$(HANDOFF_FLAT_IR_IMAGES) $(HANDOFF_FLAT_IR_VALUES))

# Files of the folder, with the source, database and sign-off run of each
HANDOFF_FILES :=
HANDOFF_ENTRIES :=

# $(1) file in the folder, $(2) level, $(3) source, $(4) database, $(5) sign-off run
define handoff_entry
HANDOFF_FILES += $(HANDOFF_DIR)/$(1)
HANDOFF_ENTRIES += --entry '$(1)' '$(2)' '$(strip $(3))' '$(strip $(4))' '$(strip $(5))'
endef

# Check that every input exists, then write their hashes, which change only
# when some input's content does
# $(1) files
define handoff_hash
	@mkdir -p $(@D)
	@missing=""; for file in $(1); do [ -f "$$file" ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "handoff: FAIL: missing input:$$missing"; exit 1; fi
	@sha256sum $(1) < /dev/null > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# Copy one input into the folder
define handoff_copy
$(HANDOFF_DIR)/$(1): $(3)
	@test -f $(2) || { echo "handoff: FAIL: missing input $(2)"; exit 1; }
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

# The top's sessions read the partition's views that the folder takes. Its
# settings name no typical Liberty, since the layout never loads that corner.
handoff_settings_tce_top = PART_VIEW_DIR=$(abspath $(HANDOFF_PART_VIEW_DIR)) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(abspath $(HANDOFF_PART_VIEW_DIR))/tce_part_typical.lib'

# Run the views script on a level's final database in a session of its own,
# with the stock flow's settings of that level and one corner loaded
# $(1) level, $(2) name of the session, $(3) corner, $(4) settings
define handoff_session
	@test -x "$(LAYPNR)" || { echo "handoff: FAIL: laypnr not found"; exit 1; }
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@echo "handoff: $(1) $(2)"
	@start=$$(date +%s); \
	$(call orfs,$(1)) run WORK_HOME=$(abspath $(HANDOFF_WORK)/$(1)) NUM_CORES=$(HANDOFF_THREADS) \
	  $(handoff_settings_$(1)) RUN_SCRIPT=$(abspath $(HANDOFF_SCRIPT)) RUN_LOG_NAME_STEM=$(2) CORNERS=$(3) \
	  HANDOFF_DB=$(abspath $(call handoff_db,$(1))) $(4) > $(HANDOFF_WORK)/logs/$(1)_$(2).log 2>&1; \
	result=$$?; \
	grep -E '^(handoff:|Error|\[ERROR)' $(HANDOFF_WORK)/logs/$(1)_$(2).log | sed 's/^/  /'; \
	if [ $$result -ne 0 ]; then echo "handoff: FAIL: $(1) $(2), see $(HANDOFF_WORK)/logs/$(1)_$(2).log"; exit 1; fi; \
	echo "handoff: $(1) $(2) took $$(( $$(date +%s) - start )) s"
endef

.PHONY: handoff

handoff: $(HANDOFF_MANIFEST)

# Build one file at a time, since each session takes all of the threads
.NOTPARALLEL: $(HANDOFF_MANIFEST)

# Hold each level's layout to the files that its sign-off run read, and hash its inputs
$(HANDOFF_WORK)/tce_top.hash: FORCE
	@echo "handoff: checking the inputs of tce_top"
	@$(HANDOFF_CHECK) check-run --run $(HANDOFF_TOP_RUN) \
	  --file $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_GDS) $(HANDOFF_PART_GDS) $(HANDOFF_PART_VIEWS) $(HANDOFF_TOP_SDC) \
	  --database $(HANDOFF_TOP_DB) --def $(HANDOFF_TOP_DEF)
	$(call handoff_hash,$(HANDOFF_INPUTS_tce_top))

$(HANDOFF_WORK)/tce_part.hash: FORCE
	@echo "handoff: checking the inputs of tce_part"
	@$(HANDOFF_CHECK) check-run --run $(HANDOFF_PART_RUN) \
	  --file $(HANDOFF_PART_DEF) $(HANDOFF_PART_GDS) $(HANDOFF_PART_SDC) \
	  --database $(HANDOFF_PART_DB) --def $(HANDOFF_PART_DEF) --view $(HANDOFF_PART_VIEWS)
	$(call handoff_hash,$(HANDOFF_INPUTS_tce_part))

$(HANDOFF_WORK)/flat_ir.hash: FORCE
	@echo "handoff: checking the flat drop analysis"
	$(call handoff_hash,$(HANDOFF_INPUTS_flat_ir))

# GDS of the top with the partitions merged, once the partition is found inside
$(HANDOFF_DIR)/gds/tce_top.gds: $(HANDOFF_WORK)/tce_top.hash scripts/handoff_manifest.py
	@mkdir -p $(@D)
	$(HANDOFF_CHECK) check-gds --merged $(HANDOFF_TOP_GDS) --part $(HANDOFF_PART_GDS) --cell tce_part \
	  --netlist $(HANDOFF_TOP_DB:.odb=.v) --allow-empty '$(HANDOFF_GDS_ALLOW_EMPTY)'
	cp $(HANDOFF_TOP_GDS) $@

$(eval $(call handoff_entry,gds/tce_top.gds,tce_top,$(HANDOFF_TOP_GDS),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_RUN)))

# GDS of the partition alone
$(eval $(call handoff_copy,gds/tce_part.gds,$(HANDOFF_PART_GDS),$(HANDOFF_WORK)/tce_part.hash))
$(eval $(call handoff_entry,gds/tce_part.gds,tce_part,$(HANDOFF_PART_GDS),$(HANDOFF_PART_DB),$(HANDOFF_PART_RUN)))

# Partition's abstract and timing views, as the top's sign-off read them
$(eval $(call handoff_copy,lef/tce_part.lef,$(HANDOFF_PART_VIEW_DIR)/tce_part.lef,$(HANDOFF_WORK)/tce_part.hash))
$(eval $(call handoff_entry,lef/tce_part.lef,tce_part,$(HANDOFF_PART_VIEW_DIR)/tce_part.lef,$(HANDOFF_PART_DB),$(HANDOFF_PART_RUN)))
$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_copy,lib/tce_part_$(corner).lib,$(HANDOFF_PART_VIEW_DIR)/tce_part_$(corner).lib,$(HANDOFF_WORK)/tce_part.hash)) \
  $(eval $(call handoff_entry,lib/tce_part_$(corner).lib,tce_part,$(HANDOFF_PART_VIEW_DIR)/tce_part_$(corner).lib,$(HANDOFF_PART_DB),$(HANDOFF_PART_RUN))))

# Top's abstract and both levels' netlists, with and without physical-only cells
$(HANDOFF_DIR)/lef/tce_top.lef $(HANDOFF_DIR)/netlist/tce_top.v $(HANDOFF_DIR)/netlist/tce_top_physical.v &: \
    $(HANDOFF_WORK)/tce_top.hash $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	$(call handoff_session,tce_top,layout,slow, \
	  LEF_FILE=$(abspath $(HANDOFF_DIR)/lef/tce_top.lef) NETLIST_FILE=$(abspath $(HANDOFF_DIR)/netlist/tce_top.v) \
	  PHYSICAL_NETLIST_FILE=$(abspath $(HANDOFF_DIR)/netlist/tce_top_physical.v))

$(HANDOFF_DIR)/netlist/tce_part.v $(HANDOFF_DIR)/netlist/tce_part_physical.v &: \
    $(HANDOFF_WORK)/tce_part.hash $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_DIR)/netlist
	$(call handoff_session,tce_part,layout,slow, \
	  NETLIST_FILE=$(abspath $(HANDOFF_DIR)/netlist/tce_part.v) \
	  PHYSICAL_NETLIST_FILE=$(abspath $(HANDOFF_DIR)/netlist/tce_part_physical.v))

$(eval $(call handoff_entry,lef/tce_top.lef,tce_top,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_RUN)))
$(foreach level,tce_top tce_part,$(foreach name,$(level) $(level)_physical, \
  $(eval $(call handoff_entry,netlist/$(name).v,$(level),$(call handoff_db,$(level)),$(call handoff_db,$(level)),$(call handoff_run,$(level))))))

# Top's timing views, one corner a session, on the sign-off's extraction of
# that corner and the partition's views of the same corner
$(HANDOFF_DIR)/lib/tce_top_%.lib: $(HANDOFF_WORK)/tce_top.hash $(HANDOFF_SCRIPT)
	$(call handoff_session,tce_top,lib_$*,$*, \
	  HANDOFF_SPEF=$(abspath $(call handoff_spef,tce_top,$(HANDOFF_SPEF_CORNER_$*))) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_TOP_SDC)) SIGNOFF_MODE=$(HANDOFF_VIEW_MODE) \
	  TIMING_MODEL_FILE=$(abspath $@) LIBRARY_NAME=tce_top_$*)

$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_entry,lib/tce_top_$(corner).lib,tce_top,$(call handoff_spef,tce_top,$(HANDOFF_SPEF_CORNER_$(corner))) \
    $(HANDOFF_PART_VIEW_DIR)/tce_part_$(corner).lib $(HANDOFF_TOP_SDC) mode $(HANDOFF_VIEW_MODE) without drivers, \
    $(HANDOFF_TOP_DB),$(HANDOFF_TOP_RUN))))

# Constraints of each mode, read on the final database with the tree built and
# written again with the mode and the reference pins of the port budgets resolved
define handoff_sdc_rule
$(HANDOFF_DIR)/sdc/$(1)_%.sdc: $(HANDOFF_WORK)/$(1).hash $(HANDOFF_SCRIPT)
	$$(call handoff_session,$(1),sdc_$$*,slow, \
	  HANDOFF_SPEF=$$(abspath $$(call handoff_spef,$(1),SS)) HANDOFF_SDC=$$(abspath $$(call handoff_sdc,$(1))) \
	  SIGNOFF_MODE=$$* RESOLVED_SDC_FILE=$$(abspath $$@))
endef

$(foreach level,tce_top tce_part, \
  $(eval $(call handoff_sdc_rule,$(level))) \
  $(foreach mode,$(HANDOFF_MODES_$(level)), \
    $(eval $(call handoff_entry,sdc/$(level)_$(mode).sdc,$(level),$(call handoff_sdc,$(level)) mode $(mode) \
      $(call handoff_spef,$(level),SS),$(call handoff_db,$(level)),$(call handoff_run,$(level))))))

# Extracted wires of both levels at each corner, from the sign-off runs
$(foreach level,tce_top tce_part,$(foreach corner,$(HANDOFF_SPEF_CORNERS), \
  $(eval $(call handoff_copy,spef/$(level)_$(corner).spef,$(call handoff_spef,$(level),$(corner)),$(HANDOFF_WORK)/$(level).hash)) \
  $(eval $(call handoff_entry,spef/$(level)_$(corner).spef,$(level),$(call handoff_spef,$(level),$(corner)), \
    $(call handoff_db,$(level)),$(call handoff_run,$(level))))))

# Power intent. It is a source file with no rule, so make stops when it is missing.
$(eval $(call handoff_copy,upf/tce_top.upf,$(HANDOFF_UPF),$(HANDOFF_UPF)))
$(eval $(call handoff_entry,upf/tce_top.upf,tce_top,$(HANDOFF_UPF),-,-))

# Drop values of each rail from the sign-off runs
$(foreach level,tce_top tce_part,$(foreach rail,$(HANDOFF_RAILS_$(level)),$(foreach kind,voltage current, \
  $(eval $(call handoff_copy,ir/$(level)_$(rail).$(kind).csv,$(call handoff_run,$(level))/ir/$(rail).$(kind).csv,$(HANDOFF_WORK)/$(level).hash)) \
  $(eval $(call handoff_entry,ir/$(level)_$(rail).$(kind).csv,$(level),$(call handoff_run,$(level))/ir/$(rail).$(kind).csv, \
    $(call handoff_db,$(level)),$(call handoff_run,$(level)))))))

# Pictures and die-wide values of the flat drop analysis
$(foreach file,$(HANDOFF_FLAT_IR_IMAGES) $(HANDOFF_FLAT_IR_VALUES), \
  $(eval $(call handoff_copy,ir/flat/$(file),$(HANDOFF_FLAT_IR_DIR)/$(file),$(HANDOFF_WORK)/flat_ir.hash)) \
  $(eval $(call handoff_entry,ir/flat/$(file),tce_top,$(HANDOFF_FLAT_IR_DIR)/$(file),-,-)))

# Spare cells of both levels: instance, cell, place, orientation, supply, and
# use (tie cell, free, or used by an ECO).
# The partition's rows stand for each of its four instances in the die.
$(HANDOFF_DIR)/reports/spares.tsv: $(HANDOFF_WORK)/tce_top.hash $(HANDOFF_WORK)/tce_part.hash scripts/spare_report.tcl
	@test -x "$(LAYPNR)" || { echo "handoff: FAIL: laypnr not found"; exit 1; }
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	@PART_DB=$(HANDOFF_PART_DB) TOP_DB=$(HANDOFF_TOP_DB) OUT_FILE=$@ \
	  $(LAYPNR) -no_init -no_splash -exit scripts/spare_report.tcl > $(HANDOFF_WORK)/logs/spare_report.log 2>&1; \
	  result=$$?; grep -E '^spare_report:' $(HANDOFF_WORK)/logs/spare_report.log | sed 's/^/  /'; \
	  if [ $$result -ne 0 ] || grep -q 'spare_report: FAIL' $(HANDOFF_WORK)/logs/spare_report.log; then \
	    rm -f $@; echo "handoff: FAIL: spare report"; exit 1; fi
$(eval $(call handoff_entry,reports/spares.tsv,tce_top+tce_part,$(HANDOFF_TOP_DB) $(HANDOFF_PART_DB),$(HANDOFF_TOP_DB),$(HANDOFF_TOP_RUN)))

# Record each file's size, hash and source, and the commit of this checkout
$(HANDOFF_MANIFEST): $(HANDOFF_FILES) scripts/handoff_manifest.py FORCE
	$(HANDOFF_CHECK) write --dir $(HANDOFF_DIR) --out $@ $(HANDOFF_ENTRIES)
