# Spare cell report of both levels

set out_file $::env(OUT_FILE)
set rows {}

# Collect a level's spares from its final database
proc collect {level file supply_map} {
  if {![file readable $file]} {
    puts "spare_report: FAIL missing input $file"
    exit 1
  }
  read_db $file
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set found 0
  foreach inst [$block getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    set supply ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
        set supply [[$iterm getNet] getName]
      }
    }
    if {$supply eq ""} {
      puts "spare_report: FAIL [$inst getName] has no power net"
      exit 1
    }
    if {[dict exists $supply_map $supply]} {
      set supply [dict get $supply_map $supply]
    }
    # Free while every data input sits on the cluster's tie nets; used once
    # an ECO has moved one (a flop's clock pin is on the clock from the start)
    regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster
    set use tie
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in [list ${cluster}_lo ${cluster}_hi]} {
        if {$use eq "tie"} {
          set use free
        }
      } else {
        set use used
      }
    }
    lassign [$inst getLocation] x y
    lappend ::rows [list $level [$inst getName] [[$inst getMaster] getName] \
      [format %.3f [expr {$x / $dbu}]] [format %.3f [expr {$y / $dbu}]] [$inst getOrient] $supply $use]
    incr found
  }
  if {$found == 0} {
    puts "spare_report: FAIL no spare cell in $level"
    exit 1
  }
  puts "spare_report: $found spare cells in $level"
  ord::clear
}

# The partition's VDD is the die's VDDX
collect tce_part $::env(PART_DB) {VDD VDDX}
collect tce_top $::env(TOP_DB) {}

set out [open $out_file w]
puts $out [join {level instance cell x_um y_um orient supply use} "\t"]
foreach row $rows {
  puts $out [join $row "\t"]
}
close $out
set used [llength [lsearch -all -index 7 $rows used]]
puts "spare_report: [llength $rows] rows in $out_file, $used used by an ECO"
