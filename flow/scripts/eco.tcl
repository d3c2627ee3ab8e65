# Routed database ECO

source $::env(SCRIPTS_DIR)/util.tcl

# The stage runs in two kinds of session. The first, without ECO_CORNER, drives
# the rounds and writes the report. It starts a session of this script for one
# corner at a time, with that corner's libraries alone loaded, because the port
# budgets count from a reference register that the constraints choose from every
# loaded corner, and sign-off times one corner a run.
if {![env_var_exists_and_non_empty ECO_CORNER]} {
  set started [clock seconds]

  # Remove the last result and report, so that a failed run leaves none behind
  set report_file $::env(ECO_REPORT)
  file delete $report_file $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_fill.sdc \
    $::env(RESULTS_DIR)/6_1_eco-failed.odb
  foreach stale [glob -nocomplain $::env(RESULTS_DIR)/6_1_eco_*.odb $::env(OBJECTS_DIR)/6_1_eco_*.figures] {
    file delete $stale
  }

  set rounds [expr {[env_var_exists_and_non_empty ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 2}]
  set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
  set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
  puts "eco: margins setup $setup_margin and hold $hold_margin, at most $rounds rounds"

  # A round repairs the clock pins at the typical corner, setup at the slow
  # corner and then hold at the fast one. Each corner's session also repairs
  # whatever else misses at that corner.
  set corners {typical slow fast}
  foreach corner $corners {
    set key "[string toupper $corner]_LIB_FILES"
    if {![env_var_exists_and_non_empty $key]} {
      error "eco: $key is not set, so the $corner corner cannot be loaded"
    }
  }
  set script [file normalize [info script]]

  # Run one corner's session on a database and return what it wrote
  proc run_session {corner task input output} {
    global script
    set figures_file $::env(OBJECTS_DIR)/6_1_eco_$corner.figures
    file delete $figures_file
    puts "eco: $task at $corner on $input"
    set ::env(CORNERS) $corner
    set ::env(ECO_CORNER) $corner
    set ::env(ECO_TASK) $task
    set ::env(ECO_INPUT) $input
    set ::env(ECO_OUTPUT) $output
    set ::env(ECO_FIGURES) $figures_file
    exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
    if {![file exists $figures_file]} {
      error "eco: the $corner session on $input wrote no figures"
    }
    set channel [open $figures_file]
    set result [read $channel]
    close $channel
    return $result
  }

  # Measure the routed database at each corner
  set current 5_route.odb
  set before {}
  set misses {}
  set measured {}
  foreach corner $corners {
    set result [run_session $corner measure $current ""]
    dict set before $corner [dict get $result figures]
    dict set misses $corner [dict get $result misses]
    dict set measured $corner $current
  }
  set after $before

  set edits {added 0 resized 0 removed 0 rerouted 0 moved 0 clock_stages 0 skew_stages 0}
  set round 0
  set index 0
  while {[llength [concat {*}[dict values $misses]]] > 0 && $round < $rounds} {
    incr round
    puts "eco: round $round"

    # Repair each corner that missed, or that has changed since it was measured
    foreach corner $corners {
      if {[dict get $measured $corner] eq $current && [llength [dict get $misses $corner]] == 0} {
        continue
      }
      incr index
      set output 6_1_eco_$index.odb
      set result [run_session $corner repair $current $output]
      if {[dict get $result changed]} {
        dict for {key value} [dict get $result edits] {
          dict incr edits $key $value
        }
        set current $output
      } else {
        dict set after $corner [dict get $result figures]
        dict set misses $corner [dict get $result misses]
        dict set measured $corner $current
      }
    }

    # Measure again each corner that the round changed
    foreach corner $corners {
      if {[dict get $measured $corner] ne $current} {
        set result [run_session $corner measure $current ""]
        dict set after $corner [dict get $result figures]
        dict set misses $corner [dict get $result misses]
        dict set measured $corner $current
      }
    }
  }
  set left [concat {*}[dict values $misses]]

  # Write the result under the names that the final report reads
  if {$::env(USE_FILL)} {
    read_db $::env(RESULTS_DIR)/$current
    density_fill -rules $::env(FILL_CONFIG)
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
  } else {
    file copy -force $::env(RESULTS_DIR)/$current $::env(RESULTS_DIR)/6_1_fill.odb
  }
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

  # Write the report
  set lines [list "ECO of $::env(DESIGN_NAME) on 5_route.odb, timed one corner a session" ""]
  lappend lines "Margins: setup $setup_margin ps, hold $hold_margin ps. Rounds run: $round of at most $rounds." ""
  lappend lines [format "%-40s %10s %10s" figure before after]
  foreach corner {slow typical fast} {
    foreach side {setup hold} {
      lappend lines [format "%-40s %10.2f %10.2f" "worst $side slack $corner (ps)" \
        [dict get $before $corner $side] [dict get $after $corner $side]]
    }
  }
  foreach corner {slow typical fast} {
    foreach key {setup_ends hold_ends} label {"setup ends under margin" "hold ends under margin"} {
      lappend lines [format "%-40s %10d %10d" "$label $corner" \
        [dict get $before $corner $key] [dict get $after $corner $key]]
    }
  }
  foreach corner {slow typical fast} {
    foreach key {slew capacitance fanout} {
      lappend lines [format "%-40s %10d %10d" "$key violators $corner" \
        [dict get $before $corner $key] [dict get $after $corner $key]]
    }
  }
  foreach {corner key label} {typical clock_slew "clock buffers over the slew limit typical" \
                              slow markers "router markers" slow antennas "antenna violations"} {
    lappend lines [format "%-40s %10d %10d" $label [dict get $before $corner $key] [dict get $after $corner $key]]
  }
  if {[dict exists $before slow top_clock]} {
    lappend lines [format "%-40s %10.2f %10.2f" "top registers' mean clock slow (ps)" \
      [dict get $before slow top_clock] [dict get $after slow top_clock]]
    dict for {key value} [dict get $before slow] {
      if {[regexp {^clock_(.+)$} $key -> name]} {
        lappend lines [format "%-40s %10.2f %10.2f" "$name registers early slow (ps)" $value [dict get $after slow $key]]
      }
    }
  }
  lappend lines "" "Clock delay stages added [dict get $edits clock_stages] at partition pins and\
    [dict get $edits skew_stages] at registers."
  lappend lines "" "Cells added [dict get $edits added], resized [dict get $edits resized], removed [dict get $edits removed].\
    Nets rerouted [dict get $edits rerouted], and other nets rewired by the router [dict get $edits moved]."
  if {[llength $left] > 0} {
    lappend lines "Result: misses left after round $round: [join $left {, }]."
  } elseif {$current eq "5_route.odb"} {
    lappend lines "Result: no violation, so 6_1_fill.odb is 5_route.odb unchanged."
  } else {
    lappend lines "Result: clean after round $round, written as 6_1_fill.odb."
  }
  lappend lines "Run time: [expr {[clock seconds] - $started}] s."
  set channel [open $report_file w]
  puts $channel [join $lines \n]
  close $channel
  puts [join $lines \n]

  # A miss that the rounds leave is reported and left to sign-off, which judges
  # the layout, unless the ECO is asked to stop on it
  if {[llength $left] > 0} {
    if {[env_var_exists_and_non_empty ECO_STOP_ON_MISS] && $::env(ECO_STOP_ON_MISS)} {
      file rename -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_1_eco-failed.odb
      file delete $::env(RESULTS_DIR)/6_1_fill.sdc
      error "eco: [join $left {, }]"
    }
    puts "eco: left [llength $left] misses to sign-off: [join $left {, }]"
  }
  puts "eco: wrote 6_1_fill.odb and 6_1_fill.sdc from $current"
  exit
}

# One corner's session: measure the database at that corner and, for a
# repair, mend what misses there and write the database again

# Load the database with the level's own constraints, because those that the
# flow writes name the slow libraries
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set corner $::env(ECO_CORNER)
set task $::env(ECO_TASK)

# Take the router's own repair settings, if the tools give any
if {[env_var_exists_and_non_empty ECO_TOOL_TCL]} {
  source $::env(ECO_TOOL_TCL)
}

set setup_margin [expr {[env_var_exists_and_non_empty SETUP_SLACK_MARGIN] ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[env_var_exists_and_non_empty HOLD_SLACK_MARGIN] ? $::env(HOLD_SLACK_MARGIN) : 0}]
set spef_file $::env(OBJECTS_DIR)/6_1_eco_$corner.spef

# The slow session aligns the partitions' clocks and checks the routing, and
# the typical session checks the clock pins' slew, as sign-off does
set slow_checks [expr {$corner eq "slow"}]
set clock_checks [expr {$corner eq "typical"}]

# Count the ends of one side whose slack is under a margin
proc ends_under {side margin} {
  set count 0
  foreach path [find_timing_paths -path_delay $side -slack_max $margin \
                  -group_path_count 1000000 -endpoint_path_count 1] {
    if {[get_property $path slack] < $margin} {
      incr count
    }
  }
  return $count
}

# Give a name for an inserted buffer and its net that the block has not used
proc free_name {base} {
  global block
  set index 1
  while {[$block findInst ${base}_$index] ne "NULL" || [$block findNet ${base}_$index] ne "NULL"} {
    incr index
  }
  return ${base}_$index
}

# Find the hardened partitions, whose registers the top clocks behind their
# clock pins at the latency that the routed partition gives
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tce_part"} {
    lappend partitions $inst
  }
}
if {$slow_checks && [llength $partitions] > 0} {
  source $::env(PART_VIEW_DIR)/tce_part_latency_slow.tcl
  puts "eco: [llength $partitions] partitions, registers [format %.2f $::partition_latency(slow)] ps behind the clock pin at slow"
}
set clock_tolerance 18.0
set delay_cell BUFx2_ASAP7_75t_R

