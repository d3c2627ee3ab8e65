# Timing budgets of a functional patch's ports on the routed base

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BASE_DB)
read_sdc $::env(ECO_BASE_SDC)
read_spef $::env(ECO_BASE_SPEF)
source $::env(ECO_PORTS)

set block [ord::get_db_block]
set period [get_property [get_clocks core_clk] period]

# Latest arrival at the driver of a net
proc net_arrival {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name in the base"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      return [get_property $pin arrival_max]
    }
  }
  foreach bterm [$net getBTerms] {
    return [get_property [get_ports [$bterm getName]] arrival_max]
  }
  error "eco: net $name has no driver"
}

# The patch's own registers take the clock latency of the registers that it
# feeds
set latency 0
foreach entry $patch_outputs {
  foreach target [lindex $entry 1] {
    lassign $target inst pin kind
    if {$kind eq "register"} {
      set latency [get_property [get_pins "$inst/CLK"] arrival_max_rise]
    }
  }
}

set out [open $::env(ECO_SDC) w]
puts $out "# Budgets of the patch's ports, from the routed base at the slow corner"
puts $out "create_clock -name clk -period $period \[get_ports clk\]"
puts $out [format "set_clock_latency %.1f \[get_clocks clk\]" $latency]
foreach entry $patch_inputs {
  lassign $entry port net
  set arrival [net_arrival $net]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    set arrival 0
  }
  puts $out [format "set_input_delay %.1f -clock clk \[get_ports %s\]" $arrival $port]
}
foreach entry $patch_outputs {
  lassign $entry port targets
  set required ""
  foreach target $targets {
    lassign $target inst pin kind
    if {$kind eq "new register"} {
      continue
    }
    set value [get_property [get_pins "$inst/$pin"] required_max]
    if {$value ne "" && $value ne "INF" && ($required eq "" || $value < $required)} {
      set required $value
    }
  }
  if {$required ne ""} {
    puts $out [format "set_output_delay %.1f -clock clk \[get_ports %s\]" [expr {$period - $required}] $port]
  }
}
close $out
puts "eco: budgets of [llength $patch_inputs] inputs and [llength $patch_outputs] outputs in $::env(ECO_SDC)"
