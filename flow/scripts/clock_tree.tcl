# Clock tree preparation

# Estimate clock wires as M5, on which the tree runs. The platform's value for
# clock wires has nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# Take the clock gates of the macros' clock pins off the clock while the tree
# is built. The builder would give them a tree of their own, so that each
# macro was clocked a gate's delay after the registers, and the hook after
# the tree hangs each gate on the register tree beside a leaf buffer.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::macro_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![regexp {^ICG} [[$inst getMaster] getName]]} {
    continue
  }
  set drives_macro 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
  }
  if {$drives_macro} {
    lappend ::macro_gates [$inst getName]
    $iterm disconnect
  }
}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    error "clock tree: macro [[$iterm getInst] getName] is clocked without a gate"
  }
}
puts "clock tree: [llength $::macro_gates] macro clock gates taken off [$clock_net getName]"
