# Top ECO, the steps before the repair (sourced by flow/eco.tcl)
#
# Balance the partitions against the top's registers on the extraction.
# The clock tree step balanced them on the placement estimate, with offsets
# from an earlier run, so a change to the delivery or the tree shows here
# first. Only the register branch's delay and the trims beside the
# partitions' pins change, all next to short nets. A net that is edited
# loses its extraction: in a trial on run top-route-7, a leaf balance here
# moved leaves that it had not touched by up to 4 ps and still left the
# leaves 24 ps apart after seven rounds, so the leaves stay as the clock
# tree step left them.
source $::env(PCC_TECH_TCL)
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] top_clock_spine.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]
foreach inst [pcc_spine_partitions] {
  foreach clock {clk_core clk_ring} { set ::pcc_clock_offset($clock,[$inst getName]) 0.0 }
}
set ::pcc_balance(refresh) {}
set ::pcc_balance(tag) eco
foreach clock {clk_core clk_ring} {
  pcc_partition_balance $clock
}
eco_report "after the clock balance"

# Time the hit inputs to their port budget again. The clock tree step asks
# 20 ps more for the estimate's error on the partitions' clock pins, and
# this repair times against the extraction: in run top-route-9 that 20 ps
# alone cost about 1,130 of the 1,393 hold buffers that this stage added on
# the hit inputs.
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {hit_in_valid[*] hit_in_data[*]}]
