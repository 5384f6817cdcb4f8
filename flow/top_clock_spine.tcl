# Clock delivery to the partitions
#
# The tree builder took each partition's clock pin as one sink and left it
# at the end of a long unrepeated wire: in run top-route-4 the leaf
# clkbuf_1_0_3_clk_core drove u_partition_4 and u_partition_7, 122 and 153 um
# away, with 70 fF, 385 ps of slew and 128 ps of wire, which the placement
# estimate read short. Sign-off then found the partitions' clock pins spread
# over 163 ps and hold short on the hit inputs.
#
# The top therefore builds this delivery itself, after the tree builder has
# clocked its own registers:
# - before the tree (pcc_spine_detach, from the clock tree set-up), each
#   partition clock pin and the clock pin of each lockup latch after a
#   partition is taken off the clock net;
# - after it (pcc_spine_build, from the clock tree repair), a buffer beside
#   each partition clock pin drives that pin and the lockup latches that its
#   partition launches into; these leaves hang on a binary tree that runs
#   along the partitions' east edge, with a repeater wherever a wire would
#   be longer than pcc_spine(segment) um. Both halves of every branch have
#   the same number of buffers and, with the partitions at an even pitch,
#   the same wire length, so every partition sees the same delay.
# A lockup latch that takes its clock from the pin of the partition that
# launches into it closes 200 ps or more before that partition's registers
# launch, and opens half a cycle later, so it holds without hold buffers.

# Every buffer adds about 40 ps at SS, so the tree takes the longest wires
# that keep the clock slew in bounds. With 46 um between repeaters (run
# top-cts-spine-1) the partitions' pins came 11 buffers and 468 ps after the
# port, and the top's registers had to wait for them with 11 more.
#
# In run top-route-5 the delivery's wires ran on neighbouring M5 tracks,
# where a branch going down and the next level going back up share 92 um:
# extraction put 15 fF of coupling at the far end of a 1.7 kohm wire, 28 ps
# a segment. The delivery's nets therefore take a rule of double spacing,
# and of triple width on the upright layers M5 and M7, where the long
# wires run, which cuts their resistance to a third; the repeaters stand in
# a column of their own east of the nodes. At double width a BUFx12f drove
# 130 um. The width is an odd multiple of the minimum, because the deck
# forbids even multiples on any piece of M5 or M7 shorter than its width
# limit (M5.W.3, M7.W.3): in run spares-1 the router joined M4 to M6
# through a 0.29 um piece of M5 at double width, which failed M5.W.3, and at
# triple width a wire still blocks only one track on either side.
# Double width on M4 as well left 39 shapes that were not rectangles where
# the delivery's wires turned (Rect Only, run top-route-8), which the
# router could not repair.
set ::pcc_spine(segment) 130.0
set ::pcc_spine(cell) BUFx12f_ASAP7_75t_L
set ::pcc_spine(repeater_column) 1.0
# offsets east of the partitions' clock pins, in um, a clock
set ::pcc_spine(offset) [dict create clk_core 2.0 clk_ring 4.5]

# Return a partition's insertion delay in ps, midway between the earliest
# and the latest register of the clock, as its slow view gives it.
proc view_insertion {lib port} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set type ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set inside [expr {$name eq $port}] }
    if {!$inside} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> type
    if {$type ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {![string is double -strict $value]} { error "view insertion: $port has a table, not a scalar, in $lib" }
      dict set found $type $value
      set type ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} { error "view insertion: no clock tree path for $port in $lib" }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

proc pcc_spine_partitions {} {
  set partitions {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
  }
  if {[llength $partitions] != 8} { error "clock spine: [llength $partitions] partitions, not 8" }
  return $partitions
}

