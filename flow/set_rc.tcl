# Citadel-PCC wire parasitics before routing

source $::env(PLATFORM_DIR)/setRC.tcl

# Replace the platform's values on M2 to M6 and for unrouted wire with those
# fitted to the kit's extraction of the routed partition. The platform's
# values read total net capacitance 20% high at global route, because the
# guides on M2 are 70% longer than the wire that is finally drawn there.
source [file join [file dirname [info script]] layer_rc.tcl]

# Give the nets that the per-layer values do not describe (non-default rule,
# on a port, clock) the factors that flow/layer_rc.tcl holds for them.
source [file join [file dirname [info script]] net_rc.tcl]
