# Citadel-PCC wire parasitics before routing

source $::env(PLATFORM_DIR)/setRC.tcl

# Replace the platform's values on M2 to M6 and for unrouted wire with those
# fitted to the kit's extraction of the routed level. The platform's values
# read total net capacitance 20% high at global route, because the guides on
# M2 are 70% longer than the wire that is finally drawn there. The top has
# values of its own: its logic stands in a strip of mostly taps and end caps,
# where wires have fewer neighbours, and the partition's values read its
# total net capacitance 17% high (run top-route-9).
set pcc_layer_rc layer_rc.tcl
if {[info exists ::env(DESIGN_NAME)] && $::env(DESIGN_NAME) eq "pcc_top"} { set pcc_layer_rc layer_rc_top.tcl }
source [file join [file dirname [info script]] $pcc_layer_rc]

# Give the nets that the per-layer values do not describe (non-default rule,
# on a port, clock) the factors that flow/layer_rc.tcl holds for them.
source [file join [file dirname [info script]] net_rc.tcl]
