# Partition clock offsets at the top
#
# Run by make top-clock-offsets in the flow's environment, once with
# PCC_OFFSET_STAGE=cts on the clock tree database and its placement
# estimate, as the clock balance reads it, and once with
# PCC_OFFSET_STAGE=routed on the routed database before the ECO and the
# ECO's extraction of it. The ECO balances the partitions again, so the
# final database would fold its own correction into the offsets: measured
# on run top-route-9's final database they were about 50 ps too large, two
# register branch buffers that the clock tree step then added and the ECO
# took out again. Each writes, for every partition and clock, the SS error of
# the partition's registers (clock pin arrival plus the slow view's
# insertion) against the mean of the top's registers, in ps, to
# PCC_OFFSET_OUT. scripts/clock_offsets.py turns the two into
# flow/top_clock_offsets.tcl.

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(PCC_OFFSET_STAGE)
set root $::env(PCC_ROOT)
if {$stage eq "cts"} {
  load_design 4_cts.odb 4_cts.sdc
  # The clock tree step estimates with the flow's own wire values, which
  # load_design reads, and no clock layer of its own.
  set setup [open $root/flow/top_cts_setup.tcl]
  set text [read $setup]
  close $setup
  if {[regexp -line {^\s*set_wire_rc} $text]} { error "clock offsets: flow/top_cts_setup.tcl sets wire values of its own; match them here" }
  estimate_parasitics -placement
} elseif {$stage eq "routed"} {
  load_design 5_3_fillcell.odb 5_route.sdc
  foreach corner {slow fast} { read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_before.spef }
} else {
  error "clock offsets: PCC_OFFSET_STAGE is $stage, not cts or routed"
}
source /opt/signoff/sdc.tcl
source $root/flow/top_clock_spine.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

set out [open $::env(PCC_OFFSET_OUT) w]
puts $out "# clock partition error_ps (SS), stage $stage"
set count 0
foreach clock {clk_core clk_ring} {
  set insertion [view_insertion $::env(PCC_PARTITION_VIEWS)/pcc_partition_slow.lib $clock]
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict exists $means slow]} { error "clock offsets: no slow mean arrival for $clock" }
  set mean [expr {[dict get $means slow] * 1e12}]
  foreach inst [pcc_spine_partitions] {
    set vertex [lindex [[get_pins [$inst getName]/$clock] vertices] 0]
    set arrivals [::clock_arrival::at_vertex $vertex rise]
    if {![dict exists $arrivals $clock slow]} { error "clock offsets: no slow arrival at [$inst getName]/$clock" }
    set arrival [expr {[dict get $arrivals $clock slow] * 1e12}]
    puts $out "$clock [$inst getName] [format %.2f [expr {$arrival + $insertion - $mean}]]"
    incr count
  }
}
close $out
if {$count != 16} { error "clock offsets: $count partition clock pins, not 16" }
puts "clock offsets: $stage errors of $count partition clock pins written to $::env(PCC_OFFSET_OUT)"
