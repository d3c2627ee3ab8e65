# Clock tree preparation

# Estimate clock wires as M5, on which the tree runs. The platform's value for
# clock wires has nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off the clock while the tree is built. The
# builder would give them a tree of their own, clocked well ahead of the
# registers, so the hook after the tree hangs them on the register tree.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set ::macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off [$clock_net getName]"
