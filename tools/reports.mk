# Layout reports of the final databases, by laypnr

REPORTS_DIR := $(BUILD)/reports
REPORTS_THREADS ?= 4
REPORTS_TIMEOUT ?= 1800
REPORTS_LAYPNR = timeout $(REPORTS_TIMEOUT) $(LAYPNR) -no_init -no_splash -threads $(REPORTS_THREADS) -exit

# Final netlists, parasitics by corner and databases of both levels
REPORT_TOP_NETLIST ?= $(call results,tce_top)/6_final.v
REPORT_PART_NETLIST ?= $(call results,tce_part)/6_final.v
REPORT_TOP_SPEF_DIR ?= $(BUILD)/signoff/tce_top-full/parasitics
REPORT_PART_SPEF_DIR ?= $(BUILD)/signoff/tce_part-full/parasitics
REPORT_TOP_SPEF_SS ?= $(REPORT_TOP_SPEF_DIR)/SS.spef
REPORT_TOP_SPEF_FF ?= $(REPORT_TOP_SPEF_DIR)/FF.spef
REPORT_TOP_SPEF_TT ?= $(REPORT_TOP_SPEF_DIR)/TT.spef
REPORT_PART_SPEF_SS ?= $(REPORT_PART_SPEF_DIR)/SS.spef
REPORT_PART_SPEF_FF ?= $(REPORT_PART_SPEF_DIR)/FF.spef
REPORT_PART_SPEF_TT ?= $(REPORT_PART_SPEF_DIR)/TT.spef
REPORT_TOP_DB ?= $(call results,tce_top)/6_final.odb
REPORT_PART_DB ?= $(call results,tce_part)/6_final.odb
REPORT_SDC ?= constraints/tce_top.sdc
REPORT_SIGNOFF ?= $(BUILD)/signoff/tce_top-full/report.json
REPORT_MODES ?= func vddx_off shift

# The platform's Liberty lists of a corner (WC, BC and TC), in every flavor
# that a netlist may use
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
REPORT_FLAVORS ?= LVT RVT SLVT
asap7_liberty = $(foreach flavor,$(REPORT_FLAVORS),$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavor)_$(1)_nldm_211120.lib.gz INVBUF_$(flavor)_$(1)_nldm_220122.lib.gz \
  OA_$(flavor)_$(1)_nldm_211120.lib.gz SEQ_$(flavor)_$(1)_nldm_220123.lib \
  SIMPLE_$(flavor)_$(1)_nldm_211120.lib.gz))
REPORT_LIBS_SS ?= $(call asap7_liberty,SS)
REPORT_LIBS_FF ?= $(call asap7_liberty,FF)
REPORT_LIBS_TT ?= $(call asap7_liberty,TT)
REPORT_MACRO_LIBS ?= $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib $(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib

# LEF for a level given as DEF, the partition's view last
REPORT_LEFS ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef $(ASAP7_DIR)/lef/fakeregfile_64x64.lef \
  $(BUILD)/tce_part/routed/tce_part.lef

# Corners of each report
FLAT_CORNERS ?= SS FF
CLOCK_CORNERS ?= SS FF TT

# Limits of the specification, the clock slew at typical as sign-off holds it
CLOCK_SLEW_LIMIT_PS ?= 60
CLOCK_SLEW_CORNERS ?= TT
CHANNEL_LIMIT_UM ?= 10
COLUMN_LIMIT_UM ?= 10
SLVT_LIMIT_PCT ?= 25
# Largest distance from a placed cell to a whole spare cluster (plan, Spare cells)
SPARE_REACH_UM ?= 25

# Inputs of a flat session, by corner
REPORT_SESSION_ENV = TOP_NETLIST=$(REPORT_TOP_NETLIST) PART_NETLIST=$(REPORT_PART_NETLIST) SDC_FILE=$(REPORT_SDC) \
  $(foreach corner,SS FF TT,TOP_SPEF_$(corner)=$(REPORT_TOP_SPEF_$(corner)) PART_SPEF_$(corner)=$(REPORT_PART_SPEF_$(corner)) \
  LIBS_$(corner)="$(REPORT_LIBS_$(corner))") MACRO_LIBS="$(REPORT_MACRO_LIBS)"

.PHONY: reports flat-timing clock-report check-regions

# None of these targets has a prerequisite of the layout, so that a report
# never starts a stage of the flow. Each session of a mode and corner runs
# to its end, so that every report is written before the target fails.
# $(1) target, $(2) script, $(3) output folder, $(4) corners, $(5) settings
define flat_sessions
	@test -x "$(LAYPNR)" || { echo "$(1): laypnr not found"; exit 1; }
	@rm -rf $(3) && mkdir -p $(3)
	@status=0; \
	for corner in $(4); do \
	  for mode in $(REPORT_MODES); do \
	    echo "$(1): $$mode $$corner"; \
	    $(REPORT_SESSION_ENV) $(5) CORNER=$$corner SIGNOFF_MODE=$$mode OUT_DIR=$(3) \
	      $(REPORTS_LAYPNR) $(2) 2>&1 | tee $(3)/$${mode}_$$corner.log \
	      | grep --line-buffered -E '^($(subst -,_,$(1)):|Error|\[ERROR)'; \
	    result=$${PIPESTATUS[0]}; \
	    if [ $$result -ne 0 ]; then status=1; fi; \
	    if [ ! -f $(3)/$${mode}_$$corner.line ]; then \
	      echo "$$mode $$corner stopped with exit $$result before its summary" > $(3)/$${mode}_$$corner.line; \
	    fi; \
	  done; \
	done; \
	cat $(3)/*.line > $(3)/summary.txt; \
	echo "$(1): summary in $(3)"; sed 's/^/  /' $(3)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "$(1): FAIL"; else echo "$(1): pass"; fi; \
	exit $$status
endef

# Flat timing across the hierarchy at the slow and fast corners
flat-timing:
	$(call flat_sessions,flat-timing,scripts/flat_timing.tcl,$(REPORTS_DIR)/flat_timing,$(FLAT_CORNERS), \
	  SIGNOFF_REPORT=$(REPORT_SIGNOFF))

# Clock latency, skew and slew, held to the slew limit at typical
clock-report:
	$(call flat_sessions,clock-report,scripts/clock_report.tcl,$(REPORTS_DIR)/clock_report,$(CLOCK_CORNERS), \
	  CLOCK_SLEW_LIMIT_PS=$(CLOCK_SLEW_LIMIT_PS) CLOCK_SLEW_CORNERS="$(CLOCK_SLEW_CORNERS)")

# Utilization by region, channel and column widths, and SLVT share
check-regions:
	@test -x "$(LAYPNR)" || { echo "check-regions: laypnr not found"; exit 1; }
	@rm -rf $(REPORTS_DIR)/regions && mkdir -p $(REPORTS_DIR)/regions
	@TOP_DB=$(REPORT_TOP_DB) PART_DB=$(REPORT_PART_DB) LEF_FILES="$(REPORT_LEFS)" \
	  CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) COLUMN_LIMIT_UM=$(COLUMN_LIMIT_UM) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) \
	  SPARE_REACH_UM=$(SPARE_REACH_UM) \
	  OUT_DIR=$(REPORTS_DIR)/regions $(REPORTS_LAYPNR) scripts/check_regions.tcl 2>&1 \
	  | tee $(REPORTS_DIR)/regions/check_regions.log | grep --line-buffered -E '^(check_regions:|Error|\[ERROR)'; \
	  exit $${PIPESTATUS[0]}

# Run all three, each to its end
reports:
	@status=0; \
	for target in flat-timing clock-report check-regions; do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status
