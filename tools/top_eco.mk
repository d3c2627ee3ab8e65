# Functional ECO of the top onto its spare cells: synthesis by gatesyn of the
# patched RTL, the patch's mapping by gatesyn, and its layout by laypnr

FUNC_DIR := $(BUILD)/eco
FUNC_PATCH := eco/held_start.patch
# Rewires of the base made before the patch search, with their reasons
FUNC_REWIRES := eco/held_start.rewire
FUNC_TREE := $(FUNC_DIR)/tree
FUNC_VENV := $(FUNC_DIR)/venv
FUNC_PYTHON := $(FUNC_VENV)/bin/python
FUNC_SAT ?= python-sat==1.9.dev27
FUNC_RESULTS := $(BUILD)/tce_top/results/asap7/tce_top/eco
FUNC_BASE = $(call results,tce_top)

# The spares of a kind that a patch cell takes. The flop of the patch is the
# plain flop that synthesis gives, and a spare scan flop takes it.
FUNC_SPARE_MAP := INVx1_ASAP7_75t_R=INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R=BUFx2_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R=NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R=NOR2x1_ASAP7_75t_R \
  AND2x2_ASAP7_75t_R=AND2x2_ASAP7_75t_R AOI21x1_ASAP7_75t_R=AOI21x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R=OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R=XOR2x2_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_R=SDFHx1_ASAP7_75t_R

# Kinds that the mapping may use, in the order tried. Each band cluster has
# one AND2 to two NAND2, NOR2 and inverters, so the second set leaves the AND2
# out, and the third keeps to NAND2, NOR2 and inverters.
FUNC_KINDS_1 := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AND2x2_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
FUNC_KINDS_2 := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  AOI21x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R XOR2x2_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R
FUNC_KINDS_3 := INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R DFFHQNx1_ASAP7_75t_R

# Longest path, in um along x and y, from a used spare to a cell that it joins
FUNC_MAX_REACH ?= 70

# Liberty for the patch's logic: every flavour at typical, and the partition
FUNC_LIBERTY = $(foreach flavor,LVT RVT SLVT,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(flavor)_TT_nldm_211120.lib.gz INVBUF_$(flavor)_TT_nldm_220122.lib.gz \
  OA_$(flavor)_TT_nldm_211120.lib.gz SEQ_$(flavor)_TT_nldm_220123.lib \
  SIMPLE_$(flavor)_TT_nldm_211120.lib.gz)) $(PART_ROUTED_DIR)/tce_part_typical.lib
FUNC_CONSTANTS := scan_en=0 scan_mode=0

.PHONY: eco-func

# Python with the SAT solver that the patch search uses
$(FUNC_PYTHON):
	@mkdir -p $(FUNC_DIR)
	python3 -m venv $(FUNC_VENV)
	$(FUNC_VENV)/bin/pip install --quiet $(FUNC_SAT)

