# Synthesis of one level

lassign $argv level sdc_file out_dir
set sources [lrange $argv 3 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 4

# Read slow-corner cells, LVT first, then the macros
foreach vt {LVT RVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]]
  }
}
set macros {fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Read the layout views for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells without a scan twin and the platform's small drives
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQN* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep registers as written so that the layout can be proved against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL. The macros are Liberty cells, and the top takes the
# partition as a black box.
if {$level eq "tce_top"} {
  read_rtl -blackbox tce_part
}
read_rtl -top $level {*}$sources
link_design $level

# The constraints source the port-budget procedures of the sign-off command
read_sdc -read_dir /opt/signoff $sdc_file

# Keep clock gates and clamps as instantiated
set_dont_touch [get_cells -hierarchical -quiet {*u_icg *u_clamp}]

synthesize

# Write the netlist and reports
file mkdir $out_dir
write_netlist $out_dir/synth.v
report_design_area > $out_dir/synth_area.rpt
report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt
report_wns >> $out_dir/synth_timing.rpt
report_tns >> $out_dir/synth_timing.rpt
