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

# Keep the top's logic out of the channels between the partitions
# Each channel keeps a short row piece at every height, with a tap at each
# end, so the blockage leaves those taps' sites outside it. A tap on a
# blocked site reads as a cell outside the rows. The blockage is soft, so
# global placement keeps logic out while repair may legalize a buffer there,
# on a net between the band and the south strip.
set low [expr {round($::outline(part_y) * $dbu)}]
set high [expr {round(($::outline(part_y) + $::outline(part_height)) * $dbu)}]
set tap_width [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]
set inset [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu) + $tap_width}]
for {set index 1} {$index < 4} {incr index} {
  set left [expr {round(($::outline(part_x[expr {$index - 1}]) + $::outline(part_width)) * $dbu) + $inset}]
  set right [expr {round($::outline(part_x$index) * $dbu) - $inset}]
  set blockage [odb::dbBlockage_create $block $left $low $right $high]
  $blockage setSoft
}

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

# Fence the gates that drive only fenced cells, such as the decode of each
# partition's clamp enable. Placement otherwise pulls them over the partition
# towards their loads, and legalization then moves them back to the band and
# leaves the buffers that repair gave them around the partition.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getGroup] ne "NULL" || [$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} [$master getName]]} {
      continue
    }
    set outputs 0
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        incr outside
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[$load getInst] getGroup] ne $clamps} {
          incr outside
        }
      }
    }
    if {$outputs > 0 && $outside == 0} {
      $clamps addInst $inst
      incr joined
      set changed 1
    }
  }
}
puts "partitions: $joined gates that drive only fenced cells fenced with them"


# Fence each partition's other clamps into the band's two lowest rows above
# the partition's output pins. Their input nets are kept from repair, so a
# clamp that placement pulls towards its loads leaves a long unbuffered wire
# from the partition.
set band_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  if {$row_y >= $high} {
    lappend band_rows $row_y
  }
}
set band_rows [lsort -integer -unique $band_rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set reach [expr {round(4.0 * $dbu)}]
foreach name $partitions {
  set inst [$block findInst $name]
  set members {}
  set pin_low ""
  set pin_high ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $inst || [$clamp getGroup] ne "NULL"} {
        continue
      }
      lappend members $clamp
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {!$found} {
        error "partitions: no place for pin [$iterm getName]"
      }
      if {$pin_low eq "" || $pin_x < $pin_low} {
        set pin_low $pin_x
      }
      if {$pin_high eq "" || $pin_x > $pin_high} {
        set pin_high $pin_x
      }
    }
  }
  if {[llength $members] == 0} {
    error "partitions: no clamp of $name outside the south strip"
  }
  set region [odb::dbRegion_create $block ${name}_clamps]
  odb::dbBox_create $region [expr {$pin_low - $reach}] [lindex $band_rows 0] \
    [expr {$pin_high + $reach}] [expr {[lindex $band_rows 0] + 2 * $row_height}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region ${name}_clamps]
  foreach clamp $members {
    $group addInst $clamp
  }
  puts [format "partitions: %d clamps of %s fenced from x %.1f to %.1f um above its pins" \
    [llength $members] $name [expr {($pin_low - $reach) / double($dbu)}] [expr {($pin_high + $reach) / double($dbu)}]]
}
