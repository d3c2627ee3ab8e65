# Netlist of a placed level

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout views, the partition's among them for the top
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}

# Read the placed level
puts "scan netlist: reading $::env(PLACED_DEF)"
read_def $::env(PLACED_DEF)

# Write it without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
puts "scan netlist: wrote $::env(PLACED_NETLIST)"
