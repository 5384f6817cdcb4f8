# Partition boundary hold before routing

# The clock tree is built with offsets so that the partitions' registers
# meet the top's on the routed extraction, and the placement and global
# route estimates read the partitions early by those offsets. Hold repair
# against them put 3,606 buffers on partition outputs in run top-route-9,
# of which the routed clocks needed about 150. Hold through the partitions'
# outputs is therefore left out of the repairs before routing, for those
# repairs only, and the ECO repairs it against the routed extraction.
# Sign-off and the stages' SDC files keep every hold check.
proc pcc_boundary_outputs {} {
  set outputs [get_pins -of_objects [get_cells -filter "ref_name == pcc_partition" *] -filter "direction == output"]
  if {[llength $outputs] == 0} { error "boundary hold: no partition output pins found" }
  return $outputs
}

proc pcc_boundary_hold_defer {} {
  set_false_path -hold -through [pcc_boundary_outputs]
  puts "boundary hold: hold through [llength [pcc_boundary_outputs]] partition output pins left to the ECO"
}

proc pcc_boundary_hold_restore {} {
  unset_path_exceptions -hold -through [pcc_boundary_outputs]
  puts "boundary hold: hold through the partition output pins timed again"
}
