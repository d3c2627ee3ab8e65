# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)

# Read the kit's views, the macros and, for the top, the partition's abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$level eq "tce_top"} {
  read_lef $::env(BUILD_DIR)/tce_part/routed/tce_part.lef
}
read_def $::env(DEF_FILE)
puts "draw: $level from $::env(DEF_FILE)"

# Draw cells, macros and pins without the supply grid
set width [expr {$level eq "tce_top" ? 1000 : 300}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE_FILE)
puts "draw: wrote $::env(IMAGE_FILE)"
