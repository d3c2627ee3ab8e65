# Supply regions of the top grid

# The grid builder lays each layer's straps over the whole die with one
# pattern of nets. M8 over the partitions' row and M9 everywhere carry VDDX
# and VSS. VDD needs them in two places where VDDX feeds nothing: the west
# column beside partition 0, and the band, where its bumps stand. This step
# gives those parts of the VDDX straps to VDD, adds the vias that VDD then
# needs, and makes the M9 straps the supply pins.

# The flow sources this step inside a procedure, so the names that the
# procedures below share are declared global
global vdd vdd_wire models taken m9 unmodelled

set project [file normalize [file dirname [info script]]/../..]
source $project/build/flow/outline.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set gap [expr {round(1.2 * $dbu)}]

# Collect the straps and vias of a net by layer
proc straps_of {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc vias_of {net} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Move a shape to another net, or a part of it if a range is given
proc move_box {box wire {x1 ""} {y1 ""} {x2 ""} {y2 ""}} {
  if {$x1 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  }
  if {[$box isVia]} {
    set via [$box getBlockVia]
    lassign [centre $box] x y
    if {$via ne "NULL"} {
      odb::dbSBox_create $wire $via $x $y STRIPE
    } else {
      odb::dbSBox_create $wire [$box getTechVia] $x $y STRIPE
    }
  } else {
    odb::dbSBox_create $wire [$box getTechLayer] $x1 $y1 $x2 $y2 STRIPE
  }
}

set vdd [$block findNet VDD]
set vddx [$block findNet VDDX]
set vss [$block findNet VSS]
set vdd_wire [lindex [$vdd getSWires] 0]
set vddx_wire [lindex [$vddx getSWires] 0]

# Split at the partitions' north edge, and at the M9 gap nearest to the west
# side of partition 0, which is as wide as M8's spacing between strap ends.
# Without a west column the split lies on the core's west side, so that VDD
# takes no VDDX strap there.
set split_y [expr {round(($::outline(part_y) + $::outline(part_height)) * $dbu)}]
set column_edge [expr {round($::outline(part_x0) * $dbu)}]
set split_x ""
set split_left ""
set split_right ""
if {$::outline(column) > 0} {
  set m9_edges {}
  foreach net [list $vdd $vddx $vss] {
    foreach box [straps_of $net $m9] {
      lappend m9_edges [list [$box xMin] [$box xMax]]
    }
  }
  set m9_edges [lsort -integer -index 0 $m9_edges]
  for {set index 1} {$index < [llength $m9_edges]} {incr index} {
    set left [lindex $m9_edges [expr {$index - 1}] 1]
    set right [lindex $m9_edges $index 0]
    set middle [expr {($left + $right) / 2}]
    if {$right - $left >= round(1.0 * $dbu) && $middle <= $column_edge} {
      lassign [list $middle $left $right] split_x split_left split_right
    }
  }
  if {$split_x eq ""} {
    error "grid: no M9 gap west of partition 0"
  }
} else {
  set core_west [[$block getCoreArea] xMin]
  lassign [list $core_west $core_west $core_west] split_x split_left split_right
}
puts "grid: VDD takes VDDX's straps above y [expr {$split_y / double($dbu)}] um and west of x [expr {$split_x / double($dbu)}] um"

# Lay VDD's M9 straps over the band above the VDDX straps, as high as the
# VSS straps reach, and give VDD the whole VDDX straps west of the split.
# The grid builder ends each strap where its net has nothing more to join,
# so VDDX's straps stop short of the band and of the column.
set m9_low ""
set m9_high ""
foreach box [straps_of $vss $m9] {
  if {$m9_low eq "" || [$box yMin] < $m9_low} {
    set m9_low [$box yMin]
  }
  if {$m9_high eq "" || [$box yMax] > $m9_high} {
    set m9_high [$box yMax]
  }
}
set band_left ""
set band_right ""
foreach box [straps_of $vdd $m8] {
  if {[$box yMin] > $split_y} {
    if {$band_left eq "" || [$box xMin] > $band_left} {
      set band_left [$box xMin]
    }
    if {$band_right eq "" || [$box xMax] < $band_right} {
      set band_right [$box xMax]
    }
  }
}
set core_x [[$block getCoreArea] xMin]
set moved {}
foreach box [straps_of $vddx $m9] {
  if {[$box xMax] <= $split_left} {
    odb::dbSBox_create $vdd_wire $m9 [$box xMin] $m9_low [$box xMax] $m9_high STRIPE
    lappend moved $box
  } elseif {[$box xMin] >= $band_left && [$box xMax] <= $band_right} {
    odb::dbSBox_create $vdd_wire $m9 [$box xMin] [expr {$split_y + $gap / 2}] [$box xMax] $m9_high STRIPE
  }
}

# Give VDD the M8 straps' part west of the split, out to the core's edge
foreach box [straps_of $vddx $m8] {
  if {[$box xMin] < $split_left} {
    odb::dbSBox_create $vdd_wire $m8 $core_x [$box yMin] $split_left [$box yMax] STRIPE
    odb::dbSBox_create $vddx_wire $m8 $split_right [$box yMin] [$box xMax] [$box yMax] STRIPE
    lappend moved $box
  }
}

# Move the vias of VDDX west of the split to VDD with their straps
foreach box [vias_of $vddx] {
  lassign [centre $box] x y
  if {$x < $split_x} {
    move_box $box $vdd_wire
    lappend moved $box
  }
}
foreach box $moved {
  odb::dbSBox_destroy $box
}
puts "grid: [llength $moved] VDDX shapes given to VDD"

# Take VSS's vias as the models of VDD's new ones, by the layers they join and
# the width of their M8 strap
set widths {}
foreach strap [straps_of $vss $m8] {
  dict set widths [expr {([$strap yMin] + [$strap yMax]) / 2}] [expr {[$strap yMax] - [$strap yMin]}]
}
set stacks {}
foreach box [vias_of $vss] {
  lassign [centre $box] x y
  if {[dict exists $widths $y]} {
    dict set stacks "$x,$y" [join [via_layers $box] -] $box
  }
}

# Keep the pads that the grid builder adds on the middle layers of a stack,
# so that the stack's metal there stays one rectangle
set pads {}
foreach layer [list [$tech findLayer M6] [$tech findLayer M7]] {
  foreach box [straps_of $vss $layer] {
    lassign [centre $box] x y
    if {[dict exists $stacks "$x,$y"]} {
      dict lappend pads "$x,$y" [list $layer [expr {[$box xMin] - $x}] [expr {[$box yMin] - $y}] \
        [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]]
    }
  }
}

# Copy each stack whole from one crossing, so that the pads of its vias on
# the middle layers match
set models {}
dict for {place vias} $stacks {
  set width [dict get $widths [lindex [split $place ,] 1]]
  foreach group {{M8-M9} {M5-M6 M6-M7 M7-M8}} {
    if {[dict exists $models "[lindex $group 0]-$width"]} {
      continue
    }
    set complete 1
    foreach pair $group {
      if {![dict exists $vias $pair]} {
        set complete 0
      }
    }
    if {$complete} {
      foreach pair $group {
        dict set models "$pair-$width" [dict get $vias $pair]
      }
      if {[dict exists $pads $place]} {
        dict set models "pads-[lindex $group 0]-$width" [dict get $pads $place]
      } else {
        dict set models "pads-[lindex $group 0]-$width" {}
      }
    }
  }
}

# Give the M9 straps under each VSS pad to VSS for the pad's row. Over the
# partitions VDDX and VSS pads alternate along each row and column of bumps,
# and in the band VDD has the outline's two pads and VSS the others, so that
# every pad covers the five straps of its column with its own net.
set vss_wire [lindex [$vss getSWires] 0]
set pitch [expr {round($::outline(bump_pitch) * $dbu)}]
set reach [expr {round($::outline(bump_pad) / 2 * $dbu)}]
set bump_x0 [expr {round($::outline(bump_x0) * $dbu)}]
set row_split [expr {round(($::outline(bump_y0) + $::outline(bump_pitch) / 2) * $dbu)}]
set bounds [list [list -1 [expr {$row_split - $gap / 2}]] \
  [list [expr {$row_split + $gap / 2}] $split_y] [list $split_y [[$block getDieArea] yMax]]]
set given 0
set vias_moved 0
for {set column 0} {$column < round($::outline(bump_columns))} {incr column} {
  set x [expr {$bump_x0 + $column * $pitch}]
  foreach row {0 1 2} from [list $vddx $vddx $vdd] {
    set pad_net [expr {$row < 2 ? (($row + $column) % 2 ? "VSS" : "VDDX") : ($column in $::outline(band_vdd_columns) ? "VDD" : "VSS")}]
    if {$pad_net ne "VSS"} {
      continue
    }
    lassign [lindex $bounds $row] low high
    set from_wire [lindex [$from getSWires] 0]
    foreach box [straps_of $from $m9] {
      if {[$box xMin] < $x - $reach || [$box xMax] > $x + $reach} {
        continue
      }
      set part_low [expr {max([$box yMin], $low)}]
      set part_high [expr {min([$box yMax], $high)}]
      if {$part_low >= $part_high} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$y1 < $part_low - $gap} {
        odb::dbSBox_create $from_wire $m9 $x1 $y1 $x2 [expr {$part_low - $gap}] STRIPE
      }
      if {$y2 > $part_high + $gap} {
        odb::dbSBox_create $from_wire $m9 $x1 [expr {$part_high + $gap}] $x2 $y2 STRIPE
      }
      odb::dbSBox_create $vss_wire $m9 $x1 $part_low $x2 $part_high STRIPE
      odb::dbSBox_destroy $box
      incr given

      # Move the strap's vias of that stretch to the VSS straps of M8 below it
      foreach via [vias_of $from] {
        lassign [centre $via] via_x via_y
        if {[via_layers $via] eq {M8 M9} && $via_x > $x1 && $via_x < $x2
            && [$via yMax] > $part_low - $gap && [$via yMin] < $part_high + $gap} {
          odb::dbSBox_destroy $via
        }
      }
      foreach strap [straps_of $vss $m8] {
        set via_x [expr {($x1 + $x2) / 2}]
        set via_y [expr {([$strap yMin] + [$strap yMax]) / 2}]
        set key "M8-M9-[expr {[$strap yMax] - [$strap yMin]}]"
        if {[$strap yMin] < $part_low || [$strap yMax] > $part_high || $via_x < [$strap xMin] || $via_x > [$strap xMax]} {
          continue
        }
        if {![dict exists $models $key]} {
          error "grid: no VSS via $key to copy"
        }
        set model [dict get $models $key]
        if {[$model getBlockVia] ne "NULL"} {
          odb::dbSBox_create $vss_wire [$model getBlockVia] $via_x $via_y STRIPE
        } else {
          odb::dbSBox_create $vss_wire [$model getTechVia] $via_x $via_y STRIPE
        }
        incr vias_moved
      }
    }
  }
}
puts "grid: $given M9 strap stretches under VSS pads given to VSS, with $vias_moved M8 to M9 vias"

