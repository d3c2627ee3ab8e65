# Picture of a functional ECO: the part of the top that holds the spares that
# the ECO used, with the wires of the nets on their pins and no other wire

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(BUILD_DIR)/tce_part/routed/tce_part.lef
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# The used spares, from the ECO's placement report
set handle [open $::env(SPARES_USED)]
gets $handle
set spares {}
while {[gets $handle line] >= 0} {
  if {$line ne ""} {
    lappend spares [lindex [split $line "\t"] 0]
  }
}
close $handle
if {[llength $spares] == 0} {
  puts "draw_eco: FAIL no used spare in $::env(SPARES_USED)"
  exit 1
}

set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
set nets {}
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "draw_eco: FAIL no instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / $dbu)}]
  set y0 [expr {min($y0, [$box yMin] / $dbu)}]
  set x1 [expr {max($x1, [$box xMax] / $dbu)}]
  set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  regexp {^(spare_c[0-9]+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[$net getName] in [list ${cluster}_lo ${cluster}_hi] || [[$iterm getMTerm] getName] eq "CLK"} {
      continue
    }
    dict set nets [$net getName] 1
  }
}
# Only the nets on the used spares keep their wires in the picture (the
# database is not written)
foreach net [$block getNets] {
  if {![dict exists $nets [$net getName]] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "draw_eco: [llength $spares] spares and the wires of [dict size $nets] nets on their pins"

# The spares' bounding box with a margin, within the die
set margin 12.0
set die [$block getDieArea]
set area [list [expr {max([$die xMin] / $dbu, $x0 - $margin)}] [expr {max([$die yMin] / $dbu, $y0 - $margin)}] \
  [expr {min([$die xMax] / $dbu, $x1 + $margin)}] [expr {min([$die yMax] / $dbu, $y1 + $margin)}]]
save_image -area $area -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
puts "draw_eco: wrote $::env(IMAGE_FILE) of [format {%.1f %.1f %.1f %.1f} {*}$area] um"
