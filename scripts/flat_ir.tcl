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
set rcx_file $platform/rcx_patterns.rules
foreach file [list $::env(FLAT_DEF) $::env(CELLS_FILE) $rc_file $rcx_file {*}$::env(LEF_FILES)] {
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

# Set wire and via resistance on the technology layers. The technology LEF
# has no RESISTANCE RPERSQ on any layer. M1 to M7 and V1 to V8 take the
# platform's setRC.tcl values (kOhm per um of minimum-width wire, kOhm per
# cut). It gives M8 and M9 none, so they take the RESOVER value of the kit's
# OpenRCX rules (rcx_patterns.rules, 0.00844656 and 0.00889465 at minimum
# width, the same in every row of the table), which is in the same unit: the
# rules' M6 and M7 values (0.0118795, 0.0125095) match setRC.tcl's within
# 0.2%. A wire's value times its minimum width is its sheet resistance.
# No Liberty file is read, so set_layer_rc can't be used: with one loaded the
# solver's drop on VDD grew about a hundredfold at the same reported total
# power, as if its cells' own power were used in place of the workload's.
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
set rules [open $rcx_file]
set rcx_text [read $rules]
close $rules
foreach layer {M8 M9} {
  set level [string range $layer 1 end]
  if {![regexp "Metal $level RESOVER 0\\s+DIST count \\d+ width \\S+\\s+(\\S+) (\\S+) (\\S+) (\\S+)" \
          $rcx_text -> width distance coupling resistance]} {
    stop "no RESOVER table of $layer in $rcx_file"
  }
  dict set per_um $layer $resistance
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
for {set level 1} {$level <= 9} {incr level} {
  set layer [$tech findRoutingLayer $level]
  set name [$layer getName]
  if {![dict exists $per_um $name]} {
    stop "no resistance for $name"
  }
  set sheet [expr {[dict get $per_um $name] * 1000.0 * [$layer getWidth] / $dbu}]
  $layer setResistance $sheet
  set text [format "%s: %.4g kOhm/um, %.4f ohm/sq" $name [dict get $per_um $name] $sheet]
  if {$level < 9} {
    set via [$layer getUpperLayer]
    if {![dict exists $per_cut [$via getName]]} {
      stop "no resistance for [$via getName]"
    }
    $via setResistance [expr {[dict get $per_cut [$via getName]] * 1000.0}]
    append text [format ", %s %.1f ohm a cut" [$via getName] [$via getResistance]]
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
