# Top clock balance and repair

source $::env(PCC_TECH_TCL)
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

# The partitions' clock delivery (flow/top_clock_spine.tcl), the own tree's
# leaves against each other, then the partitions against the top's
# registers, all on the placement estimate
source [file join [file dirname [info script]] top_clock_spine.tcl]
source [file join [file dirname [info script]] top_clock_offsets.tcl]
source [file join [file dirname [info script]] top_clock_balance.tcl]
set ::pcc_balance(refresh) {estimate_parasitics -placement}
set ::pcc_balance(tag) cts
pcc_spine_build
foreach clock {clk_core clk_ring} {
  pcc_leaf_split $clock
}
pcc_leaf_balance clk_core
foreach clock {clk_core clk_ring} {
  pcc_partition_balance $clock
}

# Read the SDC again now that the tree is built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PCC_TOP_SDC)

# Free scan_en, so that the shift paths between partitions and the enable
# tree get hold repair too. Its setup is timed at 10 ns in shift only, so it
# gets no maximum here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]

# Repair the hit inputs' hold to 20 ps more than the port budget asks. In
# run top-route-4 the partitions' clock pins sat at the end of long tree
# wires that extraction read up to 39 ps later than the estimate, and 40 ps
# of extra margin still left 62 inputs short at FF; the delivery above now
# repeats those wires, and the margin keeps half of that allowance.
set_input_delay {*}[at_mean_arrival clk_core] -min -20 [get_ports {hit_in_valid[*] hit_in_data[*]}]

# Hold the spare flops, now sinks of the balanced tree, before any repair
source [file join [file dirname [info script]] spares_hold.tcl]

# Repair, with hold across the partition boundary left to the ECO
source [file join [file dirname [info script]] top_boundary_hold.tcl]
pcc_boundary_hold_defer
estimate_parasitics -placement
repair_timing_helper
detailed_placement
pcc_boundary_hold_restore
check_placement -verbose
global_connect
report_metrics 4 "cts after the port budgets"
report_clock_skew
