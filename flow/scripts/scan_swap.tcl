# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map each plain flop to its scan twin by name (DFFHQNx2 to SDFHx2)
proc scan_twin {master_name} {
  foreach {plain scan} {DFFHQN SDFH DFFLQN SDFL} {
    if {[string match "${plain}x*" $master_name]} {
      return [string replace $master_name 0 [expr {[string length $plain] - 1}] $scan]
    }
  }
  return ""
}

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan: port scan_en has no net"
}

# Replace each flop by its twin under the same name, and tie its enable to
# scan_en. The odb swap needs equal pin lists, so the twin is a new instance.
set swapped 0
set plain_left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {![string match "ICG*" [$master getName]]} {
      incr plain_left
      puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan: no master $twin_name"
  }

  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops, $plain_left left without a twin"
if {$plain_left > 0} {
  error "scan: $plain_left flops have no scan twin"
}