# A BUFx2 at a partition's clock pin added 49 ps and left partitions clocked
# 30 ps early up to 15 ps late. A BUFx6f adds about 40 ps.
set partition_delay_cell BUFx6f_ASAP7_75t_R

# A register on a port path must be clocked within 30 ps of the mean, and a
# stage of the delay cell on its clock pin gives about 20 ps at the slow
# corner, so a register clocked up to 5 ps after the mean may take one
set skew_early -5.0
set skew_room 60.0
set skew_limit 200

# Sign-off holds every register's clock pin to a slew of 60 ps at the
# typical corner, and a clock buffer that drives a long wire to a few far
# registers misses it. The project's clock report holds every load of a clock
# net to the same limit: a register file's clock gate, hung on a leaf
# buffer's input net after the tree was built, took a 62.46 ps edge there.
set clock_slew_limit [expr {[env_var_exists_and_non_empty ECO_CLOCK_SLEW] ? $::env(ECO_CLOCK_SLEW) : 60.0}]
set clock_buffer BUFx16f_ASAP7_75t_R

# Give the drivers of clock nets whose loads see a slew over the limit: every
# input pin that a clock reaches as a clock, on a register, a clock gate, a
# buffer of the tree, a macro or a partition
proc slow_clock_drivers {} {
  global clock_slew_limit
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {[get_property $pin slew_max_rise] <= $clock_slew_limit && [get_property $pin slew_max_fall] <= $clock_slew_limit} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }
  }
  return $drivers
}

