# Synthesis by gatesyn

GATESYN ?= gatesyn

LIB_RTL := $(sort $(wildcard rtl/lib/*.sv))
PART_RTL ?= $(sort $(wildcard rtl/part/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
PART_SDC ?= constraints/tce_part.sdc
TOP_SDC ?= constraints/tce_top.sdc

$(BUILD)/tce_part/synth.hash: tools/synth.tcl $(LIB_RTL) $(PART_RTL) $(PART_SDC) FORCE
	$(hash_inputs)

$(BUILD)/tce_top/synth.hash: tools/synth.tcl $(LIB_RTL) $(PART_RTL) $(TOP_RTL) $(TOP_SDC) FORCE
	$(hash_inputs)

$(BUILD)/tce_part/synth.v $(BUILD)/tce_part/synth.sdc &: $(BUILD)/tce_part/synth.hash
	@echo "synthesis: tce_part"
	$(GATESYN) tools/synth.tcl tce_part $(PART_SDC) $(@D) $(LIB_RTL) $(PART_RTL) 2>&1 | tee $(@D)/synth.log
	cp $(PART_SDC) $(@D)/synth.sdc

$(BUILD)/tce_top/synth.v $(BUILD)/tce_top/synth.sdc &: $(BUILD)/tce_top/synth.hash
	@echo "synthesis: tce_top"
	$(GATESYN) tools/synth.tcl tce_top $(TOP_SDC) $(@D) $(LIB_RTL) $(PART_RTL) $(TOP_RTL) 2>&1 | tee $(@D)/synth.log
	cp $(TOP_SDC) $(@D)/synth.sdc
