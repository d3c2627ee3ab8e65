# Top flow settings

export DESIGN_NAME = tce_top
export PLATFORM = asap7
export NUM_CORES = 4

# Netlist and constraints from synthesis
export SYNTH_NETLIST_FILES = $(DESIGN_DIR)/../../build/tce_top/synth.v
export SDC_FILE = $(DESIGN_DIR)/../../build/tce_top/synth.sdc

# Cells, the routed partition's views and corners
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
export PART_VIEW_DIR = $(DESIGN_DIR)/../../build/tce_part/routed
export ADDITIONAL_LEFS = $(PART_VIEW_DIR)/tce_part.lef
export ADDITIONAL_LIBS = $(PART_VIEW_DIR)/tce_part_slow.lib
export ADDITIONAL_GDS = $(DESIGN_DIR)/../../build/tce_part/final.gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PART_VIEW_DIR)/tce_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PART_VIEW_DIR)/tce_part_fast.lib
export LAYER_PARASITICS_FILE = $(DESIGN_DIR)/../scripts/parasitics.tcl
export GDS_ALLOW_EMPTY = fake.*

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
# Row pieces stay in the channels, 0.432 um from each partition, so that every
# row height of the core has a row. The east strip, 0.432 um wide, keeps none.
export MACRO_ROWS_HALO_X = 0.432
# One row between the partitions and the top's rows, so that the south strip
# keeps 11 of its 12 rows for the clamps and port buffers below the pins
export MACRO_ROWS_HALO_Y = 0.27
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_top.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/pdn_split.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl
# Each chain runs up and down stripes of 2 um, so that its links take the
# band's free vertical tracks rather than its horizontal ones
export SCAN_STRIPE_WIDTH = 2

# Ports are buffered by the hook before global placement, which fences the
# shared-memory buffers into the south strip with their clamps. The stock
# step would leave them free.
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/strip_columns.tcl
export PRE_RESIZE_TCL = $(DESIGN_DIR)/../scripts/release_tree.tcl

# Clock tree. The builder balances the registers against the insertion delay
# that the partitions' views give their clock pins. Timing is repaired in the
# hook after the tree, once the constraints are read again.
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/clock_tree_top.tcl
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts_top.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export TREE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
# Repair setup to 20 ps before routing: the top's worst paths (l2_ret_tag into
# u_rob.tag_awaited, the shared-memory outputs) moved by -6.4 to +22.6 ps from
# layout to layout after routing, and the ECO only trims what is left.
export SETUP_SLACK_MARGIN = 20

# Routing. Global routing may end with a few gcell edges over the capacity
# that the layer adjustments leave, as long as every one of them still has
# free tracks, so it is let through and the router's report is read.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Final report
export POST_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/report_final.tcl
