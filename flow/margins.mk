# Citadel-PCC stage setup margins

# A stage's setup WNS less its margin is the flow's estimate of the
# extracted sign-off WNS. A negative margin means that the stage reads
# worse than sign-off. The top's placement margin is measured on run
# margins-1, the first routed run whose placement stage clocks the lockup
# latches after the partitions ahead, as the clock tree builds them
# (flow/top_detail_place.tcl): +102.4 ps at placement against +80.0 ps at
# sign-off. The other stages did not change, and margins-1 reads them as
# release run 7 did: the partition's placement, clock tree and global route
# +146.0, +146.3 and +146.3 ps against +139.1 ps, the top's clock tree and
# global route +88.5 and +89.3 ps against +80.0 ps (+78.7 ps in release run
# 7). Each margin is rounded to 5 ps.
# Run spares-1 added the spare cells and moved three stages: the partition's
# placement (+130.4 ps, a chain now ends on a loaded flop far from its
# scan_out pin, which the tree's repair mends) and global route (+143.6 ps)
# against +141.6 ps at sign-off, and the top's placement (+101.6 ps)
# against +77.2 ps. Their margins are set from that run; the others read
# within 2.5 ps of their old values.
PCC_SETUP_MARGIN_partition_place = -10
PCC_SETUP_MARGIN_partition_cts = 5
PCC_SETUP_MARGIN_partition_grt = 0
PCC_SETUP_MARGIN_top_place = 25
PCC_SETUP_MARGIN_top_cts = 10
PCC_SETUP_MARGIN_top_grt = 10

# Repair after the clock tree and after global route works to the margin, so
# that sign-off sees no negative slack. It never aims below zero.
pcc_repair_margin = SETUP_SLACK_MARGIN=$(shell echo $(PCC_SETUP_MARGIN_$(1)_$(2)) | awk '{ print ($$1 > 0 ? $$1 : 0) }')
