# Clamps and port buffers under their ports

# Stand each shared-memory port's clamp and buffer in the south strip right
# above the port, in the order of the ports. The strip's rows are filled side
# by side, so that each pair stays within a few tracks of its port. Global
# placement spreads them along the strip instead, and their wires then run
# along it on its few horizontal tracks.
set block [ord::get_db_block]
set strip [$block findRegion strip_clamps]
set box [lindex [$strip getBoundaries] 0]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Find the strip's rows, from south to north
set cursors {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= [$box yMin] && $row_y < [$box yMax]} {
    dict set cursors $row_y [$box xMin]
  }
}
if {[dict size $cursors] == 0} {
  error "strip: no row in the south strip"
}

# Pair each shared-memory output with its buffer and clamp
set pairs {}
foreach bterm [$block getBTerms] {
  if {![regexp {^smem[0-3]_} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set buffer "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set clamp "NULL"
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          set clamp [$driver getInst]
        }
      }
    }
  }
  if {$clamp eq "NULL"} {
    error "strip: no clamp behind [$bterm getName]"
  }
  set pin_box [$bterm getBBox]
  lappend pairs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $clamp $buffer]
}

# Place each pair on the rows with the most room left, starting at its port
set placed 0
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair port_x clamp buffer
  set width [expr {[[$clamp getMaster] getWidth] + [[$buffer getMaster] getWidth]}]
  set target [expr {$port_x - $width / 2}]
  foreach inst [list $clamp $buffer] {
    set row_y ""
    dict for {y cursor} $cursors {
      if {$row_y eq "" || $cursor < [dict get $cursors $row_y]} {
        set row_y $y
      }
    }
    set x [expr {max([dict get $cursors $row_y], $target)}]
    set x [expr {[$box xMin] + (($x - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    dict set cursors $row_y [expr {$x + [[$inst getMaster] getWidth]}]
    incr placed
  }
}
puts "strip: $placed clamps and port buffers stood under their [llength $pairs] ports in [dict size $cursors] rows"

# Stand each copy of the sequencer's clamp register in the band's lowest
# row, straight above the middle of its partition's clamps. The clock tree
# reaches it there with the band's registers, and its enable runs down over
# the partition on M7.
set project [file normalize [file dirname [info script]]/../..]
source $project/build/flow/outline.tcl
set band_low [expr {round(($::outline(part_y) + $::outline(part_height)) * [$block getDbUnitsPerMicron])}]
set band_row ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $band_low && ($band_row eq "" || $row_y < $band_row)} {
    set band_row $row_y
  }
}
set registers 0
foreach inst [$block getInsts] {
  if {![regexp {^u_pwr\.clamp_q\\?\[([0-3])\\?\]} [$inst getName] -> part]} {
    continue
  }
  set sum_x 0
  set count 0
  foreach pair $pairs {
    lassign $pair port_x clamp buffer
    if {[regexp {^u_iso\.g_part\\?\[([0-3])\\?\]} [$clamp getName] -> clamp_part] && $clamp_part == $part} {
      incr sum_x [lindex [$clamp getLocation] 0]
      incr count
    }
  }
  if {$count == 0} {
    error "strip: no clamp of partition $part for [$inst getName]"
  }
  set x [expr {[$box xMin] + (($sum_x / $count - [$box xMin]) / $site_width) * $site_width}]
  $inst setLocation $x $band_row
  $inst setPlacementStatus PLACED
  incr registers
  puts "strip: [$inst getName] stood in the band above the middle of its $count clamps"
}
if {$registers != 4} {
  error "strip: found $registers copies of the clamp register, not 4"
}
