# Citadel-PCC stage setup margins

# A stage's setup WNS less its margin is the flow's estimate of the
# extracted sign-off WNS. The partition's margins come from its run with the
# fitted wire values (resizer +136.7, clock tree +123.8, global route +126.1
# and the final report's extraction +131.2 ps, at SS), and the top's from
# run top-route-4 (detailed placement +169.8, clock tree +78.3, global route
# +71.2 and sign-off +64.7 ps). That run repaired to the earlier top margins,
# which were below zero at the tree and global route and so worked to zero. A negative margin means that the stage reads worse
# than sign-off.
PCC_SETUP_MARGIN_partition_place = 5
PCC_SETUP_MARGIN_partition_cts = -5
PCC_SETUP_MARGIN_partition_grt = -5
PCC_SETUP_MARGIN_top_place = 105
PCC_SETUP_MARGIN_top_cts = 15
PCC_SETUP_MARGIN_top_grt = 5

# Repair after the clock tree and after global route works to the margin, so
# that sign-off sees no negative slack. It never aims below zero.
pcc_repair_margin = SETUP_SLACK_MARGIN=$(shell echo $(PCC_SETUP_MARGIN_$(1)_$(2)) | awk '{ print ($$1 > 0 ? $$1 : 0) }')
