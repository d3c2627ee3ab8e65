# Top power grid

set project [file normalize [file dirname [info script]]/../..]
source $project/build/flow/outline.tcl
set block [ord::get_db_block]

# Join the partitions' supply to VDDX and every other cell to VDD, with one VSS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tce_part"} {
    add_global_connection -net VDDX -inst_pattern "^[$inst getName]\$" -pin_pattern {^VDD$} -power
  }
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDX

# Build the rails and M5 straps of the top's rows. The supply pins are made
# after the grid, on the M9 straps.
define_pdn_grid -name core -voltage_domains {CORE}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Space the M5 pairs eleven to a partition's pitch, with one pair in the middle
# of each channel, where it joins the row pieces to the band's and the
# strip's rails
set core_x [lindex [ord::get_core_area] 0]
set part_pitch [expr {$::outline(part_width) + $::outline(channel)}]
set m5_pitch [expr {round($part_pitch / 11 / 0.004) * 0.004}]
set channel_middle [expr {$::outline(part_x0) + $::outline(part_width) + $::outline(channel) / 2}]
set m5_offset [expr {fmod($channel_middle - 0.156 - $core_x, $m5_pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset -nets {VDD VSS}

# Lay M8 straps of VDDX and VSS over the partitions' row, and of VDD and VSS
# over the south strip and the band. The row's straps run through the
# channels and join the partitions' VDDX.
set core_y [lindex [ord::get_core_area] 1]
set row_offset [expr {$::outline(part_y) - $core_y + 1.0}]
set row_straps [expr {int(($::outline(part_height) - 2.0) / 5.6)}]
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset $row_offset -number_of_straps $row_straps -nets {VSS VDDX}
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 3.2 -offset 0.4 -number_of_straps 1 -nets {VSS VDD}
set band_offset [expr {$::outline(part_y) + $::outline(part_height) - $core_y + 0.5}]
add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.0 -pitch 3.2 -offset $band_offset -nets {VSS VDD}

# Run M9 straps over the whole die in one pattern a bump column, 17 straps in
# 50 um, each as wide as the 1 um spacing that long M8 and M9 edges need
# leaves. The step after the grid gives the five under each pad to the pad's
# own net. Between pads VSS has six straps, VDDX three and VDD three, which
# cross the partitions to feed the south strip, which has no bump and whose
# clamps and port buffers draw 1.65 mW at peak. With two, VDD dropped 0.9% on
# these straps alone. The same step gives VDD the VDDX straps' part over the
# band, and over the west column where there is one.
set m9_width 1.94
set m9_step [expr {round($::outline(bump_pitch) / 17 * 1000) / 1000.0}]
set first [expr {int(ceil(($core_x + 0.2 + $m9_width / 2 - $::outline(bump_x0)) / $m9_step))}]
set gap_nets {-8 VDDX -7 VDD -6 VDDX -5 VSS -4 VSS -3 VSS 3 VSS 4 VDD 5 VDDX 6 VSS 7 VDD 8 VSS}
set m9_nets {}
for {set index 0} {$index < 17} {incr index} {
  set k [expr {$first + $index}]
  set k [expr {$k > 8 ? $k - 17 : ($k < -8 ? $k + 17 : $k)}]
  lappend m9_nets [expr {abs($k) <= 2 ? "VDDX" : [dict get $gap_nets $k]}]
}
set m9_offset [expr {$::outline(bump_x0) + $first * $m9_step - $core_x}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_step - $m9_width}] \
  -pitch $::outline(bump_pitch) -offset $m9_offset -nets $m9_nets

# Keep each via stack from M5 to M8 to four rows of cuts, because its M6 pad
# otherwise takes the M8 strap's width and M6 may be no wider than 0.64 um.
# The south strip's cells draw their current through these stacks, and with
# two rows its densest spots dropped about 0.1% more on VDD and VSS.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join each partition's M6 pins to the M8 straps through dense M7 straps
# over it. The timer of the drop analysis draws a partition's current at one
# point, and the M7 straps spread it.
define_pdn_grid -name partitions -macro -cells {tce_part} -voltage_domains {CORE} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width 0.6 -spacing 0.075 -pitch 1.35 -offset 1.0 -nets {VDDX VSS}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.078 0.078}
