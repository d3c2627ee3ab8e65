# Flat timing across the hierarchy

set tag flat_timing
source [file dirname [info script]]/read_flat.tcl

set name ${mode}_$corner
set report [open $out_dir/$name.rpt w]
puts $report "Flat timing of tce_top, mode $mode, corner $corner"
puts $report ""
puts $report "Top netlist      $::env(TOP_NETLIST)"
puts $report "Partition        $::env(PART_NETLIST)"
puts $report "Top SPEF         $top_spef"
puts $report "Partition SPEF   $part_spef, read once for each instance"
puts $report "Constraints      $sdc_file, SIGNOFF_MODE=$mode"
puts $report "Libraries        [llength $standard_libs] standard-cell at $corner, macros [join $macro_names {, }] (typical)"
puts $report "Derates          5% early and late on cells and wires, 10% on the macros' delays and checks"
puts $report ""

proc ps {seconds} {
  format %.2f [sta::time_sta_ui $seconds]
}

# Worst slack of the paths from, through or to some pins, or none
proc worst_of {side how pins} {
  set ends [find_timing_paths -path_delay $side $how $pins -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    return none
  }
  return [ps [[lindex $ends 0] slack]]
}


set figures {}
if {$session_ready} {
  set part_cells [get_cells $partitions]
  set into [get_pins -of_objects $part_cells -filter "direction == input"]
  set out_of [get_pins -of_objects $part_cells -filter "direction == output"]

  # Measure the whole design and the crossings of the partition boundary
  progress "timing [llength $into] partition inputs and [llength $out_of] outputs"
  foreach side {max min} check {setup hold} {
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) < 1e-6} {
      dict set figures ${check}_wns_ps [ps $worst]
    } else {
      dict set figures ${check}_wns_ps none
    }
    dict set figures ${check}_tns_ps [ps [sta::total_negative_slack_cmd $side]]
    dict set figures ${check}_violating_endpoints [sta::endpoint_violation_count $side]
    dict set figures ${check}_into_partitions_ps [worst_of $side -through $into]
    dict set figures ${check}_out_of_partitions_ps [worst_of $side -through $out_of]
    dict set figures ${check}_from_inputs_ps [worst_of $side -from [all_inputs]]
    dict set figures ${check}_to_outputs_ps [worst_of $side -to [all_outputs]]
  }

  # Mean clock arrival at the top's registers and at all registers
  set means {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set latencies [register_latencies $clock]
    set top [lindex [spread [dict get $latencies top]] 2]
    set all {}
    dict for {group pins} $latencies {
      if {$group ne "macros"} {
        set all [dict merge $all $pins]
      }
    }
    dict set means $clock_name [list [format %.2f $top] [format %.2f [lindex [spread $all] 2]]]
  }

  puts $report "Summary"
  puts $report ""
  puts $report [format "%-26s %12s %12s" "" setup hold]
  foreach {label key} {
    "worst slack (ps)" wns_ps
    "total negative slack (ps)" tns_ps
    "violating endpoints" violating_endpoints
    "into partitions (ps)" into_partitions_ps
    "out of partitions (ps)" out_of_partitions_ps
    "from input ports (ps)" from_inputs_ps
    "to output ports (ps)" to_outputs_ps
  } {
    puts $report [format "%-26s %12s %12s" $label [dict get $figures setup_$key] [dict get $figures hold_$key]]
  }
  puts $report ""
  puts $report "Mean clock arrival (ps), midway between early and late, at the top's flops and at all flops"
  dict for {clock pair} $means {
    puts $report [format "  %-10s top %8s   all %8s" $clock {*}$pair]
  }
  puts $report ""
  puts $report "Notes"
  puts $report ""
  puts $report "Sign-off times the top with the partition's Liberty view, so its paths stop at the"
  puts $report "partition's pins and take the view's arcs. Here each path runs through the partition's"
  puts $report "own cells and wires on both clock trees. The port budgets of the constraints count from"
  puts $report "a register near the mean clock arrival. Read flat, that mean includes the partitions'"
  puts $report "flops, while sign-off's includes the top's alone (see the means above), so port paths"
  puts $report "can differ from sign-off's by the difference of the two."
  puts $report ""

  # Set sign-off's figures of the top beside these, where its report is given
  set signoff_report [expr {[info exists ::env(SIGNOFF_REPORT)] ? $::env(SIGNOFF_REPORT) : ""}]
  if {$signoff_report ne "" && [file readable $signoff_report]} {
    set channel [open $signoff_report]
    set text [read $channel]
    close $channel
    foreach check {setup hold} {
      if {[regexp "\"${check}_slack_${mode}_${corner}_ns\": (-?\[0-9.eE+-\]+)" $text -> value]} {
        dict set figures ${check}_signoff_ps [format %.2f [expr {1000 * $value}]]
      } else {
        dict set figures ${check}_signoff_ps none
      }
    }
    puts $report [format "Sign-off of the top alone, from %s: setup %s ps, hold %s ps." $signoff_report \
      [dict get $figures setup_signoff_ps] [dict get $figures hold_signoff_ps]]
  } else {
    puts $report "No report of sign-off was given, so its figures are not compared."
  }
  puts $report "Parasitics: [llength $loaded_unannotated] loaded drivers unannotated, [llength $partial] in part, $unloaded drivers without loads left out."
  puts $report ""

  # Report the worst paths of each group, then those across the boundary
  progress "writing paths"
  foreach side {max min} check {setup hold} {
    puts $report "Worst $check paths, five of each path group"
    with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format end -digits 2}
    puts $report $text
    with_output_to_variable text {report_checks -path_delay $side -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2}
    puts $report $text
    foreach label {into out_of} pins [list $into $out_of] {
      puts $report "Worst $check paths [string map {_ " "} $label] the partitions"
      with_output_to_variable text {report_checks -path_delay $side -through $pins -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 2}
      puts $report $text
    }
  }
}

