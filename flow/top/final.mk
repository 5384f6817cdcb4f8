# Citadel-PCC top finish

export PRE_FINAL_REPORT_TCL = $(PCC_ROOT)/flow/top_final_rc.tcl

# Merge the partition's layout. The kit's fakeram and fakeregfile macros
# have no layout, so their cells stay empty in the GDS.
export ADDITIONAL_GDS = $(PCC_BUILD)/results/asap7/pcc_partition/base/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
