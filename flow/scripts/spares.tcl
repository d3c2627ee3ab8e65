# Spare cells: clusters of the design's own kinds, placed after global
# placement and before the clock tree
#
# The plan (Spare cells) gives the mix, the count, the pitch and the reasons.
# Each cluster holds the whole mix and two tie cells: TIELO ties the inputs of
# the inverters, the buffer, the NOR2 and XOR2 gates, the AND-OR-invert and
# the data, scan-in and scan-enable pins of the scan flops, TIEHI those of the
# NAND2, AND2 and OR-AND-invert gates. Outputs stay open. The flops are clocked
# from core_clk ahead of the clock tree, so that they become sinks of an
# ungated branch and load a known 0 after the first edge, as the four-state
# power simulation wants of every always-on flop. Gates, ties and tie nets are
# dont-touch, so that repair neither resizes nor removes them. The flops are
# left free, since a dont-touch flop stops the clock tree builder; the region
# check counts every kind after the final stage.
#
# Sites follow the floorplan:
# - tce_part: a grid of 2 columns by 5 rows over the logic between the west
#   and east macro stacks, and one cluster in each gap of a macro stack that
#   is taller than 10 um (the gaps between the staging and reorder-buffer
#   macros, which hold logic);
# - tce_top: 2 rows by 9 columns in the north band, clear of the two lowest
#   rows that hold the partitions' clamps; 6 in the south strip, in the strip's
#   fence with the clamps and port buffers; 3 in each channel between
#   partitions, at a quarter, a half and three quarters of its height. The
#   strip's and the channels' clusters hold no flops: a clocked flop there
#   pulls the clock tree down a channel, far from the VDD bumps, and such a
#   buffer dropped VDD by 1.7 to 2.3%.
# Each cluster is laid out row by row around its site, west to east, and the
# detailed placement of the next stage legalizes it with the rest. Names are
# spare_cNN_KIND (cluster NN, numbered in site order), its tie nets
# spare_cNN_lo and spare_cNN_hi.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set level $::env(DESIGN_NAME)

# Kinds of a cluster: name, master, tie of its inputs
set mix {
  sdff0  SDFHx1_ASAP7_75t_R  lo
  sdff1  SDFHx1_ASAP7_75t_R  lo
  inv0   INVx1_ASAP7_75t_R   lo
  inv1   INVx1_ASAP7_75t_R   lo
  buf    BUFx2_ASAP7_75t_R   lo
  nand0  NAND2x1_ASAP7_75t_R hi
  nand1  NAND2x1_ASAP7_75t_R hi
  nor0   NOR2x1_ASAP7_75t_R  lo
  nor1   NOR2x1_ASAP7_75t_R  lo
  and    AND2x2_ASAP7_75t_R  hi
  aoi    AOI21x1_ASAP7_75t_R lo
  oai    OAI22x1_ASAP7_75t_R hi
  xor    XOR2x2_ASAP7_75t_R  lo
}
set tie_lo TIELOx1_ASAP7_75t_R
set tie_hi TIEHIx1_ASAP7_75t_R

proc um {value} {
  expr {$value / double($::dbu)}
}

proc dbu {value} {
  expr {round($value * $::dbu)}
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

foreach {kind master_name tie} [concat $mix [list tielo $tie_lo - tiehi $tie_hi -]] {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: the database already holds [$inst getName]"
  }
}

lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# Sites of the clusters, in um, with the group that a cluster joins ("" for
# none) and whether it holds flops
set sites {}
if {$level eq "tce_part"} {
  set mid [expr {($core_x0 + $core_x1) / 2}]
  set west {}
  set east {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [box_um [$inst getBBox]]
    if {([lindex $box 0] + [lindex $box 2]) / 2 < $mid} {
      lappend west $box
    } else {
      lappend east $box
    }
  }
  if {[llength $west] == 0 || [llength $east] == 0} {
    error "spares: expected macros on both sides of the partition"
  }
  set x0 [tcl::mathfunc::max {*}[lmap box $west {lindex $box 2}]]
  set x1 [tcl::mathfunc::min {*}[lmap box $east {lindex $box 0}]]
  for {set row 0} {$row < 5} {incr row} {
    set y [expr {$core_y0 + ($row + 0.5) * ($core_y1 - $core_y0) / 5}]
    for {set column 0} {$column < 2} {incr column} {
      lappend sites [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / 2}] $y "" 1]
    }
  }
  foreach stack [list $west $east] {
    set stack [lsort -real -index 1 $stack]
    set bottom $core_y0
    foreach box [concat $stack [list [list [lindex $stack 0 0] $core_y1 [lindex $stack 0 2] $core_y1]]] {
      if {[lindex $box 1] - $bottom > 10.0} {
        lappend sites [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
          [expr {($bottom + [lindex $box 1]) / 2}] "" 1]
      }
      set bottom [lindex $box 3]
    }
  }
} else {
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tce_part"} {
      lappend parts [box_um [$inst getBBox]]
    }
  }
  set parts [lsort -real -index 0 $parts]
  if {[llength $parts] != 4} {
    error "spares: expected 4 partitions, found [llength $parts]"
  }
  set row_y0 [tcl::mathfunc::min {*}[lmap box $parts {lindex $box 1}]]
  set row_y1 [tcl::mathfunc::max {*}[lmap box $parts {lindex $box 3}]]
  # North band, above the two rows of the partitions' clamps
  set band_y0 [expr {$row_y1 + 0.54}]
  foreach fraction {0.25 0.75} {
    set y [expr {$band_y0 + $fraction * ($core_y1 - $band_y0)}]
    for {set column 0} {$column < 9} {incr column} {
      lappend sites [list [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / 9}] $y "" 1]
    }
  }
  # South strip, in the fence of the clamps
  set strip [$block findGroup strip_clamps]
  if {$strip eq "NULL"} {
    error "spares: no group strip_clamps"
  }
  set y [expr {($core_y0 + $row_y0) / 2}]
  for {set column 0} {$column < 6} {incr column} {
    lappend sites [list [expr {$core_x0 + ($column + 0.5) * ($core_x1 - $core_x0) / 6}] $y strip_clamps 0]
  }
  # Channels between the partitions
  for {set index 1} {$index < 4} {incr index} {
    set x [expr {([lindex $parts [expr {$index - 1}] 2] + [lindex $parts $index 0]) / 2}]
    foreach fraction {0.25 0.5 0.75} {
      lappend sites [list $x [expr {$row_y0 + $fraction * ($row_y1 - $row_y0)}] "" 0]
    }
  }
}

