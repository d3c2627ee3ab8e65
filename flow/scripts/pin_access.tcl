# Macro pin access

# Keep M5 off the pin edge of each mirrored macro. An M5 track crosses the
# pins of a macro mirrored against the west side, so the router drops vias on
# them whose M4 pads break the spacing to the 128x64's power stripes, which
# end 24 nm from its pins. Without M5 there the pins are reached along M4, as
# on the unmirrored macros. The macros stay against the core's west side, which
# the floorplan check holds to 10 nm, rather than 32 nm east of it, where their
# pins would clear the M5 tracks as the east ones do.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer M5]
set inside [expr {round(0.060 * $dbu)}]
set outside [expr {round(0.030 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} {
    continue
  }
  set box [$inst getBBox]
  odb::dbObstruction_create $block $layer [expr {[$box xMax] - $inside}] [$box yMin] \
    [expr {[$box xMax] + $outside}] [$box yMax]
  puts "pin access: M5 kept off the pin edge of [$inst getName]"
}
