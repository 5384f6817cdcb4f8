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

# The spread of the partitions' clock pins, in ps: every partition's
# registers spread as the partition's own do, so the level's skew over the
# partitions' registers is theirs plus this spread.
proc pcc_partition_spread_now {clock} {
  lassign [partition_errors $clock] mean earliest latest target
  return [expr {$latest - $earliest}]
}

# The balance trims a partition that is more than its tolerance early with
# the trim that takes it nearest the top's registers, and that can put it
# after every other partition: in release run 5 the trims on partitions 0
# and 1 took them from -12.9 to +1.7 and +2.6 ps while the others stayed at
# -10.4 to -5.9 ps, the pins' spread grew from 7.0 to 13.0 ps, and the
# partitions' registers spread 113.9 ps at SS against the 113.4 ps limit.
# So the ECO's trims stay only if they narrow the spread, and a trim is then
# put before the earliest partition while that narrows it further.
proc pcc_partition_spread {clock before} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set after [pcc_partition_spread_now $clock]
  if {$after > $before} {
    set removed 0
    foreach pin $::pcc_balance(pins) {
      while 1 {
        set driver [[[$block findITerm $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match clkbuf_trim_eco_* [[$driver getInst] getName]]} break
        pcc_undo_buffer [$driver getInst]
        incr removed
      }
    }
    pcc_refresh
    puts "top clock balance: $clock pins spread [format %.1f $after] ps after the trims, [format %.1f $before] ps before: $removed trims taken out again"
  }
  for {set round 0} {$round < 8} {incr round} {
    set spread [pcc_partition_spread_now $clock]
    set target [register_mean $clock]
    set earliest ""
    foreach pin $::pcc_balance(pins) {
      set error [partition_error $pin $clock $target]
      if {$earliest eq "" || $error < $early} { set earliest $pin; set early $error }
    }
    lassign [[$block findITerm $earliest] getAvgXY] found x y
    lassign [pcc_best_delay [[[$block findITerm $earliest] getNet] getName] [list $earliest] \
      [list [expr {$x / double($dbu) + 2.5}] [expr {$y / double($dbu)}]] \
      clkbuf_trim_eco_[string map {/ _} $earliest]_spread_$round "pcc_partition_spread_now $clock" $spread] narrowed cell
    if {$cell eq ""} break
    puts "top clock balance: $earliest trimmed by $cell, pins spread [format %.1f $spread] to [format %.1f $narrowed] ps"
  }
  puts "top clock balance: $clock pins spread [format %.1f [pcc_partition_spread_now $clock]] ps"
}

foreach clock {clk_core clk_ring} {
  set ::pcc_balance(insertion) [view_insertion $::env(PCC_PARTITION_SLOW_LIB) $clock]
  set ::pcc_balance(pins) {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::pcc_balance(pins) [$inst getName]/$clock }
  }
  set before [pcc_partition_spread_now $clock]
  pcc_partition_balance $clock
  pcc_partition_spread $clock $before
}
eco_report "after the clock balance"

# Time the hit inputs to their port budget again. The clock tree step asks
# 20 ps more for the estimate's error on the partitions' clock pins, and
# this repair times against the extraction: in run top-route-9 that 20 ps
# alone cost about 1,130 of the 1,393 hold buffers that this stage added on
# the hit inputs.
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {hit_in_valid[*] hit_in_data[*]}]

# Space the scan inputs' nets to partition 0 at twice the minimum. Each
# runs about 300 um from its port buffer in the strip to the partition's
# north edge, and in run spares-1 the router put scan_in[0] and scan_in[7]
# on neighbouring M3 tracks for 250 um: 24 fF of coupling each, 1 ns of
# slew at the partition's pin, and flat timing into the partition's first
# scan flop 58 ps short at SS. Detailed routing draws every net again below.
set scan_rule [[ord::get_db_block] findNonDefaultRule scan_spacing_rule]
if {$scan_rule eq "NULL"} {
  create_ndr -name scan_spacing_rule -spacing {M2:M7 *2}
  set scan_rule [[ord::get_db_block] findNonDefaultRule scan_spacing_rule]
}
set spaced 0
foreach iterm [[[ord::get_db_block] findInst u_partition_0] getITerms] {
  if {![string match scan_in* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
  [$iterm getNet] setNonDefaultRule $scan_rule
  incr spaced
}
if {$spaced != 8} { error "top eco: $spaced scan input nets of u_partition_0 found, not 8" }
puts "top eco: $spaced scan input nets of u_partition_0 at double spacing"
