# Constraint and supply checks of a placed level

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

# Read the constraints as written, since the flow's own copy has dropped any
# pattern that matched nothing, which --no-guess then stops at
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Check each supply's grid; the cells join their rails only once legalized
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name -floorplanning} message]} {
    check_run -note [list grid_$name fail $message]
  } else {
    check_run -note [list grid_$name pass "whole"]
  }
}

# End on every register clocked and every endpoint constrained
check_run -last {clocked timed}
