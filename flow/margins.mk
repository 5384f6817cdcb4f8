# Citadel-PCC stage setup margins

# A stage's setup WNS less its margin is the flow's estimate of the
# extracted sign-off WNS. A negative margin means that the stage reads
# worse than sign-off. The margins are measured on release run 7
# (make correlation-margins): the partition's placement, clock tree and
# global route read +146.0, +146.3 and +146.3 ps against +139.1 ps at
# sign-off, the top's -80.7, +88.5 and +89.3 ps against +78.7 ps. The
# top's placement reads low because the clocks are still ideal there and the
# shift path from the lockup latch after partition 7 to the top's first
# flop, which the flow times at the func period with scan_en free, has only
# the half cycle after the latch opens; sign-off's func mode holds scan_en
# at 0. The placement margin decides no repair, and at these slacks the
# clock tree and global route margins repair nothing either.
PCC_SETUP_MARGIN_partition_place = 5
PCC_SETUP_MARGIN_partition_cts = 5
PCC_SETUP_MARGIN_partition_grt = 5
PCC_SETUP_MARGIN_top_place = -160
PCC_SETUP_MARGIN_top_cts = 10
PCC_SETUP_MARGIN_top_grt = 10

# Repair after the clock tree and after global route works to the margin, so
# that sign-off sees no negative slack. It never aims below zero.
pcc_repair_margin = SETUP_SLACK_MARGIN=$(shell echo $(PCC_SETUP_MARGIN_$(1)_$(2)) | awk '{ print ($$1 > 0 ? $$1 : 0) }')
