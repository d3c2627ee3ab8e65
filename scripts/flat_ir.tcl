# Flat static IR drop session

set out_dir $::env(OUT_DIR)
set rails $::env(RAILS)
set supply $::env(SUPPLY_V)
set platform $::env(FLOW_HOME)/platforms/asap7
set start [clock milliseconds]

proc progress {text} {
  puts [format "flat_ir: \[%5.1f s\] %s" [expr {([clock milliseconds] - $::start) / 1000.0}] $text]
  flush stdout
}

proc stop {text} {
  puts "flat_ir: FAIL $text"
  exit 1
}

# Check every input
set rc_file $platform/setRC.tcl
foreach file [list $::env(FLAT_DEF) $::env(CELLS_FILE) $rc_file {*}$::env(LEF_FILES)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set_thread_count $::env(THREADS)

# Read the flat layout
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(FLAT_DEF)
set block [ord::get_db_block]
progress "read [llength [$block getInsts]] instances"

# Read the platform's wire and via resistance
set per_um {}
set per_cut {}
set rc [open $rc_file]
while {[gets $rc line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_um $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}
close $rc

# Set the sheet and cut resistance of every layer. The technology LEF has
# none, and set_layer_rc needs a Liberty file, with which the solver's VDD
# drop grew about a hundredfold at the same total power. setRC.tcl gives kOhm
# per um of minimum-width wire, so that value times the width is the sheet
# resistance.
# setRC.tcl stops at M7 and V8, so M8, M9 and Pad take M7's sheet resistance
# and V9 takes V8's, as in the sign-off. The OpenRCX rules' M8 and M9 values
# are 16% and 11% lower, and with them the top's drop read 8 to 9% under the
# sign-off's on the same layout.
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set sheet {}
set cut {}
for {set level 1} {$level <= [$tech getRoutingLayerCount]} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  if {[dict exists $per_um $name]} {
    set sheet [expr {[dict get $per_um $name] * 1000.0 * [$layer getWidth] / $dbu}]
    set origin [format "%.4g kOhm/um" [dict get $per_um $name]]
  } elseif {$sheet eq ""} {
    stop "no resistance for $name in $rc_file"
  } else {
    set origin "as the layer below"
  }
  $layer setResistance $sheet
  set text [format "%s: %.4f ohm/sq (%s)" $name $sheet $origin]
  set via [$layer getUpperLayer]
  if {$via ne "NULL" && [$via getType] eq "CUT"} {
    if {[dict exists $per_cut [$via getName]]} {
      set cut [expr {[dict get $per_cut [$via getName]] * 1000.0}]
      set origin "setRC.tcl"
    } elseif {$cut eq ""} {
      stop "no resistance for [$via getName] in $rc_file"
    } else {
      set origin "as the via below"
    }
    $via setResistance $cut
    append text [format ", %s %.1f ohm a cut (%s)" [$via getName] [$via getResistance] $origin]
  }
  progress $text
}

# Assign each instance its power on the workload
set cells [open $::env(CELLS_FILE)]
gets $cells header
if {[lrange [split $header \t] 0 0] ne "instance" || [lindex [split $header \t] 7] ne "power_w"} {
  stop "unexpected header in $::env(CELLS_FILE)"
}
set assigned 0
set total 0.0
while {[gets $cells line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set power [lindex $fields 7]
  if {[$block findInst $name] eq "NULL"} {
    stop "$name of the power data is not in the flat layout"
  }
  set_pdnsim_inst_power -inst $name -power $power
  incr assigned
  set total [expr {$total + $power}]
}
close $cells
if {$assigned != [llength [$block getInsts]]} {
  stop "$assigned of [llength [$block getInsts]] instances have power"
}
progress [format "assigned %d instances %.3f mW" $assigned [expr {$total * 1e3}]]

# Solve each rail from its bump feed points
set failed {}
foreach rail $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    stop "no net $rail"
  }
  set_pdnsim_net_voltage -net $rail -voltage [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]
  progress "solving $rail"
  puts "flat_ir: rail $rail begin"
  set error_file $out_dir/$rail.errors.txt
  if {[catch {analyze_power_grid -net $rail -voltage_file $out_dir/$rail.voltage.csv \
                -error_file $error_file} message]} {
    puts "flat_ir: rail $rail did not solve: $message"
    lappend failed $rail
  } else {
    progress "solved $rail"
  }
  puts "flat_ir: rail $rail end"

  # Count the faults that the solver wrote
  if {[file exists $error_file]} {
    set faults [open $error_file]
    set counts {}
    while {[gets $faults line] >= 0} {
      if {[regexp {^violation type: (.*)$} $line -> kind]} {
        dict incr counts $kind
      }
    }
    close $faults
    dict for {kind count} $counts {
      puts "flat_ir: FAIL $rail: $count of kind '$kind' in $error_file"
      if {$rail ni $failed} {
        lappend failed $rail
      }
    }
  }
}
if {[llength $failed]} {
  stop "no solution for [join $failed {, }]"
}
progress "done"
