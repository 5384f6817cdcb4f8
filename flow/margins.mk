# Citadel-PCC stage setup margins

# A stage's setup WNS less its margin is the flow's estimate of the
# extracted sign-off WNS. The partition's margins come from a replay of its
# routed run with the fitted wire values (placement +161, global route +150
# against +117.4 ps at sign-off, at SS) and are checked against the run that
# uses them (see the run records). A negative margin means that the stage
# reads worse than sign-off.
PCC_SETUP_MARGIN_partition_place = 45
PCC_SETUP_MARGIN_partition_cts = 35
PCC_SETUP_MARGIN_partition_grt = 35
PCC_SETUP_MARGIN_top_place = 80
PCC_SETUP_MARGIN_top_cts = -15
PCC_SETUP_MARGIN_top_grt = -5

# Repair after the clock tree and after global route works to the margin, so
# that sign-off sees no negative slack. It never aims below zero.
pcc_repair_margin = SETUP_SLACK_MARGIN=$(shell echo $(PCC_SETUP_MARGIN_$(1)_$(2)) | awk '{ print ($$1 > 0 ? $$1 : 0) }')
