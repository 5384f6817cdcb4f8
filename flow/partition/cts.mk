# Citadel-PCC partition clock tree

export PRE_CTS_TCL = $(PCC_ROOT)/flow/cts_setup.tcl

# The stock repair would run on budgets counted from an ideal clock; the hook
# repairs once the SDC has been read again on the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PCC_ROOT)/flow/cts_repair.tcl
export PCC_SDC = $(SDC_FILE)

# Sign-off read hold at FF 9 ps worse than the flow's repair, and flat
# timing in the top reads 4 to 6 ps worse again, so the partition repairs
# hold to 20 ps. A margin of 40 ps found 4,836 endpoints to repair and
# stopped at the buffer limit (RSZ-0060).
export HOLD_SLACK_MARGIN = 20
