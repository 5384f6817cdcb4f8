# Top clock balance
#
# The clock tree repair (flow/top_cts_repair.tcl) runs these procedures on
# the placement estimate, and the ECO (flow/top_eco_pre.tcl) runs them again on
# the routed top's own extraction. ::pcc_balance(refresh) is the command
# that brings the parasitics up to date after an edit: the estimate before
# routing, nothing after it, where the new nets stay unannotated.

set ::pcc_balance(tolerance) 12
set ::pcc_balance(delay_cell) BUFx4_ASAP7_75t_L

# The first round of the leaf balance counts 27 ps for each BUFx4 in front
# of a leaf, so that it stays short of the target. Counted at 23 ps, as in
# a chain, it overshot by up to 15 ps on the placement of run top-route-7.
set ::pcc_balance(first_step) 27.0

proc pcc_refresh {} {
  uplevel #0 $::pcc_balance(refresh)
}

# Return the slow arrival at a pin in ps.
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e12}]
}

# Return the top's own register clock pins of a clock as a list of
# {iterm driver_inst slow_ps sta_pin}. The lockup latches that the partitions'
# delivery clocks are left out, as the partitions are.
proc pcc_own_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  set found {}
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} { error "top clock balance: no database pin for [get_full_name $pin]" }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} { error "top clock balance: [get_full_name $pin] has no driver" }
    set inst [$driver getInst]
    if {[string match clkspine_* [$inst getName]]} continue
    lappend found [list $iterm $inst [expr {[dict get $corners slow] * 1e12}] $pin]
  }
  if {![llength $found]} { error "top clock balance: $clock reaches none of the top's registers" }
  return $found
}

# Return the slow mean arrival at the top's own registers in ps.
proc register_mean {clock} {
  set times [lmap record [pcc_own_registers $clock] {lindex $record 2}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Take a buffer out again: its loads go back on the net that feeds it.
proc pcc_undo_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  set stub [[$buffer findITerm Y] getNet]
  set loads [lmap iterm [$stub getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach iterm $loads { $iterm disconnect }
  [$buffer findITerm A] disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $stub
  foreach iterm $loads { $iterm connect $feed }
}

# Put the clock buffer before load_pins (names) on the net that gives the
# error from evaluate nearest to zero, if that is nearer than now; return the
# error then. Each clock buffer of the kit is tried in turn.
proc pcc_best_delay {net load_pins location name evaluate error} {
  set block [ord::get_db_block]
  set first [$block findITerm [lindex $load_pins 0]]
  set best_cell ""
  set best $error
  # Far from the target, the first clock buffer goes in untried.
  set cells [expr {abs($error) > 60 ? [list] : $::pcc_tech(clock_buffers)}]
  if {![llength $cells]} { set best_cell [lindex $::pcc_tech(clock_buffers) 0] }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -net [get_nets $net] -load_pins [get_pins $load_pins] -location $location -buffer_name $name
    pcc_refresh
    set trial [uplevel #0 $evaluate]
    pcc_undo_buffer [[[$first getNet] getFirstOutput] getInst]
    pcc_refresh
    if {abs($trial) < abs($best)} { set best $trial; set best_cell $cell }
  }
  if {$best_cell eq ""} { return [list $error ""] }
  insert_buffer -buffer_cell $best_cell -net [get_nets $net] -load_pins [get_pins $load_pins] -location $location -buffer_name $name
  pcc_refresh
  return [list [uplevel #0 $evaluate] $best_cell]
}

# Give the registers that the tree builder hung on a net that also drives
# clock buffers or gates a buffer of their own, placed among them. The leaf
# balance delays a leaf at its driver's input, which on such a net delays
# the whole subtree as well: in run top-route-11 a register on a level-3
# net took three balance buffers in front of that net, and 57 port registers
# below it then arrived up to 87 ps after the mean. The register's long wire
# from the upper level also read 187 ps of clock slew at TT.
proc pcc_leaf_split {clock} {
  set tag $::pcc_balance(tag)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set groups [dict create]
  foreach record [pcc_own_registers $clock] {
    lassign $record iterm driver time pin
    dict lappend groups [[$iterm getNet] getName] [list $iterm $pin]
  }
  set split 0
  dict for {name members} $groups {
    set net [[ord::get_db_block] findNet $name]
    set registers [lmap member $members {lindex $member 0}]
    set buffers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || $iterm in $registers} continue
      set load [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$load getMaster] getName]]} continue
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { incr buffers }
      }
    }
    if {!$buffers} continue
    set xs [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs] * $dbu)}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys] * $dbu)}]]
    pcc_refresh
    insert_buffer -buffer_cell $::pcc_balance(delay_cell) -net [get_nets $name] \
      -load_pins [lmap member $members {lindex $member 1}] -location $location -buffer_name clkbuf_split_${tag}_$name
    incr split
  }
  pcc_refresh
  puts "top clock balance: $clock registers split off $split nets that also drive clock buffers"
}

