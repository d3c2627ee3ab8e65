# Equivalence of the placed partition with its RTL, by eqcheck

EQCHECK ?= eqcheck
EQ_GATESYN ?= gatesyn
EQ_LAYPNR ?= laypnr

.PHONY: eqcheck-part

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below.
EQ_PART_DIR = $(shell realpath -m $(BUILD))/eqcheck/tce_part
EQ_PART_DEF ?= $(BUILD)/tce_part/3_3_place_gp.def
EQ_PART_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/tce_part.json"))["files"]))')
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(foreach group,SEQ INVBUF SIMPLE AO OA,$(foreach flavor,LVT RVT SLVT, \
  $(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_*.lib*)))
EQ_BOXES = fakeregfile_128x64 fakeregfile_64x64
EQ_BOX_MODELS = $(foreach box,$(EQ_BOXES),rtl/models/$(box).sv)

# Write the reference from the RTL, without the scan outputs that it ties low
$(EQ_PART_DIR)/in/ref.v: designs/tce_part.json $(EQ_PART_RTL) $(EQ_BOX_MODELS) tools/eqcheck.mk
	@echo "eqcheck-part: reference from the RTL"
	@mkdir -p $(@D)
	$(EQ_GATESYN) ref --top tce_part $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --blackbox ,$(EQ_BOXES)) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $@ $(EQ_BOX_MODELS) $(EQ_PART_RTL)

# Write the placed netlist, without its scan outputs
$(EQ_PART_DIR)/in/placed.v: $(EQ_PART_DEF) tools/eqcheck/placed_netlist.tcl
	@echo "eqcheck-part: netlist of $(EQ_PART_DEF)"
	@mkdir -p $(@D)
	PLACED_DEF=$(abspath $(EQ_PART_DEF)) PLACED_NETLIST=$@ \
	  $(EQ_LAYPNR) -no_init -no_splash -exit tools/eqcheck/placed_netlist.tcl > $(@D)/placed.log 2>&1 \
	  || { tail -20 $(@D)/placed.log; exit 1; }

$(EQ_PART_DIR)/job.yaml: tools/eqcheck/tce_part.yaml tools/eqcheck.mk
	@mkdir -p $(@D)
	sed "s|@LIBERTY@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|; s|,\]|]|" $< > $@

# Prove the placed partition equal to its RTL. Only a pass exits with 0.
eqcheck-part: $(EQ_PART_DIR)/in/ref.v $(EQ_PART_DIR)/in/placed.v $(EQ_PART_DIR)/job.yaml
	@echo "eqcheck-part: proving $(EQ_PART_DEF) against the RTL"
	cd $(EQ_PART_DIR) && $(EQCHECK) --config job.yaml
	@echo "eqcheck-part: equivalent"
