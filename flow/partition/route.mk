# Citadel-PCC partition routing

export PRE_GLOBAL_ROUTE_TCL = $(PCC_ROOT)/flow/partition_grt_pre.tcl
