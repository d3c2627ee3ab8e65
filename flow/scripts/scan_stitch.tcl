# Scan chain stitch

set block [ord::get_db_block]

# Chains of each clock domain, by scan port bit
if {$::env(DESIGN_NAME) eq "tce_part"} {
  set chain_ports {core_clk {0 1 2 3 4 5}}
} else {
  set chain_ports {core_clk {24 25 26 27 28 29 30} hclk {31}}
}

# Cells of the scan_en tree and the scan_out gates, and the tree's fan-out
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set fanout 24

# Place the cells once if most are unplaced. The flow's first placement
# skips a design whose pins are all placed.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed * 2 < [llength [$block getInsts]]} {
  global_placement -density $::env(PLACE_DENSITY)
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

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The first stage of a synchronizer is the wrapper's register stage1
proc first_stage {inst} {
  return [regexp {\.stage1(\[\d+\])?\$} [$inst getName]]
}

# Sort cells into columns of equal count, one for each chain, and run each
# chain up and down stripes of its column. A column taken by height alone
# sends most links across its whole width, which the top's band has no
# horizontal tracks for, so the top gives a stripe width in its settings.
proc serpentine {insts columns {stripe 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [centre $inst] 0]}]]
  set count [llength $by_x]
  set ordered {}
  for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set slice [lrange $by_x $first $last]

    # Group the column's cells into stripes, west to east
    set x0 [lindex $slice 0 1]
    set stripes [dict create]
    foreach item $slice {
      lassign $item inst x
      set index [expr {$stripe > 0 ? int(($x - $x0) / ($stripe * $dbu)) : 0}]
      dict lappend stripes $index $inst
    }

    # Run up one stripe and down the next
    set chain {}
    foreach index [lsort -integer [dict keys $stripes]] {
      set by_y [lsort -integer -index 1 [lmap inst [dict get $stripes $index] {list $inst [lindex [centre $inst] 1]}]]
      if {($index + $column) % 2} {
        set by_y [lreverse $by_y]
      }
      lappend chain {*}[lmap item $by_y {lindex $item 0}]
    }
    lappend ordered $chain
  }
  return $ordered
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_ports $port]} {
    error "scan: [$inst getName] is clocked from '$port', which has no chain"
  }
  dict lappend domains $port $inst
}

# Stitch each domain's flops into its chains, one column of the die each
set stripe [expr {[info exists ::env(SCAN_STRIPE_WIDTH)] ? $::env(SCAN_STRIPE_WIDTH) : 0}]
set scan_mode [port_net scan_mode]
dict for {port bits} $chain_ports {
  if {![dict exists $domains $port]} {
    error "scan: no flop on $port"
  }
  set chains [serpentine [dict get $domains $port] [llength $bits] $stripe]
  foreach bit $bits chain $chains {
    # Move a synchronizer's first stage off the end of the chain
    set last [expr {[llength $chain] - 1}]
    if {[first_stage [lindex $chain $last]]} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {![first_stage [lindex $chain $index]]} {
          set end [lindex $chain $last]
          lset chain $last [lindex $chain $index]
          lset chain $index $end
          break
        }
      }
    }

    # Chain the flops from scan_in through each QN to SI
    set previous [port_net "scan_in\[$bit\]"]
    foreach inst $chain {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan_q"]
    }

    # Gate the chain's end with scan_mode into scan_out
    set bterm [$block findBTerm "scan_out\[$bit\]"]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
      $bterm disconnect
    }
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$bit"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    set out [odb::dbNet_create $block "scan_out_gated_$bit"]
    [$gate findITerm Y] connect $out
    $bterm connect $out
    lassign [centre [lindex $chain end]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED

    # Remove the constant that drove the port, and what fed only that
    while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set driver "NULL"
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
      set old "NULL"
      if {$driver ne "NULL"} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set old [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
      }
    }
    puts "scan: chain $bit on $port, [llength $chain] flops"
  }
}

# Drive scan_en through a tree of buffers, each near the sinks it drives
set scan_en [port_net scan_en]
set sinks {}
foreach iterm [$scan_en getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
set level 0
set tree {}
while {[llength $sinks] > $fanout} {
  set groups [serpentine [lmap iterm $sinks {$iterm getInst}] [expr {int(ceil(sqrt([llength $sinks] / double($fanout))))}]]
  set next {}
  set index 0
  foreach column $groups {
    for {set first 0} {$first < [llength $column]} {incr first $fanout} {
      set group [lrange $column $first [expr {$first + $fanout - 1}]]
      set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
      set net [odb::dbNet_create $block "scan_en_${level}_$index"]
      [$buffer findITerm Y] connect $net
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq $scan_en && [$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        lassign [centre $inst] x y
        incr sum_x $x
        incr sum_y $y
      }
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $scan_en
      lappend tree $buffer $net
      lappend next [$buffer findITerm A]
      incr index
    }
  }
  puts "scan: scan_en tree level $level, $index buffers"
  set sinks $next
  incr level
}

# Keep the tree through the placer's buffer removal and later repairs
foreach object $tree {
  $object setDoNotTouch 1
}

# Join the new cells to the supplies
global_connect
