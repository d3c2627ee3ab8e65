# Clock latency, skew and slew across the hierarchy

set tag clock_report
source [file dirname [info script]]/read_flat.tcl

set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set judged [expr {$corner in $::env(CLOCK_SLEW_CORNERS)}]
set name ${mode}_$corner
set report [open $out_dir/$name.rpt w]
puts $report "Clocks of tce_top, flat, mode $mode, corner $corner"
puts $report ""
puts $report "Latency is the rising edge's arrival at a clock pin, midway between early and late,"
puts $report "with 5% derates on cells and wires. Skew is the largest less the least latency of a"
puts $report "group. Slew is the larger of rise and fall at the slow side. The slew limit of"
puts $report "$slew_limit ps holds at [join $::env(CLOCK_SLEW_CORNERS) {, }][expr {$judged ? "" : ", so here it is reported only"}], at register clock pins and"
puts $report "at every load of a clock net. A driver's slew is its waveform at the output, which"
puts $report "no load sees, so it is reported only."
puts $report ""

proc format_ps {value} {
  format %.2f $value
}

set figures {}
set lines {}
if {$session_ready} {
  # Find the worst slew of each clock's tree over the leaf pins that the
  # clock reaches, at the loads of its nets and at their drivers apart. The
  # fanout walk of the timer stops at the partitions' ports, so every pin is
  # read instead.
  progress "reading slews on the clock trees"
  set tree_worst {}
  foreach clock [all_clocks] {
    foreach kind {load driver} {
      dict set tree_worst [get_name $clock] $kind {0 none 0}
    }
  }
  foreach pin [get_pins -hierarchical *] {
    set on [get_property $pin clocks]
    if {[llength $on] == 0 || [get_property $pin is_hierarchical]} {
      continue
    }
    set kind [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
    set slew [get_property $pin slew_max]
    foreach clock $on {
      set clock_name [get_name $clock]
      lassign [dict get $tree_worst $clock_name $kind] worst worst_name count
      if {$slew > $worst} {
        set worst $slew
        set worst_name [get_full_name $pin]
      }
      dict set tree_worst $clock_name $kind [list $worst $worst_name [incr count]]
    }
  }

  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    progress "measuring $clock_name"

    # Measure latency and skew by group, then over the partitions together
    # and over every flop
    set latencies [register_latencies $clock]
    set partition_flops {}
    set flops {}
    dict for {group pins} $latencies {
      if {$group in $partitions} {
        set partition_flops [dict merge $partition_flops $pins]
      }
      if {$group ne "macros"} {
        set flops [dict merge $flops $pins]
      }
    }
    set rows {}
    foreach group [concat top $partitions partitions flops macros] {
      if {$group eq "partitions"} {
        set pins $partition_flops
      } elseif {$group eq "flops"} {
        set pins $flops
      } elseif {[dict exists $latencies $group]} {
        set pins [dict get $latencies $group]
      } else {
        continue
      }
      if {[dict size $pins] > 0} {
        lappend rows $group [spread $pins]
      }
    }
    puts $report "Clock $clock_name"
    puts $report ""
    puts $report [format "  %-12s %6s %9s %9s %9s %9s" group pins least mean largest skew]
    foreach {group row} $rows {
      lassign $row count least mean largest
      puts $report [format "  %-12s %6d %9.2f %9.2f %9.2f %9.2f" $group $count $least $mean $largest [expr {$largest - $least}]]
      if {$group in {top partitions flops macros}} {
        dict set figures $clock_name $group [list pins $count least_ps [format_ps $least] mean_ps [format_ps $mean] \
          largest_ps [format_ps $largest] skew_ps [format_ps [expr {$largest - $least}]]]
      }
    }
    puts $report ""

    # Take the timer's own skew between registers joined by a path
    foreach check {setup hold} {
      with_output_to_variable text {report_clock_skew -$check -clock $clock -digits 2}
      puts $report $text
      dict set figures $clock_name ${check}_skew_ps none
      if {[regexp "(-?\[\\d.\]+) $check skew" $text -> skew]} {
        dict set figures $clock_name ${check}_skew_ps $skew
      } else {
        problem "the $check skew of $clock_name did not parse"
      }
    }

    # Find the worst slew at register clock pins
    set worst_pin {0 none}
    dict for {group pins} $latencies {
      foreach pin [dict keys $pins] {
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $worst_pin 0]} {
          set worst_pin [list $slew [get_full_name $pin]]
        }
      }
    }
    lassign [dict get $tree_worst $clock_name load] load_slew load_at load_count
    lassign [dict get $tree_worst $clock_name driver] driver_slew driver_at driver_count
    dict set figures $clock_name clock_pin_slew_ps [format_ps [lindex $worst_pin 0]]
    dict set figures $clock_name clock_pin_slew_at [lindex $worst_pin 1]
    dict set figures $clock_name net_load_slew_ps [format_ps $load_slew]
    dict set figures $clock_name net_load_slew_at $load_at
    dict set figures $clock_name driver_slew_ps [format_ps $driver_slew]
    dict set figures $clock_name driver_slew_at $driver_at
    puts $report [format "  worst slew at a register clock pin          %8.2f ps at %s" {*}$worst_pin]
    puts $report [format "  worst slew at a load of the tree, %5d pins %8.2f ps at %s" $load_count $load_slew $load_at]
    puts $report [format "  worst slew at a driver of the tree, %5d pins %6.2f ps at %s (not held)" $driver_count $driver_slew $driver_at]
    puts $report ""
    set over [expr {$judged && max([lindex $worst_pin 0], $load_slew) > $slew_limit}]
    if {$over} {
      problem [format "%s slew %.2f ps at %s is over %s ps" $clock_name {*}[expr {[lindex $worst_pin 0] >= $load_slew ? $worst_pin : [list $load_slew $load_at]}] $slew_limit]
    }

    set spans {}
    foreach group {top partitions} {
      if {[dict exists $figures $clock_name $group]} {
        set span [dict get $figures $clock_name $group]
        lappend spans [format "%s %s to %s (mean %s)" $group [dict get $span least_ps] [dict get $span largest_ps] [dict get $span mean_ps]]
      }
    }
    if {[dict exists $figures $clock_name macros]} {
      lappend spans [format "macros mean %s" [dict get $figures $clock_name macros mean_ps]]
    }
    set skew [expr {[dict exists $figures $clock_name flops] ? [dict get $figures $clock_name flops skew_ps] : "none"}]
    set line "$clock_name latency [join $spans {, }]"
    append line [format "; skew %s, timer's %s setup %s hold; slew %s at pins, %s at loads" \
      $skew [dict get $figures $clock_name setup_skew_ps] \
      [dict get $figures $clock_name hold_skew_ps] [dict get $figures $clock_name clock_pin_slew_ps] \
      [dict get $figures $clock_name net_load_slew_ps]]
    if {!$judged} {
      append line ", not held here"
    } elseif {$over} {
      append line ", over $slew_limit: FAIL"
    } else {
      append line ", within $slew_limit"
    }
    lappend lines $line
  }

  puts $report "Latency over the clock"
  puts $report ""
  with_output_to_variable text {report_clock_latency -digits 2}
  puts $report $text
}

