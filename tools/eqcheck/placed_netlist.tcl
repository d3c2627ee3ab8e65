# Placed netlist for the equivalence check

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the layout views and the placed design
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)

# Take the scan outputs off, since the reference has none
set removed 0
foreach term [[ord::get_db_block] getBTerms] {
    if {[string match {scan_out*} [$term getName]]} {
        odb::dbBTerm_destroy $term
        incr removed
    }
}
puts "placed netlist: removed $removed scan outputs"

# Write the netlist without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(PLACED_NETLIST)
puts "placed netlist: wrote $::env(PLACED_NETLIST)"
