# Floorplan and scan check

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set project [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/asap7

set longest_chain 1100

set passed 0
set failed 0

proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass $name: $detail"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $name: $detail"
  }
}

# Read the flow's settings of the level
set settings {}
set config [open $project/flow/$level/config.mk]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
source $build/flow/outline.tcl
set utilization_target [expr {$level eq "tce_part" ? $::outline(part_utilization) : $::outline(top_utilization)}]
set utilization_low [expr {$utilization_target - 0.03}]
set utilization_high [expr {$utilization_target + 0.08}]

# Read the placed level
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "tce_top"} {
  read_lef $build/tce_part/routed/tce_part.lef
}
read_def $build/$level/3_3_place_gp.def
puts "check_floorplan: $level from $build/$level/3_3_place_gp.def"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# Sort the instances into macros, taps and standard cells
set macros {}
set taps {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} {
    lappend macros $inst
  } elseif {$type eq "CORE_WELLTAP"} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc centre_of {object} {
  lassign [box_of $object] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc area_of {box} {
  lassign $box x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Check the outline
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {$level eq "tce_part"} {
  check outline [expr {abs($die_width - $::outline(part_width)) < 0.01 && abs($die_height - $::outline(part_height)) < 0.01}] \
    [format "die %.3f x %.3f um, derived %.3f x %.3f" $die_width $die_height $::outline(part_width) $::outline(part_height)]
} else {
  check outline [expr {abs($die_width / $die_height - 1.6) < 0.02}] \
    [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
}

# Check each region's utilization
proc cell_area_in {regions} {
  set area 0.0
  foreach inst $::cells {
    lassign [centre_of $inst] x y
    foreach region $regions {
      if {[inside $x $y $region]} {
        set area [expr {$area + [area_of [box_of $inst]]}]
        break
      }
    }
  }
  return $area
}

if {$level eq "tce_part"} {
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of [box_of $inst]]}]
  }
  set utilization [expr {([cell_area_in [list $core_box]] + $macro_area) / [area_of $core_box]}]
  check utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "cells and macros %.1f%% of the core, start %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
} else {
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set row_top [expr {$::outline(part_y) + $::outline(part_height)}]
  set band [list $core_x0 $row_top $core_x1 $core_y1]
  set column [list $core_x0 $::outline(part_y) [expr {$core_x0 + $::outline(column)}] $row_top]
  set strip [list $core_x0 $core_y0 $core_x1 $::outline(part_y)]
  set held [expr {[area_of $band] + [area_of $column]}]
  set utilization [expr {[cell_area_in [list $band $column]] / $held}]
  check utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
    [format "band and column %.1f%%, start %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_target}]]
  set strip_use [expr {[cell_area_in [list $strip]] / [area_of $strip]}]
  check strip [expr {$strip_use <= $utilization_high}] [format "south strip %.1f%%" [expr {100 * $strip_use}]]

  # The clamps of the shared-memory ports must stand in the strip
  set clamps 0
  set outside 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^smem[0-3]_} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        incr clamps
        lassign [centre_of [$iterm getInst]] x y
        if {![inside $x $y $strip]} {
          incr outside
        }
      }
    }
  }
  check strip_clamps [expr {$clamps > 0 && $outside == 0}] "$outside of $clamps shared-memory clamps outside the strip"
}

