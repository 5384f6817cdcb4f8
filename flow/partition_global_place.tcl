# Partition steps after global placement

# Add the spares ahead of the stitching, so that their flops join the chains
# of their clocks like any other flop.
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
