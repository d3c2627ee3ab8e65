# Top pins

set project [file normalize [file dirname [info script]]/../..]
source [file dirname [info script]]/edge_pins.tcl
source $project/build/flow/outline.tcl

set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die_width $::outline(die_width)
set ::die_height $::outline(die_height)
set ::partition [[ord::get_db] findMaster tce_part]

# Give the x of a partition pin once its partition is placed, from the view
proc partition_pin_x {index pin} {
  set mterm [$::partition findMTerm $pin]
  if {$mterm eq "NULL"} {
    error "pins: tce_part has no pin $pin"
  }
  set box [$mterm getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  return [expr {$::outline(part_x$index) + $centre}]
}

# Place a port that meets a partition pin straight above or below it
proc place_over {index port pin layer edge} {
  set y [expr {$edge eq "north" ? $::die_height : 0.0}]
  place_pin -pin_name $port -layer $layer -location [list [partition_pin_x $index $pin] $y] -force_to_die_boundary
}

# Place each quarter of the return data above its partition's return pins
set ret_data_low $die_width
for {set index 0} {$index < 4} {incr index} {
  for {set bit 0} {$bit < 128} {incr bit} {
    set x [partition_pin_x $index "ret_data\[$bit\]"]
    set ret_data_low [expr {min($ret_data_low, $x)}]
    place_over $index "l2_ret_data\[[expr {128 * $index + $bit}]\]" "ret_data\[$bit\]" M5 north
  }
}

# Place the requests in the west of the band, short of the first return
# quarter, and the clock at the centre
set north {}
foreach pattern {l2_req_*} {
  lappend north {*}[ports_of $pattern]
}
set west_end [expr {$::outline(margin_x) + 1.0}]
place_edge_pins $north north M5 $west_end [expr {$ret_data_low - 1.0}]

# Place the return's valid, tag and error in the gap between the first two
# return quarters. The reorder control's tag compare takes most of the
# cycle that their budget leaves, and in the west group its input wire
# alone was 45 um long.
set quarter0_high 0.0
set quarter1_low $die_width
for {set bit 0} {$bit < 128} {incr bit} {
  set quarter0_high [expr {max($quarter0_high, [partition_pin_x 0 "ret_data\[$bit\]"])}]
  set quarter1_low [expr {min($quarter1_low, [partition_pin_x 1 "ret_data\[$bit\]"])}]
}
set gap_centre [expr {($quarter0_high + $quarter1_low) / 2}]
set return_control [concat [ports_of l2_ret_valid] [ports_of l2_ret_tag*] [ports_of l2_ret_error]]
place_edge_pins $return_control north M5 [expr {$gap_centre - 3.0}] [expr {$gap_centre + 3.0}]
place_edge_pins {core_clk} north M7 [expr {$die_width / 2 - 0.2}] [expr {$die_width / 2 + 0.2}]

# Place each shared-memory port below its partition's port
for {set index 0} {$index < 4} {incr index} {
  foreach port [ports_of "smem${index}_*"] {
    regsub "^smem${index}_" $port smem_ pin
    place_over $index $port $pin M5 south
  }
}
set channel_centre [expr {$::outline(part_x2) - $::outline(channel) / 2}]
place_edge_pins {smem_ready} south M5 [expr {$channel_centre - 0.2}] [expr {$channel_centre + 0.2}]

# Place the west ports on M4 from south to north, beside partition 0 or, with
# no column, at the band's west end
set west {}
foreach pattern {scan_* pwr_* core_rst_n hresetn hclk ahb_* bar_* desc_*} {
  lappend west {*}[ports_of $pattern]
}
place_edge_pins $west west M4 $::outline(west_pin_low) $::outline(west_pin_high)

# Place the passing bus at the ends of the band on M6
set band_low [expr {$::outline(part_y) + $::outline(part_height) + 0.5}]
set band_high [expr {$::die_height - $::outline(margin_y) - 0.5}]
place_edge_pins [ports_of pass_in_*] west M6 $band_low $band_high
place_edge_pins [ports_of pass_out_*] east M6 $band_low $band_high
