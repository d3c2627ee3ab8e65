# Pins spread along one edge

# Place ports in order on free tracks of a layer between two points of an edge
proc place_edge_pins {ports edge layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  set low [expr {round($from * $dbu)}]
  set high [expr {round($to * $dbu)}]
  set free {}
  foreach track $tracks {
    if {$track >= $low && $track <= $high} {
      lappend free $track
    }
  }

  set count [llength $ports]
  if {$count == 0} {
    return
  }
  if {$count > [llength $free]} {
    error "pins: $count ports do not fit on the $edge edge on $layer"
  }

  set step [expr {double([llength $free]) / $count}]
  set index 0
  foreach port $ports {
    set track [lindex $free [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      north { set location [list [expr {$track / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] }
      south { set location [list [expr {$track / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
      west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$track / double($dbu)}]] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$track / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# List port names of a pattern in bit order
proc ports_of {pattern} {
  set names {}
  foreach port [get_ports -quiet $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}
