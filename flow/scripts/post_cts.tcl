# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell whether a cell of the tree reaches the clock port through buffers
# alone, so that no clock gate or inverter lies between them
proc on_free_tree {inst} {
  while {[regexp {^BUF} [[$inst getMaster] getName]]} {
    set driver "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] > 0} {
          return 1
        }
        foreach load [$net getITerms] {
          if {[$load isOutputSignal]} {
            set driver [$load getInst]
          }
        }
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst $driver
  }
  return 0
}

# Find the leaf nets of the free tree, which clock registers straight from a
# buffer that the clock port reaches through buffers alone. A leaf behind a
# clock gate would stop the macro's clock with the gate.
set leaves {}
foreach net [$block getNets] {
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF?[HL]} [$master getName]]} {
      incr registers
    }
  }
  if {$registers == 0 || $driver eq "NULL"} {
    continue
  }
  if {![on_free_tree $driver]} {
    continue
  }
  lappend leaves $driver
}
if {[llength $leaves] == 0} {
  error "clock tree: no leaf net of the register tree"
}

# Group the macro clock pins that the tree hook took off, by macro
set macro_pins {}
foreach pin $::macro_clock_pins {
  lassign $pin inst_name pin_name
  dict lappend macro_pins $inst_name $pin_name
}

# Give each macro a buffer of its own beside the leaf buffer nearest to it,
# on the same net, so that the macro is clocked at the registers' latency.
# The two clock pins of a macro load 50 fF, about twice a whole leaf, which
# would slow the edges of every register on that leaf.
set index 0
dict for {inst_name pin_names} $macro_pins {
  set inst [$block findInst $inst_name]
  set iterms [lmap pin_name $pin_names {$inst findITerm $pin_name}]
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $iterms]}]
  set y [expr {$sum_y / [llength $iterms]}]

  set nearest "NULL"
  set nearest_distance 0
  foreach driver $leaves {
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set input_net "NULL"
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
    }
  }

  set buffer [odb::dbInst_create $block [$nearest getMaster] "macro_clock_buffer_$index"]
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Place the buffer 2.5 um off the pin edge, on the side of the logic
  set macro_box [$inst getBBox]
  set offset [expr {round(2.5 * $dbu)}]
  if {$x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$x + $offset}]
  } else {
    set buffer_x [expr {$x - $offset - [[$buffer getMaster] getWidth]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "clock tree: $inst_name on macro_clock_buffer_$index beside [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
  incr index
}

# Buffer each output port that a gate drives, which the scan stitch leaves
# on the chains' ends
set port_index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set box [$bterm getBBox]
      set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
        -buffer_name "port_buffer_$port_index" -net_name "port_net_$port_index"
      puts "clock tree: buffered output [$bterm getName]"
      incr port_index
    }
  }
}

# Join the new cells to the supplies
global_connect

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the built tree, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