set status [expr {[llength $problems] == 0 && $session_ready ? "pass" : "fail"}]
puts $report "Result: [string toupper $status]"
foreach text $problems {
  puts $report "  $text"
}
close $report

# Write the figures as JSON
set json [open $out_dir/$name.json w]
puts $json "\{"
puts $json "  \"mode\": \"$mode\", \"corner\": \"$corner\", \"status\": \"$status\","
puts $json "  \"slew_limit_ps\": $slew_limit, \"slew_judged\": [expr {$judged ? "true" : "false"}],"
puts $json "  \"clocks\": \{"
set clock_entries {}
dict for {clock_name entry} $figures {
  set fields {}
  dict for {key value} $entry {
    if {$key in {top partitions flops macros}} {
      lappend fields "\"$key\": \{[join [lmap {field number} $value {format {"%s": %s} $field [json_value $number]}] {, }]\}"
    } else {
      lappend fields "\"$key\": [json_value $value]"
    }
  }
  lappend clock_entries "    \"$clock_name\": \{\n      [join $fields ",\n      "]\n    \}"
}
puts $json [join $clock_entries ",\n"]
puts $json "  \},"
puts $json "  \"problems\": \[[join [lmap text $problems {json_value $text}] {, }]\]"
puts $json "\}"
close $json

# Print one summary line for each clock
set summary [open $out_dir/$name.line w]
if {[llength $lines] == 0} {
  set lines [list "not measured"]
}
foreach text $problems {
  lappend lines "FAIL: $text"
}
foreach line $lines {
  set line [format "%-8s %s %s" $mode $corner $line]
  puts $summary $line
  puts "$tag: $line"
}
close $summary
if {$status ne "pass"} {
  exit 1
}
