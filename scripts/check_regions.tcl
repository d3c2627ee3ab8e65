# Utilization by region, channel widths and SLVT share

set channel_limit $::env(CHANNEL_LIMIT_UM)
set column_limit $::env(COLUMN_LIMIT_UM)
set slvt_limit $::env(SLVT_LIMIT_PCT)
set out_dir $::env(OUT_DIR)
set problems {}
set rows {}

proc problem {text} {
  lappend ::problems $text
  puts "check_regions: FAIL $text"
}

proc progress {text} {
  puts "check_regions: $text"
}

# Read a level from its database, or from DEF over the LEF files
proc read_level {file} {
  if {![file readable $file]} {
    problem "missing input $file"
    return 0
  }
  if {[file extension $file] eq ".odb"} {
    read_db $file
  } else {
    foreach lef $::env(LEF_FILES) {
      if {![file readable $lef]} {
        problem "missing input $lef"
        return 0
      }
      read_lef $lef
    }
    read_def $file
  }
  progress "read [[ord::get_db_block] getName] from $file"
  return 1
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_of {object} {
  set box [$object getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc area_of {box} {
  lassign $box x0 y0 x1 y1
  expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}
}

# Sort a level's instances: blocks, fill and decap, taps, and other cells
proc sort_instances {} {
  set sorted [dict create blocks {} spacers {} taps {} cells {}]
  foreach inst [[ord::get_db_block] getInsts] {
    switch -- [[$inst getMaster] getType] {
      BLOCK { dict lappend sorted blocks $inst }
      CORE_SPACER { dict lappend sorted spacers $inst }
      CORE_WELLTAP { dict lappend sorted taps $inst }
      default { dict lappend sorted cells $inst }
    }
  }
  return $sorted
}

# Count the SLVT cells among the logic cells; taps and fill have no flavor
# that matters
proc slvt_count {cells} {
  set count 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Kinds of a full spare cluster, by the suffix of the instance's name
set spare_kinds {
  tielo TIELOx1_ASAP7_75t_R  tiehi TIEHIx1_ASAP7_75t_R
  sdff0 SDFHx1_ASAP7_75t_R  sdff1 SDFHx1_ASAP7_75t_R
  inv0 INVx1_ASAP7_75t_R  inv1 INVx1_ASAP7_75t_R  buf BUFx2_ASAP7_75t_R
  nand0 NAND2x1_ASAP7_75t_R  nand1 NAND2x1_ASAP7_75t_R  nor0 NOR2x1_ASAP7_75t_R
  nor1 NOR2x1_ASAP7_75t_R  and AND2x2_ASAP7_75t_R  aoi AOI21x1_ASAP7_75t_R
  oai OAI22x1_ASAP7_75t_R  xor XOR2x2_ASAP7_75t_R
}
set spare_rows {}
set spare_reach {}

# Count a level's spare cells by kind, check that each cluster is whole and
# unchanged, and find the placed cell farthest from a whole cluster. A
# cluster in one of the boxes given (the top's channels and strip) holds no
# flops.
proc check_spares {level cells {flopless {}}} {
  set clusters {}
  set by_master {}
  set spare_area 0.0
  set cell_area 0.0
  set logic {}
  foreach inst $cells {
    lassign [box_of $inst] x0 y0 x1 y1
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set cell_area [expr {$cell_area + $area}]
    set name [$inst getName]
    if {![regexp {^(spare_c[0-9]+)_([a-z0-9]+)$} $name -> cluster kind]} {
      lappend logic [list $name [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
      continue
    }
    set master [[$inst getMaster] getName]
    dict lappend clusters $cluster [list $kind $master [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    dict incr by_master $master
    set spare_area [expr {$spare_area + $area}]
  }
  if {[dict size $clusters] == 0} {
    problem "$level holds no spare cell"
    return
  }

  # Whole clusters, at the centre of their cells
  set centres {}
  dict for {cluster members} $clusters {
    set missing {}
    set kinds $::spare_kinds
    set sx 0.0
    set sy 0.0
    foreach member $members {
      set sx [expr {$sx + [lindex $member 2]}]
      set sy [expr {$sy + [lindex $member 3]}]
    }
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    foreach box $flopless {
      lassign $box x0 y0 x1 y1
      if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
        set kinds [dict remove $kinds sdff0 sdff1]
      }
    }
    dict for {kind master} $kinds {
      set found [lsearch -inline -index 0 $members $kind]
      if {$found eq ""} {
        lappend missing $kind
      } elseif {[lindex $found 1] ne $master} {
        problem "$level $cluster\_$kind is [lindex $found 1], not $master"
      }
    }
    if {[llength $missing] > 0 || [llength $members] != [dict size $kinds]} {
      problem "$level $cluster is not whole: [llength $members] cells, missing [join $missing {, }]"
      continue
    }
    lappend centres [list $cluster $cx $cy]
  }

  # Farthest placed cell from its nearest whole cluster
  set worst 0.0
  set worst_cell ""
  foreach cell $logic {
    lassign $cell name x y
    set nearest ""
    foreach centre $centres {
      set d [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
      if {$nearest eq "" || $d < $nearest} {
        set nearest $d
      }
    }
    if {$nearest ne "" && $nearest > $worst} {
      set worst $nearest
      set worst_cell [list $name $x $y]
    }
  }
  set count [expr {[llength $cells] - [llength $logic]}]
  set share [expr {100.0 * $count / [llength $cells]}]
  set area_share [expr {100.0 * $spare_area / $cell_area}]
  progress [format "%s spares: %d cells in %d clusters, %d whole, %.2f%% of %d placed cells, %.2f%% of their area" \
    $level $count [dict size $clusters] [llength $centres] $share [llength $cells] $area_share]
  progress [format "%s spares: farthest placed cell %.1f um from a whole cluster (%s at %.2f, %.2f)" \
    $level $worst {*}$worst_cell]
  dict for {master number} $by_master {
    lappend ::spare_rows [list $level $master $number]
  }
  dict set ::spare_reach $level [list $count [dict size $clusters] [llength $centres] $share $area_share $worst {*}$worst_cell]
  if {$worst > $::env(SPARE_REACH_UM)} {
    problem [format "%s has a placed cell %.1f um from the nearest whole spare cluster, over %s um" $level $worst $::env(SPARE_REACH_UM)]
  }
}

# Add up the area of the cells whose centres lie in a box
proc cell_area_in {cells box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach inst $cells {
    lassign [box_of $inst] a0 b0 a1 b1
    set x [expr {($a0 + $a1) / 2}]
    set y [expr {($b0 + $b1) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set area [expr {$area + ($a1 - $a0) * ($b1 - $b0)}]
    }
  }
  return $area
}

proc add_row {level region box cell_area {area ""}} {
  if {$area eq ""} {
    set area [area_of $box]
  }
  set use [expr {$area > 0 ? 100.0 * $cell_area / $area : 0.0}]
  lappend ::rows [list $level $region $box $area $cell_area $use]
  progress [format "%s %-14s %9.1f um2 of cells in %9.1f um2, %5.1f%%" $level $region $cell_area $area $use]
}

# Partition: its core, with macros
set part_figures {}
if {[read_level $::env(PART_DB)]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  set sorted [sort_instances]
  set placed [concat [dict get $sorted cells] [dict get $sorted taps]]
  set macro_area 0.0
  foreach inst [dict get $sorted blocks] {
    set macro_area [expr {$macro_area + [area_of [box_of $inst]]}]
  }
  set cell_area [cell_area_in $placed $core_box]
  add_row tce_part "core, macros" $core_box [expr {$cell_area + $macro_area}]
  add_row tce_part "core, cells" $core_box $cell_area [expr {[area_of $core_box] - $macro_area}]
  set cells [dict get $sorted cells]
  dict set part_figures cells [llength $cells]
  dict set part_figures slvt [slvt_count $cells]
  dict set part_figures utilization_pct [expr {100.0 * ($cell_area + $macro_area) / [area_of $core_box]}]
  check_spares tce_part $cells
  ord::clear
}

# Top: band, column, channels and strip around the row of partitions
set top_figures {}
set widths {}
if {[read_level $::env(TOP_DB)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
  set sorted [sort_instances]
  set placed [concat [dict get $sorted cells] [dict get $sorted taps]]

  # Find the partitions, west to east
  set partitions {}
  set channels {}
  foreach inst [dict get $sorted blocks] {
    if {[[$inst getMaster] getName] eq "tce_part"} {
      lappend partitions [list [$inst getName] {*}[box_of $inst]]
    }
  }
  set partitions [lsort -real -index 1 $partitions]
  if {[llength $partitions] == 0} {
    problem "no instance of tce_part in the top"
  } else {
    set row_y0 [tcl::mathfunc::min {*}[lmap part $partitions {lindex $part 2}]]
    set row_y1 [tcl::mathfunc::max {*}[lmap part $partitions {lindex $part 4}]]

    set band [list $core_x0 $row_y1 $core_x1 $core_y1]
    add_row tce_top "north band" $band [cell_area_in $placed $band]
    set first_x0 [lindex $partitions 0 1]
    if {$first_x0 - $core_x0 > 0.001} {
      set column [list $core_x0 $row_y0 $first_x0 $row_y1]
      add_row tce_top "west column" $column [cell_area_in $placed $column]
    }
    dict set widths column [expr {$first_x0 - [um [$die xMin]]}]
    for {set index 1} {$index < [llength $partitions]} {incr index} {
      set west [lindex $partitions [expr {$index - 1}]]
      set east [lindex $partitions $index]
      set channel [list [lindex $west 3] $row_y0 [lindex $east 1] $row_y1]
      lappend channels $channel
      add_row tce_top "channel $index" $channel [cell_area_in $placed $channel]
      dict set widths "channel $index" [expr {[lindex $east 1] - [lindex $west 3]}]
    }
    set last_x1 [lindex $partitions end 3]
    if {$core_x1 - $last_x1 > 0.001} {
      set east_gap [list $last_x1 $row_y0 $core_x1 $row_y1]
      add_row tce_top "east edge" $east_gap [cell_area_in $placed $east_gap]
    }
    set strip [list $core_x0 $core_y0 $core_x1 $row_y0]
    add_row tce_top "south strip" $strip [cell_area_in $placed $strip]
    lappend channels $strip

    # Count the top's cells over the partitions, and show each partition's own
    # utilization there
    set over 0
    foreach part $partitions {
      set part_box [lrange $part 1 4]
      if {[cell_area_in $placed $part_box] > 0} {
        incr over
      }
      if {[dict exists $part_figures utilization_pct]} {
        lappend rows [list tce_top "[lindex $part 0]" $part_box [area_of $part_box] {} [dict get $part_figures utilization_pct]]
      }
    }
    if {$over > 0} {
      progress "top cells lie over $over partitions"
    }

    # Hold the channels and the column to their width
    dict for {region width} $widths {
      set limit [expr {$region eq "column" ? $column_limit : $channel_limit}]
      if {$width < 0} {
        problem [format "%s is %.3f um wide, so the partitions beside it overlap" $region $width]
      } elseif {$width > $limit} {
        problem [format "%s is %.3f um wide, over %s um" $region $width $limit]
      }
    }
  }
  set cells [dict get $sorted cells]
  check_spares tce_top $cells $channels
  dict set top_figures cells [llength $cells]
  dict set top_figures slvt [slvt_count $cells]
  dict set top_figures partitions [llength $partitions]
  set core_box [list $core_x0 $core_y0 $core_x1 $core_y1]
  set free [area_of $core_box]
  foreach part $partitions {
    set free [expr {$free - [area_of [lrange $part 1 4]]}]
  }
  add_row tce_top "outside parts" $core_box [cell_area_in $placed $core_box] $free
}

# Hold the SLVT share of each level and of the whole engine
set shares {}
if {[dict size $part_figures] > 0} {
  dict set shares tce_part [list [dict get $part_figures slvt] [dict get $part_figures cells]]
}
if {[dict size $top_figures] > 0} {
  dict set shares tce_top [list [dict get $top_figures slvt] [dict get $top_figures cells]]
}
if {[dict size $shares] == 2} {
  set copies [dict get $top_figures partitions]
  dict set shares overall [list \
    [expr {[dict get $top_figures slvt] + $copies * [dict get $part_figures slvt]}] \
    [expr {[dict get $top_figures cells] + $copies * [dict get $part_figures cells]}]]
}
dict for {level pair} $shares {
  lassign $pair slvt count
  set share [expr {$count > 0 ? 100.0 * $slvt / $count : 0.0}]
  dict set shares $level [list $slvt $count $share]
  progress [format "SLVT %-8s %6d of %6d cells, %.2f%%" $level $slvt $count $share]
  if {$share > $slvt_limit} {
    problem [format "SLVT share of %s is %.2f%%, over %s%%" $level $share $slvt_limit]
  }
}
if {[dict size $shares] < 3} {
  problem "the overall SLVT share needs both levels"
}

# Write the report
set status [expr {[llength $problems] == 0 ? "pass" : "fail"}]
set report [open $out_dir/regions.rpt w]
puts $report "Regions of tce_top and tce_part at the final stage"
puts $report ""
puts $report "Partition  $::env(PART_DB)"
puts $report "Top        $::env(TOP_DB)"
puts $report ""
puts $report "Utilization counts cells and taps by their centres, without fill and decap cells. The"
puts $report "partition's first row counts its macros too, its second its cells over the core less the"
puts $report "macros. Each partition of the top shows the partition's own utilization. The row outside"
puts $report "the partitions takes the top's cells over the core less the partitions. These figures are"
puts $report "reported, not held."
puts $report ""
puts $report [format "%-9s %-14s %-36s %10s %10s %7s" level region "box (um)" "area um2" "cells um2" "use %"]
foreach row $rows {
  lassign $row level region box area cell_area use
  puts $report [format "%-9s %-14s %-36s %10.1f %10s %7.1f" $level $region [join [lmap value $box {format %.3f $value}] " "] $area \
    [expr {$cell_area eq "" ? "-" : [format %.1f $cell_area]}] $use]
}
puts $report ""
puts $report "Widths (um), at most $channel_limit for a channel and $column_limit for the column from the die's west edge"
dict for {region width} $widths {
  puts $report [format "  %-10s %8.3f" $region $width]
}
puts $report ""
puts $report "SLVT share of the logic cells, taps and fill left out, at most $slvt_limit%"
dict for {level triple} $shares {
  puts $report [format "  %-9s %6d of %6d, %6.2f%%" $level {*}$triple]
}
puts $report ""
puts $report "Spare cells: count, share of the level's placed cells and of their area, and the placed"
puts $report "cell farthest from the centre of a whole cluster, at most $::env(SPARE_REACH_UM) um"
dict for {level figures} $spare_reach {
  lassign $figures count clusters whole share area_share worst name x y
  puts $report [format "  %-9s %4d cells, %2d clusters (%2d whole), %5.2f%% of cells, %5.2f%% of area, farthest %5.1f um (%s at %.2f, %.2f)" \
    $level $count $clusters $whole $share $area_share $worst $name $x $y]
}
puts $report ""
puts $report [format "  %-9s %-24s %6s" level cell count]
foreach row $spare_rows {
  puts $report [format "  %-9s %-24s %6d" {*}$row]
}
puts $report ""
puts $report "Result: [string toupper $status]"
foreach text $problems {
  puts $report "  $text"
}
close $report

# Write the figures as JSON
set json [open $out_dir/regions.json w]
puts $json "\{"
puts $json "  \"status\": \"$status\","
puts $json "  \"utilization_pct\": \{[join [lmap row $rows {format {"%s %s": %.2f} [lindex $row 0] [lindex $row 1] [lindex $row 5]}] {, }]\},"
puts $json "  \"width_um\": \{[join [lmap {region width} $widths {format {"%s": %.3f} $region $width}] {, }]\},"
puts $json "  \"slvt_pct\": \{[join [lmap {level triple} $shares {format {"%s": %.2f} $level [lindex $triple 2]}] {, }]\},"
puts $json "  \"spare_cells\": \{[join [lmap {level figures} $spare_reach {format {"%s": %d} $level [lindex $figures 0]}] {, }]\},"
puts $json "  \"spare_farthest_um\": \{[join [lmap {level figures} $spare_reach {format {"%s": %.2f} $level [lindex $figures 5]}] {, }]\},"
puts $json "  \"problems\": \[[join [lmap text $problems {format {"%s"} [string map {\" '} $text]}] {, }]\]"
puts $json "\}"
close $json

puts "check_regions: [string toupper $status], report in $out_dir/regions.rpt"
if {$status ne "pass"} {
  exit 1
}
