# Spare flops held

# Hold each spare flop once the tree is built. It must hang on a net of the
# tree by then, not on the clock port's own net, or a later change would
# need a new clock wire to use it.
set block [ord::get_db_block]
set port_nets [lmap port {clk_core clk_ring} {[$block findBTerm $port] getNet}]
set held 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || $net in $port_nets || [$net getFirstOutput] eq "NULL"} {
    error "spares: [$inst getName] is not on a net of the clock tree"
  }
  $inst setDoNotTouch 1
  incr held
}
if {$held == 0} { error "spares: no spare flop found" }
puts "spares: $held flops held on the clock tree"
