# Partition macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the macros by master, in name order
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place one macro and return its box, which place_macro snaps so that the
# pins land on M4 tracks
proc place_one {name x y orientation} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Every pin of the kit's macros is on the west edge. A macro against the
# west side of the core is mirrored (MY) so that its pins face east into the
# logic, and one against the east side keeps R0 with its pins facing west.

# Place the reorder-buffer macros in the north corners
set rob [macros_of fakeregfile_128x64]
lassign [macro_size fakeregfile_128x64] rob_width rob_height
if {[llength $rob] != 2} {
  error "macros: expected 2 fakeregfile_128x64, found [llength $rob]"
}
set rob_y [expr {$core_top - $rob_height - 0.048}]
place_one [lindex $rob 0] $core_left $rob_y MY
place_one [lindex $rob 1] [expr {$core_right - $rob_width}] $rob_y R0

# Place the staging macros along the south edge, two against each side
set stage [macros_of fakeregfile_64x64]
lassign [macro_size fakeregfile_64x64] stage_width stage_height
if {[llength $stage] != 4} {
  error "macros: expected 4 fakeregfile_64x64, found [llength $stage]"
}
set west [place_one [lindex $stage 0] $core_left $core_bottom MY]
set east [place_one [lindex $stage 2] [expr {$core_right - $stage_width}] $core_bottom R0]

# Stack the second macro of each side above the first. The whole macro is an
# M4 obstruction, and wide M4 wants 72 nm of space, so the macros keep two M4
# pitches (0.096 um) apart. The request adds half a pitch, because place_macro
# snaps the macro to the nearest M4 track.
set stack_gap 0.096
set upper_west [place_one [lindex $stage 1] $core_left [expr {[lindex $west 3] + $stack_gap + 0.024}] MY]
set upper_east [place_one [lindex $stage 3] [expr {$core_right - $stage_width}] \
  [expr {[lindex $east 3] + $stack_gap + 0.024}] R0]

# Check both gaps after the snap
foreach {lower upper} [list $west $upper_west $east $upper_east] {
  if {[lindex $upper 1] - [lindex $lower 3] < $stack_gap - 0.0005} {
    error "macros: stacked macros [format %.3f [expr {[lindex $upper 1] - [lindex $lower 3]}]] um apart"
  }
}
