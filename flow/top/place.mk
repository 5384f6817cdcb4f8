# Citadel-PCC top placement

export PLACE_DENSITY = 0.55
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/top_global_place.tcl

# Spares: 8 groups of 16 cells, 128 in all with 16 flops, about 1.9% of the
# 6,700 synthesized cells, in the east strip only, at least 30 um apart on a
# 6 um grid, where the most registers lie within 20 um. The partitions, the
# hit input column west of them and the hot cells of the keep-out file are
# left free.
export PCC_SPARE_GROUPS = 8
export PCC_SPARE_PITCH = 6
export PCC_SPARE_RADIUS = 20
export PCC_SPARE_SPACING = 30
export PCC_SPARE_MACRO_HALO = 3
export PCC_SPARE_EAST_OF_MACROS = 1
export PCC_SPARE_KEEPOUT = $(PCC_ROOT)/flow/spare_keepout_top.txt
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/top_test_nets.tcl
export PRE_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/top_detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/place_connect.tcl

# Repair slew to 40% and capacitance to 20% inside their limits. The final
# extraction read 63 pins of the strip's adder and framer over the 320 ps
# slew limit that the estimate had met (run top-route-2), and with 20% still
# 40 (run top-route-4): a BUFx3 drove eight adder gates 128 um away, which
# global route read inside the limit and extraction at 382 ps.
export SLEW_MARGIN = 40
export CAP_MARGIN = 20
