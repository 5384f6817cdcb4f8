# Clock tree set-up

# The tree builder and this stage's repair estimate clock wires with the
# set_wire_rc -clock values of flow/layer_rc.tcl, fitted to the kit's
# extraction of the routed partition's clock nets, root nets with their
# non-default rule included. The M5 values that this stage used before read
# the clock nets' capacitance 17% high and their resistance 13% low: the
# routed clock wire runs on M2 to M6, and the roots at double spacing.

# Take the memories' clock pins off the tree. The tree builder would give
# them a macro branch of their own, unbalanced against the registers; the
# repair hook hangs them on the register tree instead.
set block [ord::get_db_block]
set clock_nets [lmap port {clk_core clk_ring} {[$block findBTerm $port] getNet}]
set released 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets} {
      $iterm disconnect
      incr released
    }
  }
}
puts "clock tree set-up: $released memory clock pins released"
