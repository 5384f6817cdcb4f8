# Repair after the clock tree

# Hang each memory clock pin on the register tree. A buffer of its own, fed
# two levels above the nearest leaf buffer, clocks the memory about one
# buffer ahead of the registers, so that its 50 ps of input hold needs fewer
# hold buffers. The buffer stands beside the memory's clock pin, so that the
# long wire lies on the feed, which the registers share. Placed beside the
# leaf, one memory's own 73 ps clock wire ran 26 ps later at the final
# extraction than the repair had estimated, and its write-data inputs missed
# hold.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core* [$inst getName]]} { lappend leaves $inst }
}
if {[llength $leaves] == 0} { error "cts repair: no leaf buffers of clk_core found" }
set hung 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { lappend pins $iterm }
  }
  if {[llength $pins] == 0} continue

  # Find the nearest leaf buffer
  lassign [[lindex $pins 0] getAvgXY] found x y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }

  # Climb one level above the leaf's own input
  set feed [[$nearest findITerm A] getNet]
  set parent [[$feed getFirstOutput] getInst]
  if {[string match clkbuf_* [$parent getName]]} { set feed [[$parent findITerm A] getNet] }

  # Add the memory's own buffer beside the leaf
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_memory_$hung"]
  set net [odb::dbNet_create $block "clknet_memory_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  set macro_box [$inst getBBox]
  set gap [expr {3 * [$block getDbUnitsPerMicron]}]
  if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
    set x [expr {[$macro_box xMin] - $gap}]
  } else {
    set x [expr {[$macro_box xMax] + $gap}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts repair: [$inst getName] on [$buffer getName] from [$feed getName]"
  incr hung
}
puts "cts repair: $hung memories on the register tree"

# Read the SDC again now that the tree is built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PCC_SDC)

# Free scan_en for the repairs, so that shift paths and the enable tree get
# hold repair too. Its setup is timed at 10 ns in shift only, so it gets no
# maximum here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]

# Hold the spare flops, now sinks of the tree, before any repair
source [file join [file dirname [info script]] spares_hold.tcl]

# Repair
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement -verbose
global_connect
report_metrics 4 "cts after the port budgets"

# Report the skew
report_clock_skew