# Delay the early leaves of the top's own tree until each meets the latest
# leaf's mean within the tolerance. The tree builder left the registers
# along the east edge up to 92 ps ahead of the shared logic's (run
# top-route-7). A chain of BUFx4 goes in front of each early leaf buffer,
# first as many as surely fit, then one more a round. A buffer is never
# taken out again here: the estimate stops with EST-0104 after that.
proc pcc_leaf_balance {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance $::pcc_balance(tolerance)
  set tag $::pcc_balance(tag)
  set target ""
  set total 0
  for {set round 0} {$round <= 6} {incr round} {
    pcc_refresh
    set leaves [dict create]
    foreach record [pcc_own_registers $clock] {
      lassign $record iterm driver time
      dict lappend leaves [$driver getName] $time
    }
    set means [dict map {leaf times} $leaves {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
    set values [dict values $means]
    if {$target eq ""} { set target [tcl::mathfunc::max {*}$values] }
    puts [format "top clock balance: %s round %d, %d leaves from %.1f to %.1f ps, target %.1f ps" \
      $clock $round [dict size $means] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
    if {$round == 6} break
    set changed 0
    dict for {leaf mean} $means {
      set error [expr {$mean - $target}]
      if {$round == 0} {
        set count [expr {int(floor(-$error / $::pcc_balance(first_step)))}]
      } else {
        set count [expr {$error < -$tolerance ? 1 : 0}]
      }
      if {!$count} continue
      set inst [$block findInst $leaf]
      set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? $iterm : [continue]}}] 0]
      if {$input eq ""} { error "top clock balance: leaf $leaf has no clock input" }
      set pin $leaf/[[$input getMTerm] getName]
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $::pcc_balance(delay_cell) -net [get_nets [[$input getNet] getName]] \
          -load_pins [get_pins $pin] -location $location -buffer_name clkbuf_skew_${tag}_$leaf
        incr changed
        incr total
      }
    }
    if {!$changed} break
  }
  puts "top clock balance: $clock leaves balanced with $total delay buffers"
}

# The partitions' registers against the top's, in ps, at SS: the arrival
# at the partition's clock pin, plus its view's insertion delay, plus the
# offset by which the final extraction of an earlier run read that
# partition later than the clock tree step's estimate did
# (flow/top_clock_offsets.tcl; zero against an extraction).
proc partition_error {pin clock target} {
  set partition [lindex [split $pin /] 0]
  if {![info exists ::pcc_clock_offset($clock,$partition)]} { error "top clock balance: no clock offset for $clock at $partition" }
  return [expr {[slow_arrival $pin $clock] + $::pcc_balance(insertion) + $::pcc_clock_offset($clock,$partition) - $target}]
}

# The mean, the earliest and the latest error, and the target.
proc partition_errors {clock} {
  set target [register_mean $clock]
  set errors [lmap pin $::pcc_balance(pins) {partition_error $pin $clock $target}]
  return [list [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}] [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors] $target]
}

# Return the delay buffer right after the clock port on the register
# branch, or an empty string.
proc pcc_register_delay {clock} {
  set block [ord::get_db_block]
  set feed [$block findInst clkspine_${clock}_feed]
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne $feed && [$iterm isInputSignal] && [string match clkbuf_delay_* [$inst getName]]} { return $inst }
  }
  return ""
}

