# Rubirizi-TCE top constraints

source /opt/signoff/sdc.tcl

# Select the mode
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func vddx_off shift}} {
    error "tce_top.sdc: unknown mode '$mode'"
}

# Periods and setup uncertainty by mode (ps)
if {$mode eq "shift"} {
    set core_period 10000
    set hclk_period 10000
    set core_setup 300
    set hclk_setup 300
} else {
    set core_period 909
    set hclk_period 1818
    set core_setup 27.3
    set hclk_setup 54.6
}

# Core clock
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AHB-Lite clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup $hclk_setup [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Test mode
if {$mode eq "shift"} {
    # Hold the scan muxes and the clock gates' test enables on for shift.
    set_case_analysis 1 [get_ports scan_en]
    # Hold test mode on, which opens the clamps and forces pwr_vddx_en high.
    set_case_analysis 1 [get_ports scan_mode]
} else {
    # Hold the scan muxes and test enables off, so that only functional paths are timed.
    set_case_analysis 0 [get_ports scan_en]
    # Hold test mode off, which leaves the clamps to the sequencer and scan_out at 0.
    set_case_analysis 0 [get_ports scan_mode]
}

# Clamps with VDDX off
if {$mode eq "vddx_off"} {
    # Hold the sequencer's clamp-enable register (u_pwr.clamp_q, five copies) at 1,
    # its clamping value, to keep every path from leaving a partition while its rail
    # is down. Each copy drives QN alone, which is therefore held at 0.
    set_case_analysis 0 [get_pins {u_pwr.clamp_q*/QN}]
}

# Drivers and loads
# Leave the drivers out while timing views are written, because a view would count
# the clock port's driver into every arc.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets against the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]

# L2 requests
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" l2_req_*]
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" l2_req_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" l2_req_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" l2_req_*]

# L2 returns
set_input_delay {*}$core_outside -min 0 [get_ports l2_ret_*]
set_input_delay {*}$core_outside -max 500 [get_ports l2_ret_*]

# Descriptors
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" desc_*]
set_input_delay {*}$core_outside -max 360 [get_ports -filter "direction == input" desc_*]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]
set_output_delay {*}$core_outside -max 360 [get_ports desc_ready]

# Barrier completions
set_output_delay {*}$core_outside -min 0 [get_ports bar_*]
set_output_delay {*}$core_outside -max 360 [get_ports bar_*]

# Shared-memory ports
set smem_ports [get_ports {smem0_* smem1_* smem2_* smem3_*}]
set_output_delay {*}$core_outside -min 0 $smem_ports
set_output_delay {*}$core_outside -max 410 $smem_ports
set_input_delay {*}$core_outside -min 0 [get_ports smem_ready]
set_input_delay {*}$core_outside -max 410 [get_ports smem_ready]

# Passing bus
set_input_delay {*}$core_outside -min 0 [get_ports pass_in_*]
set_input_delay {*}$core_outside -max 450 [get_ports pass_in_*]
set_output_delay {*}$core_outside -min 0 [get_ports pass_out_*]
set_output_delay {*}$core_outside -max 450 [get_ports pass_out_*]

# AHB-Lite
set_input_delay {*}$hclk_outside -min 0 [get_ports -filter "direction == input" ahb_*]
set_input_delay {*}$hclk_outside -max 820 [get_ports -filter "direction == input" ahb_*]
# AHB-Lite releases hresetn synchronously to hclk, and the slave takes it as is.
set_input_delay {*}$hclk_outside -min 0 [get_ports hresetn]
set_input_delay {*}$hclk_outside -max 820 [get_ports hresetn]
set_output_delay {*}$hclk_outside -min 0 [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$hclk_outside -max 820 [get_ports -filter "direction == output" ahb_*]

# Scan chains
# The tester takes 40% of the period on each side of a chain (4,000 ps at the 10 ns
# shift clock), which leaves 5,700 ps after the 300 ps uncertainty to cross the die.
# The functional modes keep the same share to leave scan_in timed there.
# Chain 31 holds the hclk registers and shifts on hclk, the others on core_clk.
set scan_budget [expr {0.4 * $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_in]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $core_scan_out]
set_input_delay {*}$hclk_outside -min 0 [get_ports {scan_in[31]}]
set_input_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_in[31]}]
set_output_delay {*}$hclk_outside -min 0 [get_ports {scan_out[31]}]
set_output_delay {*}$hclk_outside -max $scan_budget [get_ports {scan_out[31]}]

# Power handshake
# pwr_vddx_good is asynchronous and enters a synchronizer in core_clk. Bound its wire
# to the first stage by one core_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports pwr_vddx_good]
# Cut hold on the asynchronous power good, which has no clock to hold against.
set_false_path -hold -from [get_ports pwr_vddx_good]
# The board samples pwr_vddx_en on its own time. Bound the path from the sequencer
# register to the port by one core_clk period.
set_max_delay 909 -ignore_clock_latency -to [get_ports pwr_vddx_en]
# Cut hold on pwr_vddx_en, which has no clock at the board.
set_false_path -hold -to [get_ports pwr_vddx_en]

# Resets
# core_rst_n is asynchronous and enters a synchronizer in both clocks. Bound the
# wire to its first stages by one core_clk period.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]
# Cut hold on the asynchronous reset, which has no clock to hold against.
set_false_path -hold -from [get_ports core_rst_n]

# Register handshake between hclk and core_clk
# The request and acknowledge toggles cross through synchronizers while the address,
# write data and read data are held. Bound every path between the two clocks by one
# core_clk period, so that held data has settled before the toggle is sampled.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound the acknowledge toggle and the read data toward hclk alike.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Cut hold from hclk to core_clk, which are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Cut hold from core_clk to hclk, which are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
