# Partition pins

source [file dirname [info script]]/edge_pins.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core [$block getCoreArea]
set ::core_left [expr {[$core xMin] / double($dbu)}]
set ::core_right [expr {[$core xMax] / double($dbu)}]

# Keep each edge's pins over the logic between the macros against its sides
proc logic_span {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set macro_width [expr {[$master getWidth] / double($::dbu)}]
  set clearance [expr {$::env(MACRO_ROWS_HALO_X) + 1.0}]
  return [list [expr {$::core_left + $macro_width + $clearance}] [expr {$::core_right - $macro_width - $clearance}]]
}

# Place the return, release, commit, credit, BIST and scan ports north, with
# the clock in the middle so that its tree starts at the centre
set north {}
foreach pattern {scan_* part_id* rst_n bist_* crd_* cmt_* rel_* ret_*} {
  lappend north {*}[ports_of $pattern]
}
lassign [logic_span fakeregfile_128x64] north_low north_high
set half [expr {[llength $north] / 2}]
set centre [expr {$width / 2}]
place_edge_pins [lrange $north 0 [expr {$half - 1}]] north M5 $north_low [expr {$centre - 0.5}]
place_edge_pins {core_clk} north M5 [expr {$centre - 0.2}] [expr {$centre + 0.2}]
place_edge_pins [lrange $north $half end] north M5 [expr {$centre + 0.5}] $north_high

# Place the shared-memory port and its ready south
set south {}
foreach pattern {smem_valid* smem_group* smem_row* smem_data* smem_strb* smem_ready} {
  lappend south {*}[ports_of $pattern]
}
lassign [logic_span fakeregfile_64x64] south_low south_high
place_edge_pins $south south M5 $south_low $south_high