# Lockup latches after a partition, from the chain list that the scan
# stitching wrote: a dict of latch name to {partition clock_net}.
proc pcc_spine_latches {} {
  # The file lists each chain's partitions first and the top's segments
  # after all of them: put each chain in order of position.
  set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
  set chains [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    dict lappend chains [lindex $line 0] $line
  }
  close $handle
  set latches [dict create]
  dict for {chain entries} $chains {
    set entries [lsort -integer -index 1 $entries]
    for {set index 1} {$index < [llength $entries]} {incr index} {
      lassign [lindex $entries $index] - position name cell clock
      lassign [lindex $entries $index-1] - before_position before_name before_cell
      if {$before_position != $position - 1} { error "clock spine: chain $chain has no position [expr {$position - 1}] in scan_chains.txt" }
      if {[string match DLL* $cell] && $before_cell eq "pcc_partition"} {
        dict set latches $name [list $before_name $clock]
      }
    }
  }
  if {[dict size $latches] != 64} { error "clock spine: [dict size $latches] lockup latches after partitions in scan_chains.txt, not 64" }
  return $latches
}

# Before the tree: take the partitions' clock pins and the latches after
# them off their clock nets.
proc pcc_spine_detach {} {
  set block [ord::get_db_block]
  set detached 0
  foreach inst [pcc_spine_partitions] {
    foreach clock {clk_core clk_ring} {
      set iterm [$inst findITerm $clock]
      if {[$iterm getNet] ne [[$block findBTerm $clock] getNet]} {
        error "clock spine: [$inst getName]/$clock is not on the $clock port's net"
      }
      $iterm disconnect
      incr detached
    }
  }
  dict for {name entry} [pcc_spine_latches] {
    set latch [$block findInst $name]
    if {$latch eq "NULL"} { error "clock spine: no lockup latch $name" }
    set iterm [$latch findITerm CLK]
    if {[$iterm getNet] ne [[$block findBTerm [lindex $entry 1]] getNet]} {
      error "clock spine: $name/CLK is not on the [lindex $entry 1] port's net"
    }
    $iterm disconnect
    incr detached
  }
  puts "clock spine: $detached clock pins taken off the clock nets for the tree builder"
}

proc pcc_spine_buffer {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::pcc_spine(cell)]
  if {$master eq "NULL"} { error "clock spine: no cell $::pcc_spine(cell)" }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} { error "clock spine: cannot create $name" }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $net setNonDefaultRule [$block findNonDefaultRule clkspine_rule]
  [$inst findITerm Y] connect $net
  return $inst
}

proc pcc_spine_connect {source_inst load_iterm} {
  $load_iterm connect [[$source_inst findITerm Y] getNet]
}

# Repeaters from a driver to a load along the straight or L-shaped path
# given as points in um; returns the last buffer before the load.
proc pcc_spine_path {driver points prefix {column 0.0}} {
  upvar 1 count count
  set length 0.0
  set legs {}
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set leg [expr {abs($bx - $ax) + abs($by - $ay)}]
    lappend legs [list $ax $ay $bx $by $leg]
    set length [expr {$length + $leg}]
  }
  set repeaters [expr {int(ceil($length / $::pcc_spine(segment))) - 1}]
  if {$repeaters < 0} { set repeaters 0 }
  for {set index 1} {$index <= $repeaters} {incr index} {
    set at [expr {$length * $index / ($repeaters + 1)}]
    foreach leg $legs {
      lassign $leg ax ay bx by span
      if {$at <= $span || $leg eq [lindex $legs end]} {
        set t [expr {$span > 0 ? $at / $span : 0}]
        set x [expr {$ax + ($bx - $ax) * $t}]
        set y [expr {$ay + ($by - $ay) * $t}]
        break
      }
      set at [expr {$at - $span}]
    }
    set repeater [pcc_spine_buffer ${prefix}_[incr count] [expr {$x + $column}] $y]
    pcc_spine_connect $driver [$repeater findITerm A]
    set driver $repeater
  }
  return [list $driver $repeaters]
}

