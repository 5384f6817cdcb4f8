# Citadel-PCC partition clock tree

export PRE_CTS_TCL = $(PCC_ROOT)/flow/cts_setup.tcl

# The stock repair would run on budgets counted from an ideal clock; the hook
# repairs once the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCC_ROOT)/flow/cts_repair.tcl
export PCC_SDC = $(SDC_FILE)

# With the platform's wire values, sign-off read hold at FF 9 ps worse than
# the flow's repair. With the fitted values the final report read 26 ps worse
# on one memory input (a 73 ps clock wire to the memory, estimated short),
# and flat timing in the top reads 4 to 6 ps worse again, so the partition
# repairs hold to 40 ps.
export HOLD_SLACK_MARGIN = 40