# Balance the partitions against the top's own registers: delay the
# register branch, or take delay out of it, until the latest partition
# meets the registers, and trim any partition that is still early beside
# its clock pin.
proc pcc_partition_balance {clock} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tolerance $::pcc_balance(tolerance)
  set tag $::pcc_balance(tag)
  set ::pcc_balance(insertion) [view_insertion $::env(PCC_PARTITION_SLOW_LIB) $clock]
  set ::pcc_balance(pins) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend ::pcc_balance(pins) [$inst getName]/$clock }
  }

  pcc_refresh
  lassign [partition_errors $clock] mean earliest latest target
  puts "top clock balance: $clock registers at [format %.1f $target] ps, partitions' registers [format %+.1f $earliest] to [format %+.1f $latest] ps from them ($::pcc_balance(insertion) ps inside)"

  # Delay the register branch until the latest partition meets the registers
  set port_net [[$block findBTerm $clock] getNet]
  set feed [$block findInst clkspine_${clock}_feed]
  lassign [[$feed findITerm A] getAvgXY] found x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set added 0
  while {$latest > $tolerance} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $feed} { lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    }
    if {[llength $loads] == 0} { error "top clock balance: $clock has no register branch of its own to delay" }
    lassign [pcc_best_delay [$port_net getName] $loads $location clkbuf_delay_${tag}_${clock}_$added \
      "lindex \[partition_errors $clock\] 2" $latest] latest cell
    if {$cell eq ""} break
    incr added
    puts "top clock balance: $clock register branch delayed by $cell, latest partition now [format %+.1f $latest] ps"
    if {$added > 20} { error "top clock balance: $clock registers still early after $added buffers" }
  }

  # Take delay out of the register branch while even the latest partition
  # is early, as long as that brings it nearer
  while {$latest < -$tolerance} {
    set buffer [pcc_register_delay $clock]
    if {$buffer eq ""} break
    set master [[$buffer getMaster] getName]
    set name [$buffer getName]
    set loads [lmap iterm [[[$buffer findITerm Y] getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    pcc_undo_buffer $buffer
    pcc_refresh
    set trial [lindex [partition_errors $clock] 2]
    if {abs($trial) >= abs($latest)} {
      set names [lmap inst $loads {string cat [$inst getName] /A}]
      insert_buffer -buffer_cell $master -net [get_nets [$port_net getName]] -load_pins [get_pins $names] -location $location -buffer_name $name
      pcc_refresh
      break
    }
    set latest $trial
    puts "top clock balance: $clock register branch without $name, latest partition now [format %+.1f $latest] ps"
  }

  # Delay the partitions' delivery when even the latest is early
  while {$latest < -$tolerance} {
    lassign [pcc_best_delay [$port_net getName] [list [$feed getName]/A] $location \
      clkspine_${clock}_delay_${tag}_$added "lindex \[partition_errors $clock\] 2" $latest] latest cell
    if {$cell eq ""} break
    incr added
    puts "top clock balance: $clock partitions' delivery delayed by $cell, latest now [format %+.1f $latest] ps"
    if {$added > 20} { error "top clock balance: $clock partitions still early after $added buffers" }
  }

  # Trim any partition that is still early beside its clock pin
  lassign [partition_errors $clock] mean earliest latest target
  foreach pin $::pcc_balance(pins) {
    set error [partition_error $pin $clock $target]
    set trims 0
    while {$error < -$tolerance} {
      lassign [[$block findITerm $pin] getAvgXY] found x y
      lassign [pcc_best_delay [[[$block findITerm $pin] getNet] getName] [list $pin] \
        [list [expr {$x / double($dbu) + 2.5}] [expr {$y / double($dbu)}]] clkbuf_trim_${tag}_[string map {/ _} $pin]_$trims \
        "partition_error $pin $clock \[register_mean $clock\]" $error] error cell
      if {$cell eq ""} break
      incr trims
      if {$trims > 20} { error "top clock balance: $pin still early after $trims buffers" }
    }
    puts "top clock balance: $pin registers [format %+.1f $error] ps from the top's, $trims trim buffers"
  }
  lassign [partition_errors $clock] mean earliest latest target
  puts "top clock balance: $clock registers at [format %.1f $target] ps, partitions' registers [format %+.1f $earliest] to [format %+.1f $latest] ps from them, $added delay buffers"
}
