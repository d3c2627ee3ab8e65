# Rubirizi-TCE partition constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "tce_part.sdc: unknown mode '$mode'"
}

# Core clock
if {$mode eq "shift"} {
    set core_period 10000
    set core_setup 300
} else {
    set core_period 909
    set core_setup 27.3
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test mode
# The timing views leave both test inputs free, so that one view of each
# corner has the scan arcs for the top's shift mode and the functional arcs
# for its other modes. The top holds these pins through its own ports.
if {[info exists ::env(SDC_FOR_VIEWS)]} {
    set test_value ""
} elseif {$mode eq "shift"} {
    set test_value 1
} else {
    set test_value 0
}
if {$test_value ne ""} {
    # Hold the scan muxes and the clock gates' test enables in the mode's state.
    set_case_analysis $test_value [get_ports scan_en]
    # Hold test mode as the top does in this mode.
    set_case_analysis $test_value [get_ports scan_mode]
}

# Drivers and loads
# Leave the drivers out while the timing views are written, because a view would
# count the clock port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The register files have a typical view only, so their delays are derated by 10%
# and their setup and hold checks are made 10% longer. The timer takes a hold check's
# factor from -early, so that factor is 1.10 too.
set register_files [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $register_files
set_timing_derate -late -cell_delay 1.10 $register_files
set_timing_derate -early -cell_check 1.10 $register_files
set_timing_derate -late -cell_check 1.10 $register_files

# Partition budgets
# Each budget is the top's share of a cycle, estimated at SS from a 65 ps clock to
# output, about 40 ps for each repeater, 0.7 ps/um of repeated wire, 30 ps for a clamp
# and 50 ps of skew between the top's and the partition's clock trees, then rounded up.
#
#   port           top side of the path                                      estimate  budget
#   ret_*          return flop in the band above, one repeater, 20 um         170       300
#   rel_*          release flops mid-band, up to 140 um, four partitions      255       400
#   rst_n, bist_start, part_id  west-column registers, up to 230 um           320       450
#   cmt_*, crd_*, bist_done, bist_fail  clamp, up to 230 um, top flop setup  270       450
#   smem_ready     410 at the port, port buffer, about 110 um to a partition  567       570
#   smem_* out     clamp in the south strip, port buffer, 410 at the port    535       540
#
# part_id is tied at the top and so meets any budget.
set outside [at_mean_arrival core_clk]

# Reorder-buffer writes
set_input_delay {*}$outside -min 0 [get_ports ret_*]
set_input_delay {*}$outside -max 300 [get_ports ret_*]

# Release and context
set_input_delay {*}$outside -min 0 [get_ports rel_*]
set_input_delay {*}$outside -max 400 [get_ports rel_*]

# Reset, partition number and BIST start
set_input_delay {*}$outside -min 0 [get_ports {rst_n part_id bist_start}]
set_input_delay {*}$outside -max 450 [get_ports {rst_n part_id bist_start}]

# Commits, credits and BIST results
set_output_delay {*}$outside -min 0 [get_ports {cmt_* crd_* bist_done bist_fail}]
set_output_delay {*}$outside -max 450 [get_ports {cmt_* crd_* bist_done bist_fail}]

# Shared-memory port
set_input_delay {*}$outside -min 0 [get_ports smem_ready]
set_input_delay {*}$outside -max 570 [get_ports smem_ready]
set_output_delay {*}$outside -min 0 [get_ports -filter "direction == output" smem_*]
set_output_delay {*}$outside -max 540 [get_ports -filter "direction == output" smem_*]

# Scan chains
# The top gives the tester 40% of the period on each side of a chain (4,000 ps in
# shift). The top's wiring to the farthest partition adds about 500 ps, so a chain
# gets 45% of the period outside, 4,500 ps in shift and 409 ps in func.
set scan_budget [expr {0.45 * $core_period}]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out]
