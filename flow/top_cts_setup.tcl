# Top clock tree set-up

# The tree builder and this stage's repair estimate clock wires with the
# set_wire_rc -clock values of flow/layer_rc.tcl, fitted to the kit's
# extraction of the routed partition's clock nets, root nets with their
# non-default rule included. The M5 values that this stage used before read
# the clock nets' capacitance 17% high and their resistance 13% low: the
# routed clock wire runs on M2 to M6, and the roots at double spacing.

# The partitions' clock pins and the lockup latches between partitions get
# their own delivery after the tree (flow/top_clock_spine.tcl): take them off
# the clock nets, so that the tree builder clocks the top's registers alone.
source [file join [file dirname [info script]] top_clock_spine.tcl]
pcc_spine_detach