# Check the keep-outs: macros and channels, and the rows kept out of the halos
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set macro_boxes [lmap inst $macros {box_of $inst}]
set keepouts $macro_boxes
if {$level eq "tce_top"} {
  set channels {}
  set blocked 0

  # Each channel's row pieces keep a tap at each end outside the blockage
  set tap_width [um [[[lindex $taps 0] getMaster] getWidth]]
  set inset [expr {$halo_x + $tap_width + 0.01}]
  for {set index 1} {$index < 4} {incr index} {
    set left [expr {$::outline(part_x[expr {$index - 1}]) + $::outline(part_width)}]
    set right $::outline(part_x$index)
    set channel [list $left $::outline(part_y) $right [expr {$::outline(part_y) + $::outline(part_height)}]]
    lappend channels $channel
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq "NULL"} {
        lassign [box_of $blockage] b0 c0 b1 c1
        lassign $channel x0 y0 x1 y1
        if {$b0 <= $x0 + $inset && $b1 >= $x1 - $inset && $c0 <= $y0 + 0.01 && $c1 >= $y1 - 0.01} {
          incr blocked
        }
      }
    }
    check channel_width [expr {$right - $left <= 10.0 && $right > $left}] [format "channel %d %.3f um" $index [expr {$right - $left}]]
  }
  check channel_blockages [expr {$blocked == 3}] "$blocked of 3 channels blocked"
  lappend keepouts {*}$channels
}

# Global placement leaves some cells over keep-outs for legalization to move,
# so at most 1% of the cell area may lie there at this stage
set cell_area 0.0
set kept_out 0.0
set on_macro 0
foreach inst $cells {
  set box [box_of $inst]
  set cell_area [expr {$cell_area + [area_of $box]}]
  lassign [centre_of $inst] x y
  foreach keepout $keepouts {
    if {[inside $x $y $keepout]} {
      incr on_macro
      set kept_out [expr {$kept_out + [area_of $box]}]
      break
    }
  }
}
check keepout_cells [expr {$kept_out <= 0.01 * $cell_area}] \
  [format "%d cells, %.2f%% of the cell area, over a macro or channel" $on_macro [expr {100 * $kept_out / $cell_area}]]

set in_halo 0
foreach row [$block getRows] {
  lassign [box_of $row] x0 y0 x1 y1
  foreach box $macro_boxes {
    lassign $box m0 n0 m1 n1
    if {$x0 < $m1 + $halo_x - 0.01 && $x1 > $m0 - $halo_x + 0.01 && $y0 < $n1 + $halo_y - 0.01 && $y1 > $n0 - $halo_y + 0.01} {
      incr in_halo
      break
    }
  }
}
check keepout_rows [expr {$in_halo == 0}] "$in_halo rows within $halo_x x $halo_y um of a macro"

# Check the pin sides and layers
proc edge_of {bterm} {
  set bpin [lindex [$bterm getBPins] 0]
  if {$bpin eq ""} {
    return [list none none 0 0]
  }
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set edge none
  if {[$box yMax] >= [$::die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$::die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$::die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$::die xMax]} {
    set edge east
  }
  return [list $edge $layer $x $y]
}

# Each rule: port pattern, edge, layers, and the span along the edge
if {$level eq "tce_part"} {
  set pin_rules {
    {smem_* south {M5} {}}
    {* north {M5} {}}
  }
} else {
  set row_top [expr {$::outline(part_y) + $::outline(part_height)}]
  set pin_rules [list \
    [list core_clk north {M7} [list [expr {$die_width / 2 - 1}] [expr {$die_width / 2 + 1}]]] \
    [list {l2_req_*} north {M5} {}] \
    [list {l2_ret_*} north {M5} {}] \
    [list {pass_in_*} west {M6} [list $row_top $die_height]] \
    [list {pass_out_*} east {M6} [list $row_top $die_height]] \
    [list {smem_ready} south {M5} {}]]
  for {set index 0} {$index < 4} {incr index} {
    set x0 $::outline(part_x$index)
    set x1 [expr {$x0 + $::outline(part_width)}]
    lappend pin_rules [list "smem${index}_*" south {M5} [list $x0 $x1]]
  }
  foreach pattern {desc_* bar_* ahb_* pwr_* scan_* hclk core_rst_n hresetn} {
    lappend pin_rules [list $pattern west {M4} [list $::outline(west_pin_low) $::outline(west_pin_high)]]
  }
}

set misplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  lassign [edge_of $bterm] edge layer x y
  foreach rule $pin_rules {
    lassign $rule pattern want_edge want_layers span
    if {![string match $pattern $name]} {
      continue
    }
    set along [expr {$want_edge in {north south} ? $x : $y}]
    if {$edge ne $want_edge || $layer ni $want_layers ||
        ([llength $span] == 2 && ($along < [lindex $span 0] || $along > [lindex $span 1]))} {
      lappend misplaced "$name ($edge $layer)"
    }
    break
  }
}

# The return quarters must lie over their partitions
if {$level eq "tce_top"} {
  for {set bit 0} {$bit < 512} {incr bit} {
    set index [expr {$bit / 128}]
    lassign [edge_of [$block findBTerm "l2_ret_data\[$bit\]"]] edge layer x y
    set x0 $::outline(part_x$index)
    if {$x < $x0 || $x > $x0 + $::outline(part_width)} {
      lappend misplaced "l2_ret_data\[$bit\] (not over u_part$index)"
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] misplaced of [llength [$block getBTerms]][expr {[llength $misplaced] ? ", such as [lrange $misplaced 0 2]" : ""}]"

# Check the macros' places and orientations
set illegal {}
foreach inst $macros {
  lassign [box_of $inst] x0 y0 x1 y1
  lassign $core_box c0 d0 c1 d1
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend illegal "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {$x0 < $c0 - 0.001 || $y0 < $d0 - 0.001 || $x1 > $c1 + 0.001 || $y1 > $d1 + 0.001} {
    lappend illegal "[$inst getName] outside the core"
  }
  foreach other $macros {
    if {$other ne $inst} {
      lassign [box_of $other] p0 q0 p1 q1
      if {$x0 < $p1 - 0.001 && $x1 > $p0 + 0.001 && $y0 < $q1 - 0.001 && $y1 > $q0 + 0.001} {
        lappend illegal "[$inst getName] overlaps [$other getName]"
      }
    }
  }
}
check macro_legal [expr {[llength $illegal] == 0}] "[llength $macros] macros[expr {[llength $illegal] ? ": [lrange $illegal 0 2]" : ""}]"

set wrong {}
if {$level eq "tce_part"} {
  lassign $core_box c0 d0 c1 d1
  set middle [expr {($c0 + $c1) / 2}]
  foreach inst $macros {
    lassign [box_of $inst] x0 y0 x1 y1
    set master [[$inst getMaster] getName]
    # The kit's pins are on the west edge, so a macro west of the middle is mirrored
    set want [expr {($x0 + $x1) / 2 < $middle ? "MY" : "R0"}]
    if {[$inst getOrient] ne $want} {
      lappend wrong "[$inst getName] [$inst getOrient], not $want"
    }
    if {$x0 > $c0 + 0.01 && $x1 < $c1 - 0.01} {
      lappend wrong "[$inst getName] not against a side"
    }
    if {$master eq "fakeregfile_128x64" && $y1 < $d1 - 0.5} {
      lappend wrong "[$inst getName] not at the north edge"
    }
    if {$master eq "fakeregfile_64x64" && $y0 > ($d0 + $d1) / 2} {
      lappend wrong "[$inst getName] not in the south half"
    }
  }
  check macro_count [expr {[llength $macros] == 6}] "[llength $macros] macros"
} else {
  set order [lsort -real -index 1 [lmap inst $macros {list [$inst getName] [lindex [box_of $inst] 0]}]]
  set names [lmap item $order {lindex $item 0}]
  check partition_order [expr {$names eq {u_part0 u_part1 u_part2 u_part3}}] "west to east: $names"
  foreach inst $macros {
    if {[$inst getOrient] ne "R0"} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
    if {abs([lindex [box_of $inst] 1] - $::outline(part_y)) > 0.01} {
      lappend wrong "[$inst getName] not on the south strip"
    }
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] "[expr {[llength $wrong] ? [lrange $wrong 0 2] : "all face the logic"}]"

# Check the supplies of every instance
set partitions {}
set unpowered 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$type eq "GROUND"} {
      set want VSS
    } elseif {$master_name eq "tce_part"} {
      set want VDDX
    } else {
      set want VDD
    }
    if {$net eq "NULL" || [$net getName] ne $want} {
      incr unpowered
    }
  }
}
check supplies [expr {$unpowered == 0}] "$unpowered supply pins off their net"

