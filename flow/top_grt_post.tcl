# Top steps after global route

# Time hold through the partitions' outputs again before the stage writes
# its SDC.
source [file join [file dirname [info script]] top_boundary_hold.tcl]
pcc_boundary_hold_restore
