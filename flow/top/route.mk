# Citadel-PCC top routing

export PRE_GLOBAL_ROUTE_TCL = $(PCC_ROOT)/flow/top_grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PCC_ROOT)/flow/top_grt_post.tcl
