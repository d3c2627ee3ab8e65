# Partition flow settings

export DESIGN_NAME = tce_part
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../../build/tce_part/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../build/tce_part/synth.sdc

# Cells, macros and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/parasitics.tcl
export GDS_ALLOW_EMPTY = fake.*

# The platform sets this list after reading the design's settings, so only an
# override keeps the flops without a scan twin out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQN*

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/pins_part.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/macros_part.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_part.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl

# Clock tree. Timing is repaired in the hook after the tree, once the
# constraints are read again and the port budgets count from the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/clock_tree.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)

# Repair hold 10 ps past the 8 ps of uncertainty, since flat timing at the
# top reads a block's hold a few picoseconds worse than the block alone
export HOLD_SLACK_MARGIN = 10

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/pin_access.tcl

# Final report
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/report_final.tcl
