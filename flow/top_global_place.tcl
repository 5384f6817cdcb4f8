# Top steps after global placement

# Add the spares ahead of the stitching, so that their flops join the chains
# of their clocks like any other flop.
source [file join [file dirname [info script]] spares.tcl]

# Stitch the scan chains first, so that the scan_en port buffer then drives
# the top's own flops as well. The new nets have no parasitics until they
# are estimated again, and insert_buffer stops on that (EST-0104).
source [file join [file dirname [info script]] top_scan_stitch.tcl]
estimate_parasitics -placement
source [file join [file dirname [info script]] top_port_buffers.tcl]