# The committed RTL and testbench with the patch applied, in a copy, and a
# design description that names the copy's files
$(FUNC_DIR)/tree.hash: $(FUNC_PATCH) design.json doc/interface.rst $(wildcard rtl/*/*.sv) $(wildcard tb/*) FORCE
	$(hash_inputs)

$(FUNC_DIR)/design.json: $(FUNC_DIR)/tree.hash
	rm -rf $(FUNC_TREE) && mkdir -p $(FUNC_TREE)
	cp -r rtl tb design.json $(FUNC_TREE)/
	mkdir -p $(FUNC_TREE)/doc && cp doc/interface.rst $(FUNC_TREE)/doc/
	patch -p1 -s -d $(FUNC_TREE) < $(FUNC_PATCH)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["spec"] = p + d["spec"]; \
	  d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; d["bench"]["inc"] = [p + f for f in d["bench"]["inc"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(FUNC_TREE)/design.json $(FUNC_TREE) $@

# Synthesis of the patched RTL, as the base was synthesized
$(FUNC_DIR)/tce_top/synth.v: $(FUNC_DIR)/design.json tools/synth.tcl $(TOP_SDC)
	@echo "synthesis: tce_top with the ECO's RTL"
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl tce_top $(TOP_SDC) $(@D) \
	  $$(ls $(FUNC_TREE)/rtl/lib/*.sv | sort) $$(ls $(FUNC_TREE)/rtl/part/*.sv | sort) \
	  $$(ls $(FUNC_TREE)/rtl/top/*.sv | sort) 2>&1 | tee $(@D)/synth.log
	@test -s $@

# The base pins to rewire and the new logic that drives them
$(FUNC_DIR)/patch.v $(FUNC_DIR)/patch.json $(FUNC_DIR)/patch_ports.tcl &: $(FUNC_DIR)/tce_top/synth.v \
    $(FUNC_BASE)/6_final.odb scripts/eco_patch.py $(FUNC_REWIRES) $(FUNC_PYTHON) $(PART_ROUTED_DIR)/tce_part_typical.lib
	@rm -f $(FUNC_DIR)/patch.json
	$(FUNC_PYTHON) scripts/eco_patch.py find --base $(FUNC_BASE)/6_final.v --new $(FUNC_DIR)/tce_top/synth.v \
	  --liberty $(FUNC_LIBERTY) --constant $(FUNC_CONSTANTS) --rewires $(FUNC_REWIRES) --patch-v $(FUNC_DIR)/patch.v \
	  --patch-json $(FUNC_DIR)/patch.json --patch-ports $(FUNC_DIR)/patch_ports.tcl 2>&1 | tee $(FUNC_DIR)/find.log
	@test -s $(FUNC_DIR)/patch.json

# Budgets of the patch's ports from the base's timing at the slow corner, so
# that the mapping puts the late inputs near the outputs
$(FUNC_DIR)/patch.sdc: $(FUNC_DIR)/patch_ports.tcl flow/scripts/eco_budget.tcl
	@rm -f $@
	$(call orfs,tce_top) run CORNERS=slow RUN_SCRIPT=$(abspath flow/scripts/eco_budget.tcl) RUN_LOG_NAME_STEM=6_1_eco_budget \
	  ECO_BASE_DB=$(abspath $(FUNC_BASE)/6_final.odb) ECO_BASE_SDC=$(abspath $(FUNC_BASE)/6_final.sdc) \
	  ECO_BASE_SPEF=$(abspath $(FUNC_BASE)/6_final.spef) ECO_PORTS=$(abspath $(FUNC_DIR)/patch_ports.tcl) \
	  ECO_SDC=$(abspath $@)
	@test -s $@

# Map the patch onto the spare kinds, and place it on the spares. Each kind
# set is tried in turn until the spares near the logic can take the patch.
$(FUNC_DIR)/edits.tcl $(FUNC_DIR)/spares_used.tsv &: $(FUNC_DIR)/patch.v $(FUNC_DIR)/patch.sdc tools/eco_map.tcl \
    scripts/eco_patch.py
	@rm -f $(FUNC_DIR)/edits.tcl
	@for set in 1 2 3; do \
	  case $$set in 1) kinds="$(FUNC_KINDS_1)";; 2) kinds="$(FUNC_KINDS_2)";; 3) kinds="$(FUNC_KINDS_3)";; esac; \
	  echo "eco: mapping the patch onto kind set $$set"; \
	  $(GATESYN) tools/eco_map.tcl $(FUNC_DIR)/patch.v $(FUNC_DIR)/patch_mapped_$$set.v "$$kinds" $(FUNC_DIR)/patch.sdc \
	    > $(FUNC_DIR)/map_$$set.log 2>&1 || { tail -n 5 $(FUNC_DIR)/map_$$set.log; exit 1; }; \
	  if $(FUNC_PYTHON) scripts/eco_patch.py place --base $(FUNC_BASE)/6_final.v --new $(FUNC_DIR)/tce_top/synth.v \
	      --mapped $(FUNC_DIR)/patch_mapped_$$set.v --def $(FUNC_BASE)/6_final.def --liberty $(FUNC_LIBERTY) \
	      --constant $(FUNC_CONSTANTS) --spare-map $(FUNC_SPARE_MAP) --max-reach $(FUNC_MAX_REACH) \
	      --patch-json $(FUNC_DIR)/patch.json --tcl $(FUNC_DIR)/edits.tcl --report $(FUNC_DIR)/spares_used.tsv \
	      2>&1 | tee $(FUNC_DIR)/place_$$set.log | grep -v '^eco_patch: [0-9]* cells read'; \
	     grep -q 'points proved equal' $(FUNC_DIR)/place_$$set.log && ! grep -q 'FAIL' $(FUNC_DIR)/place_$$set.log; then \
	    cp $(FUNC_DIR)/patch_mapped_$$set.v $(FUNC_DIR)/patch_mapped.v; exit 0; \
	  fi; \
	done; \
	rm -f $(FUNC_DIR)/edits.tcl; echo "eco: FAIL no kind set fits the spares"; exit 1

# Rewire the spares on the routed base and route the changed nets
$(FUNC_RESULTS)/6_1_fill.odb: $(FUNC_DIR)/edits.tcl flow/scripts/eco_spares.tcl $(FUNC_BASE)/6_final.odb
	@echo "layout: tce_top functional ECO"
	@mkdir -p $(@D)
	@rm -f $@
	$(call orfs,tce_top) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/scripts/eco_spares.tcl) \
	  RUN_LOG_NAME_STEM=6_1_eco_spares ECO_BASE_DB=$(abspath $(FUNC_BASE)/6_final.odb) \
	  ECO_BASE_SDC=$(abspath $(FUNC_BASE)/6_final.sdc) ECO_EDITS=$(abspath $(FUNC_DIR)/edits.tcl) ECO_OUTPUT=$(abspath $@)
	@test -s $@

# Final report, extraction and GDS of the patched top
$(FUNC_RESULTS)/6_final.odb: $(FUNC_RESULTS)/6_1_fill.odb $(TOP_FINAL)
	cp $(FUNC_BASE)/5_route.sdc $(FUNC_RESULTS)/5_route.sdc
	$(call orfs,tce_top) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	@test -s $@

$(FUNC_RESULTS)/6_final.gds: $(FUNC_RESULTS)/6_final.odb $(BUILD)/tce_part/final.gds
	$(call orfs,tce_top) FLOW_VARIANT=eco do-gds
	@test -s $@

$(BUILD)/tce_top/eco/final.def: $(FUNC_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(FUNC_RESULTS)/6_final.def $@

$(BUILD)/tce_top/eco/final.gds: $(FUNC_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

eco-func: $(BUILD)/tce_top/eco/final.def $(BUILD)/tce_top/eco/final.gds

# The masks that the ECO changed: each drawn layer whose shapes differ
# between the base's GDS and the ECO's, from the Python that has klayout
FUNC_MASKS := $(FUNC_DIR)/masks.tsv
$(FUNC_MASKS): $(BUILD)/tce_top/final.gds $(BUILD)/tce_top/eco/final.gds scripts/eco_masks.py
	$(or $(PYTHON_EXE),python3) scripts/eco_masks.py --base $(BUILD)/tce_top/final.gds --eco $(BUILD)/tce_top/eco/final.gds \
	  --layers $(ASAP7_DIR)/KLayout/asap7.lyp --out $@

.PHONY: eco-masks
eco-masks: $(FUNC_MASKS)
