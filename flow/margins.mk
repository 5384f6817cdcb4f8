# Citadel-PCC stage setup margins

# A stage's setup WNS less its margin is the flow's estimate of the
# extracted sign-off WNS. A negative margin means that the stage reads
# worse than sign-off. The partition's margins come from its run with the
# fitted wire values (resizer +136.7, clock tree +123.8, global route +126.1
# and the final report's extraction +131.2 ps, at SS). The top's clock tree
# and global route margins were set from run top-route-4 and, used in run
# top-route-7, land within 22.0 and 9.4 ps of its sign-off (+30.9 and
# +33.4 ps against +37.9 ps); they are kept, since they decide what those
# stages repair. The top's placement margin is measured on release run 5
# (-81.3 ps against +65.6 ps; -81.2 against +37.9 on run top-route-7, whose
# value of -120 missed by 26.9 ps once the ECO kept the partitions' clock
# pins narrow and sign-off gained 15 ps): before the tree the clocks are
# ideal, and the shift path from the lockup latch after partition 7 to the top's first
# flop, which the flow times at the func period with scan_en free, has only
# the half cycle after the latch opens; sign-off's func mode holds scan_en
# at 0. The placement margin decides no repair.
PCC_SETUP_MARGIN_partition_place = 5
PCC_SETUP_MARGIN_partition_cts = -5
PCC_SETUP_MARGIN_partition_grt = -5
PCC_SETUP_MARGIN_top_place = -145
PCC_SETUP_MARGIN_top_cts = 15
PCC_SETUP_MARGIN_top_grt = 5

# Repair after the clock tree and after global route works to the margin, so
# that sign-off sees no negative slack. It never aims below zero.
pcc_repair_margin = SETUP_SLACK_MARGIN=$(shell echo $(PCC_SETUP_MARGIN_$(1)_$(2)) | awk '{ print ($$1 > 0 ? $$1 : 0) }')
