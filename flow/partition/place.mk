# Citadel-PCC partition placement

export PLACE_DENSITY = 0.62
export IO_PLACER_H = M6
export IO_PLACER_V = M5
export POST_GLOBAL_PLACE_TCL = $(PCC_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(PCC_ROOT)/flow/place_scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(PCC_ROOT)/flow/place_connect.tcl

# Repair slew to 25% inside its limit. With wire values fitted to the
# extraction the estimate no longer reads every net high, and 24 pins that
# it had met read up to 2.7% over the 320 ps limit at sign-off (release run
# 4), where single paths read up to 26% below the extraction.
export SLEW_MARGIN = 25