# Give the mean late arrival at the top's own core_clk registers
proc top_clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
    if {![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# Read the wires and the constraints again. The constraints count the port
# budgets from the register nearest the mean clock arrival at the loaded
# corner, as sign-off's do, and set the ports' loads, which are timed only
# once the wires are read again.
proc read_timing {} {
  global spef_file corner
  read_spef -corner $corner $spef_file
  set ::clock_tree_built 1
  read_sdc $::env(TREE_SDC_FILE)
  read_spef -corner $corner $spef_file
}

# Extract the wires, time them at this corner and run its checks. The result
# is a dict of figures and a list of the misses.
proc measure {} {
  global block spef_file corner setup_margin hold_margin partitions clock_tolerance \
    clock_slew_limit slow_checks clock_checks
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
  read_timing

  set figures {}
  set misses {}
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  dict set figures setup $setup
  dict set figures hold $hold
  dict set figures setup_ends [ends_under max $setup_margin]
  dict set figures hold_ends [ends_under min $hold_margin]
  if {$setup < $setup_margin} {
    lappend misses [format "setup at %s %.2f under %s" $corner $setup $setup_margin]
  }
  if {$hold < $hold_margin} {
    lappend misses [format "hold at %s %.2f under %s" $corner $hold $hold_margin]
  }

  # Compare the partitions' registers with the top's
  if {$slow_checks && [llength $partitions] > 0} {
    set top_mean [top_clock_mean]
    dict set figures top_clock $top_mean
    foreach inst $partitions {
      set arrival [get_property [get_pins [$inst getName]/core_clk] arrival_max_rise]
      set value [expr {$top_mean - $arrival - $::partition_latency(slow)}]
      dict set figures clock_[$inst getName] $value
      puts [format "eco: %s registers %.1f ps before the top's mean of %.1f ps" [$inst getName] $value $top_mean]
      if {$value > $clock_tolerance} {
        lappend misses [format "%s registers clocked %.1f ps early" [$inst getName] $value]
      }
    }
  }

  if {$clock_checks} {
    set slow_clocks [slow_clock_drivers]
    dict set figures clock_slew [dict size $slow_clocks]
    if {[dict size $slow_clocks] > 0} {
      lappend misses "[dict size $slow_clocks] clock buffers driving pins over $clock_slew_limit ps at $corner"
    }
  }

  # Count the limit misses with the test ports free, because sign-off holds
  # the scan enable's tree to the slew limit in every mode, and read the
  # constraints and wires again after
  set test_ports [get_ports -quiet {scan_en scan_mode}]
  if {[llength $test_ports] > 0} {
    unset_case_analysis $test_ports
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures capacitance [sta::max_capacitance_violation_count]
  dict set figures fanout [sta::max_fanout_violation_count]
  if {[llength $test_ports] > 0} {
    read_timing
  }
  foreach limit {slew capacitance fanout} {
    if {[dict get $figures $limit] > 0} {
      lappend misses "[dict get $figures $limit] $limit violators at $corner"
    }
  }

  # Check the routing with the router's own rules, under a marker category
  # of its own for each database
  if {$slow_checks} {
    set database [file rootname [file tail $::env(ECO_INPUT)]]
    set category eco_$database
    drt::check_drc -output_file $::env(REPORTS_DIR)/6_1_eco_drc_$database.rpt -marker_name $category
    set markers [[$block findMarkerCategory $category] getMarkerCount]
    dict set figures markers $markers
    if {$markers > 0} {
      lappend misses "$markers router markers"
    }
    set antennas [check_antennas]
    dict set figures antennas $antennas
    if {$antennas > 0} {
      lappend misses "$antennas antenna violations"
    }
    if {![design_is_routed]} {
      lappend misses "unrouted nets"
    }
  }

  puts [format "eco: %s setup %.2f hold %.2f" $corner $setup $hold]
  puts "eco: [llength $misses] misses at $corner[expr {[llength $misses] ? ": [join $misses {, }]" : ""}]"
  return [list $figures $misses]
}

# Record each cell's master and place, and each signal net's pins and wire
proc snapshot {} {
  global block
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  set wires {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] [net_pins $net]
    dict set wires [$net getName] [wire_outline $net]
  }
  return [list $cells $nets $wires]
}

# Sum up a net's wire by its length, its entries and its extent
proc wire_outline {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  return [list [$wire getLength] [$wire length] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Write what the driving session reads
proc write_figures {figures misses changed edits} {
  set channel [open $::env(ECO_FIGURES) w]
  puts $channel [list figures $figures misses $misses changed $changed edits $edits]
  close $channel
}

# Measure the database
define_process_corner -ext_model_index 0 X
lassign [measure] figures misses
if {$task ne "repair" || [llength $misses] == 0} {
  write_figures $figures $misses 0 {}
  exit
}

# Record what must stay as it is. Legalization may still move a kept cell
# by a site, which changes neither its function nor its nets.
set kept_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    dict set kept_cells [$inst getName] [[$inst getMaster] getName]
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    dict set kept_nets [$net getName] [net_pins $net]
  }
}
puts "eco: [dict size $kept_cells] cells and [dict size $kept_nets] nets are dont_touch"

# Route settings of the stock detailed route
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_route_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set end_args [list -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_congestion.rpt]
if {"-allow_congestion" in [env_var_or_empty GLOBAL_ROUTE_ARGS]} {
  lappend end_args -allow_congestion
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

puts "eco: repairing at $corner"
set clock_stages 0
set skew_stages 0

# Take the fillers out and open an incremental route
remove_fillers
lassign [snapshot] cells nets wires
global_route -start_incremental

# Repair what misses at this corner
set limits [expr {[dict get $figures slew] + [dict get $figures capacitance] + [dict get $figures fanout]}]
set setup_miss [expr {[dict get $figures setup] < $setup_margin}]
set hold_miss [expr {[dict get $figures hold] < $hold_margin}]

# Give each clock buffer that drives a pin over the slew limit the strongest
# clock buffer's size, and where it has that already, a buffer of its own to
# each such pin, since the wire to it is then too long
if {$clock_checks} {
  dict for {name pins} [slow_clock_drivers] {
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $clock_buffer]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "eco: cannot resize the clock buffer $name"
    }
    # Only a buffer of the tree takes the strong buffer's size; a clock gate
    # keeps its own and gives each slow pin a buffer
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [[$inst getMaster] getName] ne $clock_buffer} {
      $inst swapMaster $master
      puts "eco: gave $name, which drives [llength $pins] pins over the limit, the size $clock_buffer"
      continue
    }
    foreach pin $pins {
      incr clock_stages
      set buffer [free_name clock_slew]
      insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name $buffer -net_name $buffer
      puts "eco: gave [get_full_name $pin] a clock buffer of its own"
    }
  }
}