# Rows by origin, for laying the clusters out
set rows {}
foreach row [$block getRows] {
  set box [box_um [$row getBBox]]
  lappend rows [list {*}$box [$row getOrient] [um [[$row getSite] getWidth]]]
}

# Lay out one cluster around (x, y): fill the row nearest to y from about the
# cluster's half width west of x, then the rows above and below in turn, each
# only within its own extent
proc lay_out {insts x y} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [um [[$inst getMaster] getWidth]]}]
  }
  set width [expr {max(2.0, $total / 3.0)}]
  set candidates {}
  foreach row $::rows {
    lassign $row rx0 ry0 rx1 ry1 orient site
    if {$x < $rx0 || $x > $rx1} {
      continue
    }
    lappend candidates [list [expr {abs(($ry0 + $ry1) / 2 - $y)}] $row]
  }
  set candidates [lsort -real -index 0 $candidates]
  set queue $insts
  foreach candidate $candidates {
    if {[llength $queue] == 0} {
      break
    }
    lassign [lindex $candidate 1] rx0 ry0 rx1 ry1 orient site
    set start [expr {max($rx0, min($x - $width / 2, $rx1 - $width))}]
    set start [expr {$rx0 + round(($start - $rx0) / $site) * $site}]
    set cursor $start
    set left {}
    foreach inst $queue {
      set w [um [[$inst getMaster] getWidth]]
      if {$cursor + $w <= $rx1 + 0.0005 && $cursor - $start < $width + 0.0005} {
        $inst setOrient $orient
        $inst setLocation [dbu $cursor] [dbu $ry0]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $w}]
      } else {
        lappend left $inst
      }
    }
    set queue $left
  }
  if {[llength $queue] > 0} {
    error "spares: no row for [llength $queue] cells near ([format %.2f $x], [format %.2f $y])"
  }
}

set counts {}
set number 0
foreach site $sites {
  lassign $site x y group_name flops
  set prefix [format spare_c%02d $number]
  set clock [[$block findBTerm core_clk] getNet]
  set lo [odb::dbNet_create $block ${prefix}_lo]
  set hi [odb::dbNet_create $block ${prefix}_hi]
  set insts {}
  foreach {kind master_name tie} [concat [list tielo $tie_lo - tiehi $tie_hi -] $mix] {
    if {!$flops && [string match sdff* $kind]} {
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_$kind]
    lappend insts $inst
    dict incr counts $master_name
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $lo
      } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $hi
      } elseif {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
        $iterm connect $clock
      } elseif {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "hi" ? $hi : $lo}]
      }
    }
    if {![string match sdff* $kind]} {
      $inst setDoNotTouch 1
    }
  }
  $lo setDoNotTouch 1
  $hi setDoNotTouch 1
  if {$group_name ne ""} {
    set group [$block findGroup $group_name]
    foreach inst $insts {
      $group addInst $inst
    }
  }
  lay_out $insts $x $y
  puts [format "spares: %s at (%.2f, %.2f)%s" $prefix $x $y [expr {$group_name ne "" ? " in $group_name" : ""}]]
  incr number
}

# Join the spares to the supplies by the level's rules, and check them
global_connect
set unpowered 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered > 0} {
  error "spares: $unpowered supply pins of spares left unconnected"
}

set total 0
dict for {master_name count} $counts {
  puts [format "spares: %5d %s" $count $master_name]
  incr total $count
}
puts "spares: $total cells in $number clusters"

orfs_write_db $::env(RESULTS_DIR)/3_3_place_spares.odb
