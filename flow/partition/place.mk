# Citadel-PCC partition placement

export PLACE_DENSITY = 0.62
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/place_connect.tcl
