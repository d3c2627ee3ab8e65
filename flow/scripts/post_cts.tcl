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
# buffer that the clock port reaches through buffers alone. A leaf behind
# another clock gate would stop the macro's clock with that gate.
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

# Hang each macro's clock gate on the input net of the leaf buffer nearest to
# it, so that the gate stands level with the leaf buffers and the macro is
# clocked at about the registers' latency
foreach gate_name $::macro_gates {
  set gate [$block findInst $gate_name]
  lassign [$gate getLocation] x y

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
  foreach iterm [$nearest getITerms] {
    if {[$iterm isInputSignal]} {
      [$gate findITerm CLK] connect [$iterm getNet]
    }
  }
  puts "clock tree: $gate_name beside [$nearest getName], [expr {$nearest_distance / double($dbu)}] um away"
}

# The tree sized the drivers of those nets without the gates, each of which
# adds a large clock pin and up to 21 um of wire: the reorder buffer's gates
# then took a 62.46 ps edge at TT behind a BUFx6f in the flat clock report,
# against the clock slew limit of 60 ps. Give each such driver the strongest
# clock buffer's size.
set strong_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set resized {}
foreach gate_name $::macro_gates {
  set net [[[$block findInst $gate_name] findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || [dict exists $resized [$driver getName]]} {
      continue
    }
    set old_master [[$driver getMaster] getName]
    if {![regexp {^BUF} $old_master]} {
      error "clock tree: the net of $gate_name is driven by [$driver getName], not a buffer"
    }
    dict set resized [$driver getName] $old_master
    if {$old_master ne [$strong_buffer getName]} {
      $driver swapMaster $strong_buffer
    }
    puts "clock tree: [$driver getName] drives register file gates, $old_master to [$strong_buffer getName]"
  }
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
