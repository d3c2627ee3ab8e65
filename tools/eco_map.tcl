# Mapping of a functional patch onto the spare kinds

lassign $argv patch_file out_file kinds sdc_file
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count 1

# Read the slow corner's RVT cells, the flavour of every spare
foreach group {SEQ INVBUF SIMPLE AO OA} {
  read_liberty [lsort [glob $lib_dir/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]]
}

# Allow only the spare kinds that the caller names
set_dont_use *
unset_dont_use $kinds
set_design_rules -same_polarity
set_reset_inputs {}

read_rtl -top eco_patch $patch_file
link_design eco_patch
if {$sdc_file ne ""} {
  read_sdc $sdc_file
}
synthesize
write_netlist $out_file
report_cell_usage
