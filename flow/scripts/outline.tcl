# Die and core from the derived outline

set project [file normalize [file dirname [info script]]/../..]
source $project/build/flow/outline.tcl

if {$::env(DESIGN_NAME) eq "tce_part"} {
  set width $::outline(part_width)
  set height $::outline(part_height)
  set margin_x $::outline(part_margin)
  set margin_y $::outline(part_margin)
} else {
  set width $::outline(die_width)
  set height $::outline(die_height)
  set margin_x $::outline(margin_x)
  set margin_y $::outline(margin_y)
}

# Bar the same cells as the later stages from the repair that follows
set_dont_use $::env(DONT_USE_CELLS)

set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
