# Functional ECO onto spare cells, in metal only

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set touched {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  return $iterm
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# Lift dont-touch from a cell and a net for one edit, and set it again after
proc with_touch {objects body} {
  set kept {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  uplevel 1 $body
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# Move an input pin to a net, freeing it from its tie net first
proc eco_connect {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  set net [net_named $net_name]
  with_touch [list [$iterm getInst] $old $net] {
    if {$old ne "NULL"} {
      dict set ::touched [$old getName] 1
      $iterm disconnect
    }
    $iterm connect $net
  }
  dict set ::touched $net_name 1
}

# Drive a new net from a spare's output
proc eco_drive {inst_name pin net_name} {
  set iterm [find_iterm $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco: output $inst_name/$pin is already connected"
  }
  set net [net_named $net_name]
  with_touch [list [$iterm getInst] $net] {
    $iterm connect $net
  }
  dict set ::touched $net_name 1
}

proc eco_output {port net_name} {
  error "eco: the patch moves the output port $port, which this stage does not do"
}

# Open an incremental route, make the edits and take the changed nets' wires
global_route -start_incremental
source $::env(ECO_EDITS)
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the changed nets
set route_args [list -output_drc $::env(REPORTS_DIR)/6_1_eco_spares_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/6_1_eco_spares_congestion.rpt
detailed_route {*}$route_args

# Check that no cell was added, removed, moved or resized
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    puts "eco: FAIL cell $name was added"
    incr changes
  } elseif {[dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: FAIL cell $name was moved or resized"
    incr changes
  }
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  puts "eco: FAIL cells were removed"
  incr changes
}
if {$changes > 0} {
  error "eco: the base layers changed"
}

write_db $::env(ECO_OUTPUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUTPUT)].sdc
puts "eco: wrote $::env(ECO_OUTPUT)"
