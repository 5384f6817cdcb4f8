# Citadel-PCC partition floorplan

# The core is 312 rows (84.24 um) tall, so the 84 um histogram macros stand
# flush with the south edge and leave no row above them. Its width comes from
# the first synthesis of the RTL at 52% utilization, macros counted:
#   cells 1,895 um2 + scan twins 2,406 x 0.073 + ties 602 x 0.044 + taps 3,043 x 0.029
#     = 2,185 um2
#   macros 4 x 16.72 x 84.0 + 4 x 8.36 x 33.6 + 8.36 x 28.0 = 6,976 um2
#   width = (2,185 + 6,976) / (0.52 x 84.24) = 209.1 um, so 3,873 sites (209.142 um)
# The die adds 1.08 um on every side.
export DIE_AREA = 0 0 211.302 86.4
export CORE_AREA = 1.08 1.08 210.222 85.32
export PCC_MACRO_CHANNEL = 18
export PCC_REORDER_CHANNEL = 30
export PCC_COUNTER_OFFSET = 40
export PCC_CHANNEL_DENSITY = 60
# Every macro is placed by the hook, so the macro placer has nothing left to
# move and needs no halo.
export MACRO_PLACE_HALO = 0 0
export MACRO_PLACEMENT_TCL = $(PCC_ROOT)/flow/partition_macros.tcl
export POST_FLOORPLAN_TCL = $(PCC_ROOT)/flow/scan_swap.tcl
export POST_MACRO_PLACE_TCL = $(PCC_ROOT)/flow/partition_pins.tcl
export PDN_TCL = $(PCC_ROOT)/flow/partition_pdn.tcl
export POST_PDN_TCL = $(PCC_ROOT)/flow/partition_pdn_check.tcl
