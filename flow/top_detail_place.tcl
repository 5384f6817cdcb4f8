# Top detailed placement set-up

source [file join [file dirname [info script]] top_release.tcl]
source [file join [file dirname [info script]] top_clock_spine.tcl]

# Clock the lockup latches after the partitions ahead of the top's registers
# by the partition's insertion delay, since the clock tree step clocks each
# one at its partition's pin (flow/top_clock_spine.tcl). With ideal clocks
# the partitions' views already stand their registers at the ideal edge and
# their pins that far ahead, but a latch stood at the ideal edge itself, so
# the stage read the half cycle from the latch after partition 7 to the first
# top flop of its chain 160 ps worse than sign-off (release run 7).
set latches [pcc_spine_latches]
foreach clock {clk_core clk_ring} {
  set insertion [view_insertion $::env(PCC_PARTITION_SLOW_LIB) $clock]
  set pins {}
  dict for {name entry} $latches {
    if {[lindex $entry 1] eq $clock} { lappend pins $name/CLK }
  }
  set_clock_latency -clock [get_clocks $clock] [expr {-$insertion}] [get_pins $pins]
  puts "top detailed placement: [llength $pins] lockup latches on $clock at -[format %.1f $insertion] ps"
}
