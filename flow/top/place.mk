# Citadel-PCC top placement

export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/top_global_place.tcl
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/top_test_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/top_release.tcl
export POST_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/place_connect.tcl

# Repair slew and capacitance to 20% inside their limits. The final
# extraction read 63 pins of the strip's adder and framer over the 320 ps
# slew limit that the estimate had met (run top-route-2).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