# Join VDD's M9 and M8 straps, and its M5 and M8 straps, where they cross
# and no via stands yet
set taken {}
foreach box [vias_of $vdd] {
  dict set taken "[join [centre $box] ,],[join [via_layers $box] -]" 1
}
proc add_vias {lower upper stack} {
  global vdd vdd_wire models taken m9 unmodelled
  set added 0
  foreach low [straps_of $vdd $lower] {
    foreach high [straps_of $vdd $upper] {
      set vertical [expr {$upper eq $m9 ? $high : $low}]
      set horizontal [expr {$upper eq $m9 ? $low : $high}]
      set x [expr {([$vertical xMin] + [$vertical xMax]) / 2}]
      set y [expr {([$horizontal yMin] + [$horizontal yMax]) / 2}]
      if {$x < [$horizontal xMin] || $x > [$horizontal xMax] || $y < [$vertical yMin] || $y > [$vertical yMax]} {
        continue
      }
      if {[dict exists $taken "$x,$y,[lindex $stack end]"]} {
        continue
      }
      set width [expr {[$horizontal yMax] - [$horizontal yMin]}]
      if {![dict exists $models "[lindex $stack 0]-$width"]} {
        incr unmodelled
        continue
      }
      foreach pair $stack {
        set key "$pair-$width"
        if {![dict exists $models $key]} {
          error "grid: no VSS via $key to copy"
        }
        set via [dict get $models $key]
        if {[$via getBlockVia] ne "NULL"} {
          odb::dbSBox_create $vdd_wire [$via getBlockVia] $x $y STRIPE
        } else {
          odb::dbSBox_create $vdd_wire [$via getTechVia] $x $y STRIPE
        }
      }
      foreach pad [dict get $models "pads-[lindex $stack 0]-$width"] {
        lassign $pad layer x1 y1 x2 y2
        odb::dbSBox_create $vdd_wire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
      }
      dict set taken "$x,$y,[lindex $stack end]" 1
      incr added
    }
  }
  return $added
}
set unmodelled 0
puts "grid: [add_vias $m8 $m9 {M8-M9}] M8 to M9 crossings of VDD joined"
puts "grid: [add_vias $m5 $m8 {M5-M6 M6-M7 M7-M8}] M5 to M8 crossings of VDD joined"
puts "grid: $unmodelled crossings of VDD left open, with no VSS via of their M8 width to copy"

# Make the M9 straps the supply pins
foreach net [list $vdd $vddx $vss] {
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    set port [odb::dbBTerm_create $net [$net getName]]
    $port setIoType INOUT
  }
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  $port setSigType [$net getSigType]
  foreach box [straps_of $net $m9] {
    set pin [odb::dbBPin_create $port]
    odb::dbBox_create $pin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $pin setPlacementStatus FIRM
  }
  puts "grid: [llength [$port getBPins]] M9 pins of [$net getName]"
}
