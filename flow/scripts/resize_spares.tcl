# Design repair on the placement with its spare cells
#
# The stock step reads the global placement by name. Loading the database of
# the spare stage first makes its own load a no-op, so the step then runs
# unchanged on that database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_spares.odb 2_floorplan.sdc
source $::env(SCRIPTS_DIR)/resize.tcl