# Build the branch for sinks, a list of {y pin_iterm latch_iterms} sorted by
# y; returns {buffer y repeaters_below}.
proc pcc_spine_branch {clock x sinks} {
  upvar 1 count count
  if {[llength $sinks] == 1} {
    lassign [lindex $sinks 0] y pin latches
    set leaf [pcc_spine_buffer clkspine_${clock}_leaf_[[$pin getInst] getName] $x $y]
    $pin connect [[$leaf findITerm Y] getNet]
    foreach latch $latches { $latch connect [[$leaf findITerm Y] getNet] }
    return [list $leaf $y 0]
  }
  set half [expr {[llength $sinks] / 2}]
  lassign [pcc_spine_branch $clock $x [lrange $sinks 0 $half-1]] low low_y low_depth
  lassign [pcc_spine_branch $clock $x [lrange $sinks $half end]] high high_y high_depth
  if {$low_depth != $high_depth} { error "clock spine: $clock branches below [format %.1f $low_y] and [format %.1f $high_y] um differ in depth" }
  set y [expr {($low_y + $high_y) / 2.0}]
  set node [pcc_spine_buffer clkspine_${clock}_node_[incr count] $x $y]
  set depths {}
  foreach child [list $low $high] child_y [list $low_y $high_y] {
    lassign [pcc_spine_path $node [list [list $x $y] [list $x $child_y]] clkspine_${clock}_rep $::pcc_spine(repeater_column)] last repeaters
    pcc_spine_connect $last [$child findITerm A]
    lappend depths $repeaters
  }
  if {[lindex $depths 0] != [lindex $depths 1]} { error "clock spine: $clock repeaters [join $depths /] below [format %.1f $y] um" }
  return [list $node $y [expr {$low_depth + 1 + [lindex $depths 0]}]]
}

# After the tree: build the delivery for each clock from its port.
proc pcc_spine_build {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latches [pcc_spine_latches]
  if {[$block findNonDefaultRule clkspine_rule] eq "NULL"} {
    create_ndr -name clkspine_rule -spacing {M2:M7 *2} -width {M5 *3 M7 *3}
  }
  foreach clock {clk_core clk_ring} {
    set count 0
    set sinks {}
    set pin_x {}
    foreach inst [pcc_spine_partitions] {
      set pin [$inst findITerm $clock]
      if {[$pin getNet] ne "NULL"} { error "clock spine: [$inst getName]/$clock is already connected" }
      set box [$pin getBBox]
      lappend pin_x [expr {[$box xMax] / double($dbu)}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set own {}
      dict for {name entry} $latches {
        lassign $entry partition latch_clock
        if {$partition eq [$inst getName] && $latch_clock eq $clock} {
          set iterm [[$block findInst $name] findITerm CLK]
          if {[$iterm getNet] ne "NULL"} { error "clock spine: $name/CLK is already connected" }
          lappend own $iterm
        }
      }
      lappend sinks [list $y $pin $own]
    }
    set x [expr {[tcl::mathfunc::max {*}$pin_x] + [dict get $::pcc_spine(offset) $clock]}]
    set sinks [lsort -real -index 0 $sinks]
    lassign [pcc_spine_branch $clock $x $sinks] root root_y depth

    # From the port: a buffer beside it, then repeaters along the path to
    # the tree's root.
    set port [$block findBTerm $clock]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set px [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set py [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set core [$block getCoreArea]
    set fx [expr {min($px, [$core xMax] / double($dbu) - 2.0)}]
    set feed [pcc_spine_buffer clkspine_${clock}_feed $fx $py]
    [$feed findITerm A] connect [$port getNet]
    lassign [pcc_spine_path $feed [list [list $fx $py] [list $x $py] [list $x $root_y]] clkspine_${clock}_rep] last repeaters
    pcc_spine_connect $last [$root findITerm A]
    set buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clkspine_${clock}_*]]
    puts "clock spine: $clock from the port through [expr {$repeaters + 1}] buffers to the root at [format %.1f $root_y] um, [expr {$depth + 1}] more to each partition, $buffers buffers at x [format %.2f $x] um"
  }
}
