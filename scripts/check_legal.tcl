# Placement legality of the top

proc stop {text} {
  puts "check_legal: FAIL $text"
  exit 1
}

foreach file [concat $::env(LEF_FILES) [list $::env(DEF_FILE)]] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "check_legal: read [llength [$block getInsts]] instances and [llength [$block getRows]] rows from $::env(DEF_FILE)"

# Move one cell by a distance, to see the check fail
if {[info exists ::env(CHECK_LEGAL_MOVE)] && $::env(CHECK_LEGAL_MOVE) ne ""} {
  lassign [split $::env(CHECK_LEGAL_MOVE) :] name dx
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    stop "no instance $name to move"
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $dx}] $y
  puts "check_legal: moved $name by $dx database units"
}

# Find the row positions that have no row. The detailed placer's checker sizes
# its grid by the count of rows and indexes it by height, so without rows over
# the partitions it reads past its end.
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  list [[$row getBBox] yMin] [$row getSite] [$row getOrient]
}]]
if {[llength $rows] == 0} {
  stop "the layout has no rows"
}
set site [lindex $rows 0 1]
set height [$site getHeight]
set width [$site getWidth]
set missing {}
for {set index 1} {$index < [llength $rows]} {incr index} {
  set low [lindex $rows [expr {$index - 1}] 0]
  set high [lindex $rows $index 0]
  for {set y [expr {$low + $height}]} {$y < $high} {incr y $height} {
    lappend missing $y
  }
}

# Fill those positions in this session alone with rows of eight sites at the
# east end of the core, where no instance stands
if {[llength $missing] > 0} {
  set core [$block getCoreArea]
  set x2 [expr {[$core xMax] / $width * $width}]
  set x1 [expr {$x2 - 8 * $width}]
  set y1 [lindex $missing 0]
  set y2 [expr {[lindex $missing end] + $height}]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      stop "[$inst getName] stands where the filling rows go ($x1 $y1 $x2 $y2)"
    }
  }
  set first_orient [lindex $rows 0 2]
  set first_y [lindex $rows 0 0]
  foreach y $missing {
    set odd [expr {(($y - $first_y) / $height) % 2}]
    set orient [expr {$odd ? ($first_orient eq "R0" ? "MX" : "R0") : $first_orient}]
    odb::dbRow_create $block check_legal_$y $site $x1 $y $orient HORIZONTAL 8 $width
  }
  puts "check_legal: filled [llength $missing] row positions from y [expr {$y1 / 1000.0}] to\
    [expr {$y2 / 1000.0}] um with rows of 8 sites at x [expr {$x1 / 1000.0}] um, in this session only"
}

# Check every cell against the rows and sites, and for overlaps
if {[catch {check_placement -verbose} message]} {
  stop "check_placement: $message"
}
puts "check_legal: PASS, every instance placed on a row and site without overlap"