# Check the routing layers of the settings, the pins and the grid
set top_layer [expr {$level eq "tce_part" ? "M6" : "M7"}]
check routing_layers [expr {[dict get $settings MIN_ROUTING_LAYER] eq "M2" && [dict get $settings MAX_ROUTING_LAYER] eq $top_layer}] \
  "[dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER]"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level && [[$bterm getNet] getSigType] ni {POWER GROUND}} {
        incr high_pins
      }
    }
  }
}
check pin_layers [expr {$high_pins == 0}] "$high_pins signal pins above $top_layer"
set grid_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {$layer ne "NULL"} {
        dict set grid_layers [$layer getName] 1
      }
    }
  }
}
set grid_layers [lsort [dict keys $grid_layers]]
if {$level eq "tce_part"} {
  check grid_layers [expr {"M7" ni $grid_layers && "M8" ni $grid_layers && "M9" ni $grid_layers && "M6" in $grid_layers}] "grid on $grid_layers"
} else {
  check grid_layers [expr {"M8" in $grid_layers && "M9" in $grid_layers}] "grid on $grid_layers"
}

# Follow a clock pin back through gates and buffers to its port
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
            set next $input
          }
        }
      }
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Follow a net through buffers and inverters to the scan inputs and gates it reaches
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master_name [[[$iterm getInst] getMaster] getName]
    if {[string match BUF* $master_name] || [string match INV* $master_name]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend loads {*}[loads_through_buffers [$out getNet]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# Follow a net through buffers to the port that it drives, since the top's
# scan outputs have port buffers
proc port_through_buffers {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} {
        set port [port_through_buffers [$out getNet]]
        if {$port ne ""} {
          return $port
        }
      }
    }
  }
  return ""
}

# Check the scan chains from each scan input to its output
if {$level eq "tce_part"} {
  set chain_ports {core_clk {0 1 2 3 4 5}}
} else {
  set chain_ports {core_clk {24 25 26 27 28 29 30} hclk {31}}
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set on_chains 0
dict for {port bits} $chain_ports {
  set lengths {}
  foreach bit $bits {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set domains {}
    set last ""
    set ended ""
    while {$net ne "NULL" && $length <= 4 * $longest_chain} {
      set next "NULL"
      foreach load [loads_through_buffers $net] {
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {$pin eq "SI"} {
          incr length
          dict set domains [clock_port [$inst findITerm CLK]] 1
          set last $inst
          set next [[$inst findITerm QN] getNet]
        } elseif {[string match AND2* [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            set end_port [port_through_buffers $out]
            if {$end_port ne ""} {
              set ended $end_port
            }
          }
        }
      }
      set net $next
    }
    lappend lengths $length
    incr on_chains $length
    set first_stage [expr {$last ne "" && [regexp {\.stage1(\[\d+\])?\$} [$last getName]]}]
    check chain_$bit [expr {$ended eq "scan_out\[$bit\]" && [dict keys $domains] eq $port &&
                            $length > 0 && $length <= $longest_chain && !$first_stage}] \
      "$length flops on [dict keys $domains], ends at [expr {$ended eq "" ? "nothing" : $ended}][expr {$first_stage ? " after a synchronizer's first stage" : ""}]"
  }
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check chain_balance_$port [expr {$spread <= 1}] "lengths $lengths"
}
check chain_cover [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on a chain"

puts "check_floorplan: $level $passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
