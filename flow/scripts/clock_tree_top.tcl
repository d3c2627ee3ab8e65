# Top clock tree preparation

# Estimate clock wires as M5, on which the tree runs. The platform's value for
# clock wires has nearly three times the resistance of M5.
set_wire_rc -clock -layer M5

# Report the partitions' clock pins, whose insertion delay from their views
# the builder balances the top's registers against
set block [ord::get_db_block]
foreach bterm {core_clk hclk} {
  set sinks 0
  set blocks 0
  foreach iterm [[[$block findBTerm $bterm] getNet] getITerms] {
    incr sinks
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr blocks
    }
  }
  puts "clock tree: $bterm drives $sinks pins before the tree, $blocks of them partitions"
}
