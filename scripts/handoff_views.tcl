# Hand-off views of a final database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

proc handoff_wants {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# Stop before any work when a session is asked for both kinds of constraints,
# because a view is timed without the port drivers and a resolved SDC keeps them
if {[handoff_wants TIMING_MODEL_FILE] && [handoff_wants RESOLVED_SDC_FILE]} {
  error "handoff: a timing model and a resolved SDC need sessions of their own"
}

read_db $::env(HANDOFF_DB)
set design [[ord::get_db_block] getName]
puts "handoff: read $design from $::env(HANDOFF_DB)"

# Write the netlist with every cell and its supply pins
if {[handoff_wants PHYSICAL_NETLIST_FILE]} {
  write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST_FILE)
  puts "handoff: wrote $::env(PHYSICAL_NETLIST_FILE)"
}

# Write the netlist without fill, decap and tap cells. Tie cells drive logic
# and stay. A listed cell with a signal pin, or a cell without one that is not
# listed, stops the session, so that the list always matches the layout.
if {[handoff_wants NETLIST_FILE]} {
  set physical_cells [concat $::env(FILL_CELLS) $::env(TAP_CELL_NAME)]
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr placed [[$inst getMaster] getName]
  }
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![dict exists $placed $name] || [$master isBlock]} continue
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
      }
      set listed [expr {$name in $physical_cells}]
      if {$listed && $signal_pins > 0} {
        error "handoff: $name is listed as physical only but has $signal_pins signal pins"
      }
      if {!$listed && $signal_pins == 0} {
        error "handoff: $name has no signal pin but is not in the physical-only list"
      }
      if {$listed} {
        puts "handoff: leaving out [dict get $placed $name] instances of $name"
      }
    }
  }
  write_verilog -remove_cells $physical_cells $::env(NETLIST_FILE)
  puts "handoff: wrote $::env(NETLIST_FILE)"
}

# Write the abstract, with every used layer blocked over the die
if {[handoff_wants LEF_FILE]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)
  puts "handoff: wrote $::env(LEF_FILE)"
}

if {[handoff_wants TIMING_MODEL_FILE] || [handoff_wants RESOLVED_SDC_FILE]} {
  # Read the wires before the constraints, because the port budgets count from
  # the mean clock arrival that the constraints measure as they are read
  source $::env(LAYER_PARASITICS_FILE)
  read_spef $::env(HANDOFF_SPEF)
  puts "handoff: read $::env(HANDOFF_SPEF)"

  # Read the constraints of the mode with the tree built. A view leaves the port
  # drivers out, since it would count the clock port's driver into every arc.
  if {[handoff_wants TIMING_MODEL_FILE]} {
    set ::env(SDC_FOR_VIEWS) 1
  }
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  puts "handoff: read $::env(HANDOFF_SDC) in mode $::env(SIGNOFF_MODE)"

  # Write one corner's timing, the only corner of this session
  if {[handoff_wants TIMING_MODEL_FILE]} {
    set corner [lindex $::env(CORNERS) 0]
    write_timing_model -corner $corner -library_name $::env(LIBRARY_NAME) $::env(TIMING_MODEL_FILE)
    puts "handoff: wrote $::env(TIMING_MODEL_FILE) at $corner"
  }

  # Write the constraints as read, with the mode and the budgets' reference pins resolved
  if {[handoff_wants RESOLVED_SDC_FILE]} {
    write_sdc -digits 4 $::env(RESOLVED_SDC_FILE)
    puts "handoff: wrote $::env(RESOLVED_SDC_FILE)"
  }
}