# Delay each early partition's clock pin by one stage a round
if {$slow_checks} {
  foreach inst $partitions {
    if {[dict get $figures clock_[$inst getName]] > $clock_tolerance} {
      incr clock_stages
      set buffer [free_name [$inst getName]_clock_delay]
      insert_buffer -buffer_cell $partition_delay_cell -load_pins [get_pins [$inst getName]/core_clk] \
        -buffer_name $buffer -net_name $buffer
      puts "eco: delayed the clock pin of [$inst getName] by a stage of $partition_delay_cell"
    }
  }
}

# Delay the clock of each register that misses setup where its tree reaches
# it well before the mean and its own paths have room, since repair finds
# nothing more on such a path
if {$slow_checks && $setup_miss} {
  set mean [top_clock_mean]
  set skewed {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin \
                  -group_path_count $skew_limit -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    set inst [expr {$cell eq "" ? "NULL" : [sta::sta_to_db_inst $cell]}]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $skewed [get_full_name $cell]]} {
      continue
    }
    set clock_pin ""
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        set clock_pin $pin
      }
    }
    if {$clock_pin eq ""} {
      continue
    }
    set early [expr {$mean - [get_property $clock_pin arrival_max_rise]}]
    set launch [find_timing_paths -path_delay max -from $cell]
    set room [expr {$launch eq "" ? 1e9 : [get_property [lindex $launch 0] slack]}]
    puts [format "eco: %s misses setup, clocked %.1f ps before the mean, %.1f ps of room after it" \
      [get_full_name $cell] $early $room]
    if {$early > $skew_early && $room > $skew_room} {
      incr skew_stages
      set buffer [free_name clock_skew]
      insert_buffer -buffer_cell $delay_cell -load_pins $clock_pin -buffer_name $buffer -net_name $buffer
      dict set skewed [get_full_name $cell] 1
      puts "eco: delayed the clock of [get_full_name $cell] by a stage of $delay_cell"
    }
  }
}

