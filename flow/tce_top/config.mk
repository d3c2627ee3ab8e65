# Top flow settings

export DESIGN_NAME = tce_top
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../../build/tce_top/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../build/tce_top/synth.sdc

# Cells, the placed partition's views and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export ADDITIONAL_LEFS = $(DESIGN_DIR)/../../build/tce_part/tce_part.lef
export ADDITIONAL_LIBS = $(DESIGN_DIR)/../../build/tce_part/tce_part_slow.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(DESIGN_DIR)/../../build/tce_part/tce_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(DESIGN_DIR)/../../build/tce_part/tce_part_fast.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/parasitics.tcl

# The platform sets this list after reading the design's settings, so only an
# override keeps the flops without a scan twin out.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                                 DFFHQx4_* DFFLQx4_* DFFASRHQN*

# Floorplan
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/outline.tcl
export FOOTPRINT_TCL = $(DESIGN_DIR)/../scripts/pins_top.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/macros_top.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_top.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
