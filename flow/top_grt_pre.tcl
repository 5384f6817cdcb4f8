# Top steps before global route

source [file join [file dirname [info script]] top_ttc_channel.tcl]

# Leave hold through the partitions' outputs to the ECO, as after the clock
# tree. The route gate then reads the hold of every other path.
source [file join [file dirname [info script]] top_boundary_hold.tcl]
pcc_boundary_hold_defer