if {$limits > 0} {
  set test_ports [get_ports -quiet {scan_en scan_mode}]
  if {[llength $test_ports] > 0} {
    unset_case_analysis $test_ports
  }
  repair_design_helper
  if {[llength $test_ports] > 0} {
    read_sdc $::env(TREE_SDC_FILE)
  }
}
if {$setup_miss} {
  repair_timing_helper -setup {*}[env_var_or_empty ECO_SETUP_ARGS]
}
if {$hold_miss} {
  repair_timing_helper -hold {*}[env_var_or_empty ECO_HOLD_ARGS]
}

# Legalize the new and resized cells alone, with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the cells that are new, resized or moved
set changed {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed $name 1
    continue
  }
  lassign [dict get $cells $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
    dict set changed $name 1
  } elseif {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    dict set changed $name 1
  }
}
set removed 0
dict for {name record} $cells {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# Take the wires off every net whose pins changed or moved, counting those
# that the repair has already taken off
set rerouted 0
set taken {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $nets $name] || [dict get $nets $name] ne [net_pins $net]}]
  if {!$touched && [$net getWire] eq "NULL" && [dict get $wires $name] ne {}} {
    set touched 1
  }
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    dict set taken $name 1
    incr rerouted
  }
}
puts "eco: $corner added $added cells, resized $resized, removed $removed, rerouting $rerouted nets"

# Check that no dont_touch cell or net was changed
dict for {name record} $kept_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $record} {
    set now [expr {$inst eq "NULL" ? "removed" : [[$inst getMaster] getName]}]
    error "eco: dont_touch cell $name was changed from $record to $now"
  }
}
dict for {name pins} $kept_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    error "eco: dont_touch net $name was changed"
  }
}

# Route the changed nets
global_route -end_incremental {*}$end_args
detailed_route {*}$route_args

# Count the other nets that the router wired anew to make way
set moved 0
dict for {name outline} $wires {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $taken $name] && [wire_outline $net] ne $outline} {
    incr moved
  }
}
puts "eco: $corner the router also rewired $moved nets that the ECO left"

# Fill the rows again and join the new cells to the supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
write_figures $figures $misses 1 [list added $added resized $resized removed $removed rerouted $rerouted \
  moved $moved clock_stages $clock_stages skew_stages $skew_stages]
puts "eco: wrote $::env(ECO_OUTPUT)"
