# Routed partition views for the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Read the constraints without the port drivers, which a view would count
# into every arc, and with the tree built, so that the budgets count from it
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# Write one corner's timing in this session, since a second corner's clock to
# output would leak into the first
set corner [lindex $::env(CORNERS) 0]
write_timing_model -corner $corner -library_name tce_part_$corner $::env(VIEW_DIR)/tce_part_$corner.lib
puts "abstract: wrote tce_part_$corner.lib from the routed partition"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tce_part.lef
  puts "abstract: wrote tce_part.lef from the routed partition"
}
