# Top clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::strip [$block findGroup strip_clamps]
set strip_box [lindex [[$block findRegion strip_clamps] getBoundaries] 0]
set ::strip_y [expr {([$strip_box yMin] + [$strip_box yMax]) / 2}]

# Give a buffer or inverter whose loads all lie in the south strip, or are
# the partitions' shared-memory pins, to the strip's fence, next to its loads.
# The fence keeps every other cell out, so the buffers of the clamp enable
# and of smem_ready otherwise stand in the band, 120 um from their loads.
proc join_strip_buffers {block} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      set net "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
        continue
      }
      set loads 0
      set sum_x 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set in_strip [expr {[$load getGroup] ne "NULL" && [[$load getGroup] getName] eq "strip_clamps"}]
        set south_pin [expr {[[$load getMaster] isBlock] && [string match smem_* [[$iterm getMTerm] getName]]}]
        if {!$in_strip && !$south_pin} {
          set loads 0
          break
        }
        set box [$iterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr loads
      }
      if {$loads == 0} {
        continue
      }
      $::strip addInst $inst
      $inst setLocation [expr {$sum_x / $loads}] $::strip_y
      incr joined
      set changed 1
    }
  }
  puts "strip: $joined buffers moved into the south strip"
}

# Join the tree's cells to the supplies
global_connect

# Read the constraints again with the tree built, so that the port budgets
# count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
join_strip_buffers $block
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold on the built tree, then legalize
repair_timing_helper
join_strip_buffers $block
detailed_placement
check_placement -verbose
global_connect

# Report the repaired timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
