# Top partitions

set project [file normalize [file dirname [info script]]/../..]
source $project/build/flow/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the partitions by master, in name order, which is west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tce_part"} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
if {[llength $partitions] != 4} {
  error "partitions: expected 4 tce_part, found [llength $partitions]"
}

# Place them in one row above the south strip, all in orientation N
foreach name $partitions index {0 1 2 3} {
  place_macro -macro_name $name -location [list $::outline(part_x$index) $::outline(part_y)] -orientation R0 -exact
}

# Keep the top's cells off the row of partitions and out of the channels,
# whose rows would be too short for taps
set left [expr {round($::outline(part_x0) * $dbu)}]
set right [expr {round(($::outline(part_x3) + $::outline(part_width)) * $dbu)}]
set low [expr {round($::outline(part_y) * $dbu)}]
set high [expr {round(($::outline(part_y) + $::outline(part_height)) * $dbu)}]
odb::dbBlockage_create $block $left $low $right $high

# Fence the clamps of the shared-memory ports into the south strip. Without
# the fence, timing-driven placement pulls them along their common enable
# towards the middle of the die.
set strip [odb::dbRegion_create $block strip_clamps]
set core [$block getCoreArea]
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] $low
$strip setRegionType INCLUSIVE
set clamps [odb::dbGroup_create $strip strip_clamps]
set fenced 0
foreach bterm [$block getBTerms] {
  if {![regexp {^smem[0-3]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      $clamps addInst [$iterm getInst]
      incr fenced
    }
  }
}
puts "partitions: $fenced clamps fenced into the south strip"