# Judge the session
foreach check {setup hold} {
  if {[dict exists $figures ${check}_wns_ps] && [dict get $figures ${check}_wns_ps] ne "none" && [dict get $figures ${check}_wns_ps] < 0} {
    problem "$check slack [dict get $figures ${check}_wns_ps] ps at [dict get $figures ${check}_violating_endpoints] endpoints"
  }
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
dict for {key value} $figures {
  puts $json "  \"$key\": [json_value $value],"
}
if {$session_ready} {
  puts $json "  \"mean_arrival_ps\": \{[join [lmap {clock pair} $means {format {"%s": {"top": %s, "all": %s}} $clock {*}$pair}] {, }]\},"
  puts $json "  \"unannotated_loaded_drivers\": [llength $loaded_unannotated],"
}
puts $json "  \"problems\": \[[join [lmap text $problems {json_value $text}] {, }]\]"
puts $json "\}"
close $json

# Print the summary line
if {$session_ready} {
  set line [format "%-8s %s setup %s ps (TNS %s, %s ends), hold %s ps (TNS %s, %s ends); setup/hold into partitions %s/%s, out of them %s/%s, from inputs %s/%s, to outputs %s/%s: %s" \
    $mode $corner \
    {*}[lmap key {setup_wns_ps setup_tns_ps setup_violating_endpoints hold_wns_ps hold_tns_ps hold_violating_endpoints \
      setup_into_partitions_ps hold_into_partitions_ps setup_out_of_partitions_ps hold_out_of_partitions_ps \
      setup_from_inputs_ps hold_from_inputs_ps setup_to_outputs_ps hold_to_outputs_ps} {dict get $figures $key}] \
    [string toupper $status]]
} else {
  set line [format "%-8s %s not timed: %s" $mode $corner [string toupper $status]]
}
set summary [open $out_dir/$name.line w]
puts $summary $line
close $summary
puts "$tag: $line"
if {$status ne "pass"} {
  exit 1
}
