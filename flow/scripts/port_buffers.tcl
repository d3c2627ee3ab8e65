# Top port buffers

set block [ord::get_db_block]
set buffer_cell BUFx2_ASAP7_75t_R

# Buffer every port
buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Buffer the ports that the last step leaves out because the constraints
# hold them by case analysis (scan_en and scan_mode, and the scan outputs
# that scan_mode gates), except the clocks and the unread bus inputs
# These buffers stand between a gate deep in the band and a port at the die's
# edge, and design repair may not size them, so they are stronger
set strong_buffer_cell BUFx4f_ASAP7_75t_R
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set cells [$net getITerms]
  if {[llength $cells] == 0} {
    continue
  }
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -buffer_cell $strong_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
  puts "ports: buffered [$bterm getName], which is held by case analysis"
}

# Fence each shared-memory output's buffer into the south strip with its
# clamp, and keep every port buffer through the placer's buffer removal.
# The shared-memory outputs end the clamp enable's path from the band, and
# a stronger buffer there takes about 15 ps off it. The return's valid and
# tag each fan out to the reorder control's tag compare, where a kept BUFx2
# took 50 ps of the flat timing's worst path, so they get the strong cell too.
set strip [$block findGroup strip_clamps]
set strong_master [[ord::get_db] findMaster $strong_buffer_cell]
set fenced 0
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    if {([regexp {^smem[0-3]_} [$bterm getName]] && [$iterm isOutputSignal])
        || ([regexp {^l2_ret_(valid|tag)} [$bterm getName]] && [$iterm isInputSignal])} {
      $inst setDoNotTouch 0
      $inst swapMaster $strong_master
    }
    $inst setDoNotTouch 1
    incr kept
    if {[regexp {^smem[0-3]_} [$bterm getName]] && [$iterm isOutputSignal]} {
      $strip addInst $inst
      incr fenced
    }
  }
}
puts "ports: $kept port buffers kept, $fenced of them fenced into the south strip"

# Keep each partition output's net and its clamp as synthesis left them.
# A buffer that repair puts on such a net stands on VDD with its input
# floating while VDDX is off, and a clamp merged into other logic leaves the
# output without its isolation cell.
set kept_nets 0
set kept_clamps 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tce_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    $net setDoNotTouch 1
    incr kept_nets
    foreach load [$net getITerms] {
      if {[$load getInst] ne $inst} {
        [$load getInst] setDoNotTouch 1
        incr kept_clamps
      }
    }
  }
}
puts "ports: $kept_nets partition outputs and $kept_clamps clamps kept from repair"
