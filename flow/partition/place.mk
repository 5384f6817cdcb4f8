# Citadel-PCC partition placement

export PLACE_DENSITY = 0.62
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/partition_global_place.tcl

# Spares: 14 groups of 16 cells, 224 in all, about 1.5% of the 15,000
# synthesized cells, at least 20 um apart on a 4 um grid, where the most
# registers lie within 10 um. No group touches a memory's 2 um grid halo
# (3 um kept) or a hot cell of the congestion map in the keep-out file.
export PCC_SPARE_GROUPS = 14
export PCC_SPARE_PITCH = 4
export PCC_SPARE_RADIUS = 10
export PCC_SPARE_SPACING = 20
export PCC_SPARE_MACRO_HALO = 3
export PCC_SPARE_EAST_OF_MACROS = 0
export PCC_SPARE_KEEPOUT = $(PCC_ROOT)/flow/spare_keepout_partition.txt
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/place_connect.tcl
