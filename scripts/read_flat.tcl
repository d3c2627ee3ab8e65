# Flat session of the top and its partitions

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set out_dir $::env(OUT_DIR)
set problems {}
set session_ready 0
set macro_names {}
set loaded_unannotated {}
set partial {}
set unloaded 0

proc problem {text} {
  lappend ::problems $text
  puts "$::tag: $::mode $::corner: FAIL $text"
}

proc progress {text} {
  puts "$::tag: $::mode $::corner: $text"
}

# Write a value for a JSON file
proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  if {$value eq "none"} {
    return null
  }
  return "\"[string map {\\ \\\\ \" \\\"} $value]\""
}

# Check that every input is there
set standard_libs $::env(LIBS_$corner)
set macro_libs $::env(MACRO_LIBS)
set top_spef $::env(TOP_SPEF_$corner)
set part_spef $::env(PART_SPEF_$corner)
set sdc_file $::env(SDC_FILE)
foreach file [list $::env(TOP_NETLIST) $::env(PART_NETLIST) $top_spef $part_spef $sdc_file {*}$standard_libs {*}$macro_libs] {
  if {![file readable $file]} {
    problem "missing input $file"
  }
}
if {[llength $problems] > 0} {
  return
}

# Read the standard cells, then the macros' typical views
progress "reading [llength $standard_libs] standard-cell and [llength $macro_libs] macro libraries"
foreach file $standard_libs {
  read_liberty $file
}
set known_libs [lmap lib [get_libs *] {get_name $lib}]
foreach file $macro_libs {
  read_liberty $file
}
set macro_cells {}
foreach lib [get_libs *] {
  if {[get_name $lib] ni $known_libs} {
    lappend macro_cells {*}[get_lib_cells [get_name $lib]/*]
  }
}
set macro_names [lmap cell $macro_cells {get_name $cell}]

# Link the top over the partition's netlist
progress "linking tce_top with [file tail $::env(PART_NETLIST)] of the partition"
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
if {![link_design -no_black_boxes tce_top]} {
  problem "the netlists use cells that no library read has"
  return
}
set partitions [lsort [lmap cell [get_cells -filter "ref_name == tce_part" *] {get_full_name $cell}]]
if {[llength $partitions] == 0} {
  problem "no instance of tce_part in the top"
  return
}
progress "[llength [get_cells -hierarchical *]] instances, partitions $partitions"

# Read the top's parasitics and one copy of the partition's for each instance
proc read_parasitics {} {
  read_spef $::top_spef
  foreach partition $::partitions {
    read_spef -path $partition $::part_spef
  }
}
read_parasitics

# Check the annotation. A driver without loads has no net in the SPEF and is
# left out, as are the unread bus inputs and the unused carry outputs.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set list_name ""
set counted 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set list_name unannotated
    incr counted
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set list_name partial
    incr counted
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $list_name ne ""} {
    lappend $list_name $name
  }
}
if {$counted != 2} {
  problem "the parasitic annotation report did not parse"
}
foreach name $unannotated {
  set driver [get_ports -quiet $name]
  if {[llength $driver] == 0} {
    set driver [get_pins -quiet $name]
  }
  set loads 1
  if {[llength $driver] == 1} {
    set loads 0
    foreach net [get_nets -quiet -of_objects $driver] {
      incr loads [llength [get_pins -quiet -of_objects $net]]
      incr loads [llength [get_ports -quiet -of_objects $net]]
    }
    # The driver itself is on its net
    incr loads -1
  }
  if {$loads > 0} {
    lappend loaded_unannotated $name
  } else {
    incr unloaded
  }
}
if {[llength $loaded_unannotated] > 0} {
  problem "[llength $loaded_unannotated] loaded drivers have no parasitics, such as [lrange $loaded_unannotated 0 4]"
}
if {[llength $partial] > 0} {
  problem "[llength $partial] drivers have parasitics in part, such as [lrange $partial 0 4]"
}

# Calculate the delays once, so that a net which the parasitics leave open
# shows here and not amid the constraints
with_output_to_variable delay_messages {sta::find_delays}
puts -nonewline $delay_messages
set warnings [lsearch -all -inline -regexp [split $delay_messages "\n"] {^\[(WARNING|ERROR)}]
if {[llength $warnings] > 0} {
  problem "the delays with these parasitics gave [llength $warnings] warnings, such as [lindex $warnings 0]"
}
progress "parasitics on every loaded driver but [llength $loaded_unannotated], [llength $partial] in part, $unloaded without loads"

# Read the mode's constraints on the built tree
progress "reading [file tail $sdc_file] in mode $mode"
set ::clock_tree_built 1
if {[catch {with_output_to_variable sdc_messages {read_sdc $sdc_file}} message]} {
  problem "the constraints of mode $mode do not read: $message"
  return
}
puts -nonewline $sdc_messages

# Count a warning as a failure too, since a pattern that matches nothing
# leaves the mode's case analysis or an exception out
set warnings [lsearch -all -inline -regexp [split $sdc_messages "\n"] {^\[(WARNING|ERROR)}]
if {[llength $warnings] > 0} {
  problem "the constraints of mode $mode read with [llength $warnings] warnings, such as [lindex $warnings 0]"
}
set_propagated_clock [all_clocks]

# Derate cells and wires by 5%, and the macros, which have a typical view
# alone, by 10%. Their setup and hold checks grow by 10%, and the timer takes
# a hold check's factor from -early.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
set_timing_derate -early -cell_check 1.10 $macro_cells
set_timing_derate -late -cell_check 1.10 $macro_cells

# Read the parasitics again, since a load set by the constraints is timed
# wrongly until they are
read_parasitics

# Check that the clocks reach every register, the partitions' too
with_output_to_variable clock_messages {check_setup -no_clock -verbose}
set warnings [lsearch -all -inline -regexp [split $clock_messages "\n"] {^Warning}]
if {[llength $warnings] > 0} {
  set names [lmap line [lrange [split [string trim $clock_messages] "\n"] 1 3] {string trim $line}]
  problem "[string trim [string map {Warning: ""} [lindex $warnings 0]]] Such as [join $names {, }]"
}
set session_ready 1

# Latency of each register clock pin of a clock, midway between early and
# late, by group (top, each partition, and macros) and pin
proc register_latencies {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      continue
    }
    set group top
    if {[get_property [get_cells -of_objects $pin] ref_name] in $::macro_names} {
      set group macros
    } else {
      foreach partition $::partitions {
        if {[string first $partition/ [get_full_name $pin]] == 0} {
          set group $partition
        }
      }
    }
    dict set found $group $pin [expr {($early + $late) / 2}]
  }
  return $found
}

# Least, mean and largest value of a dictionary's values
proc spread {values} {
  set numbers [dict values $values]
  if {[llength $numbers] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$numbers] / [llength $numbers]}]
  return [list [llength $numbers] [tcl::mathfunc::min {*}$numbers] $mean [tcl::mathfunc::max {*}$numbers]]
}
