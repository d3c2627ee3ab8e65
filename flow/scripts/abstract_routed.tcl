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

# Write the registers' mean late clock latency behind the clock pin, which the
# top adds to the pin's arrival
set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  if {[string match fakeregfile* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  error "abstract: no register on core_clk"
}
set latency_file [open $::env(VIEW_DIR)/tce_part_latency_$corner.tcl w]
puts $latency_file [format "set ::partition_latency(%s) %.2f" $corner [expr {$sum / $count}]]
close $latency_file
puts [format "abstract: registers' mean late clock latency at %s %.2f ps over %d registers" $corner [expr {$sum / $count}] $count]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/tce_part.lef
  puts "abstract: wrote tce_part.lef from the routed partition"
}
