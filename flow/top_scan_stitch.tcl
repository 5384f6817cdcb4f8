# Top scan chain stitching
#
# The RTL threads chain k from scan_in[k] through partition 0 (north) to
# partition 7 (south), with a lockup latch of its own after each partition
# (scan_lockup_i/u_chain_k). This step checks that threading, places each
# latch, and runs the chain on from the latch after partition 7 through the
# top's own flops, ordered by location, to scan_out[k]. Chains 0 to 6 take
# the top's clk_core flops and chain 7 its clk_ring flops.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
source [file join [file dirname [info script]] spare_scan.tcl]
set clocks [dict create core [[$block findBTerm clk_core] getNet] ring [[$block findBTerm clk_ring] getNet]]
set chain_count 8
set lockups 0

proc top_scan_chain_clock {chain} {
  upvar 1 clocks clocks
  return [dict get $clocks [expr {$chain == 7 ? "ring" : "core"}]]
}

# Add a lockup latch where the top's own segment changes clock, placed at
# the given point; it takes the net in and returns the net out.
proc top_scan_lockup {source clock x y} {
  upvar 1 block block lockup_master lockup_master lockups lockups
  set latch [odb::dbInst_create $block $lockup_master "scan_lockup_own_$lockups"]
  set latch_net [odb::dbNet_create $block "scan_lockup_own_out_$lockups"]
  [$latch findITerm CLK] connect $clock
  [$latch findITerm D] connect $source
  [$latch findITerm Q] connect $latch_net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr lockups
  return [list $latch $latch_net]
}

# Take out the buffers that timing-driven placement put on a scan net, up to
# its one final load, and return the driver's net. The latches are placed
# beside the pins below, so those buffers only add delay. A buffer that
# drives a port stays, because the chain's end reuses it.
proc top_scan_unbuffer {net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} break
    set buffered [[$buffer findITerm Y] getNet]
    if {$buffered eq "NULL" || [llength [$buffered getBTerms]] != 0} break
    set moved [lmap iterm [$buffered getITerms] {expr {[$iterm getInst] eq $buffer ? [continue] : $iterm}}]
    odb::dbInst_destroy $buffer
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $buffered
    incr ::top_scan_unbuffered
  }
  return $net
}
set ::top_scan_unbuffered 0

# Find the RTL's lockup latch of a chain after a partition, check that it
# alone takes the partition's scan output and is on the chain's clock, and
# place it at the given point.
proc top_scan_rtl_lockup {partition chain clock out_iterm x y} {
  upvar 1 block block
  set name "scan_lockup_$partition/u_chain_$chain"
  set latch [$block findInst $name]
  if {$latch eq "NULL"} { error "top scan stitch: no lockup latch $name in the netlist" }
  if {![string match DLLx* [[$latch getMaster] getName]]} {
    error "top scan stitch: $name is a [[$latch getMaster] getName], not a DLL lockup latch"
  }
  set net [$out_iterm getNet]
  if {$net ne "NULL"} { set net [top_scan_unbuffer $net] }
  if {$net eq "NULL" || [[$latch findITerm D] getNet] ne $net || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    error "top scan stitch: u_partition_$partition scan_out\[$chain\] does not drive $name alone"
  }
  if {[[$latch findITerm CLK] getNet] ne $clock} {
    error "top scan stitch: $name is not clocked by [$clock getName]"
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $latch
}

# The partitions, north to south
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pcc_partition"} {
    lassign [$inst getLocation] x y
    lappend partitions [list $y $inst]
  }
}
set partitions [lmap entry [lsort -integer -decreasing -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 8} { error "top scan stitch: [llength $partitions] partitions, not 8" }
set order [lmap inst $partitions {$inst getName}]
if {$order ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_partition_ $index}]} {
  error "top scan stitch: partitions north to south are $order, not u_partition_0 to u_partition_7"
}

# Follow a net through the input buffers that the floorplan puts at ports.
proc top_scan_follow {net} {
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { return $net }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
    set net [[$inst findITerm Y] getNet]
  }
}

proc top_scan_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "top scan stitch: [$inst getName] has no pin $pin" }
  return $iterm
}

# Check the RTL's threading, and place each latch between two partitions
# halfway between the south pin and the north pin.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Generated by flow/top_scan_stitch.tcl at global placement; do not edit"
puts $chain_file "# chain position instance cell clock_net (SDFH cells invert, DLL lockups and partitions do not)"
set positions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [top_scan_chain_clock $chain]
  set in_net [top_scan_follow [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  if {[[top_scan_iterm [lindex $partitions 0] "scan_in\[$chain\]"] getNet] ne $in_net} {
    error "top scan stitch: scan_in\[$chain\] does not reach u_partition_0"
  }
  set position 0
  for {set index 0} {$index < 8} {incr index} {
    set inst [lindex $partitions $index]
    puts $chain_file "$chain $position [$inst getName] pcc_partition [$clock getName]"
    incr position
    if {$index == 7} break
    set out_iterm [top_scan_iterm $inst "scan_out\[$chain\]"]
    set next_iterm [top_scan_iterm [lindex $partitions [expr {$index + 1}]] "scan_in\[$chain\]"]
    set from [$out_iterm getBBox]
    set to [$next_iterm getBBox]
    set latch [top_scan_rtl_lockup $index $chain $clock $out_iterm [$from xMin] [expr {([$from yMin] + [$to yMax]) / 2}]]
    set latch_net [[$latch findITerm Q] getNet]
    if {$latch_net ne "NULL"} { set latch_net [top_scan_unbuffer $latch_net] }
    if {$latch_net eq "NULL" || [$next_iterm getNet] ne $latch_net || [llength [$latch_net getITerms]] != 2} {
      error "top scan stitch: [$latch getName] does not drive [[lindex $partitions [expr {$index + 1}]] getName] scan_in\[$chain\] alone"
    }
    puts $chain_file "$chain $position [$latch getName] [[$latch getMaster] getName] [$clock getName]"
    incr position
  }
  dict set positions $chain $position
}

# The top's own flops, by clock
set core_flops {}
set ring_flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [[$inst findITerm CLK] getNet]
  if {[string match *_sync?first_stage* [$inst getName]]} {
    lappend first_stages $inst
  } elseif {$clock eq [dict get $clocks ring]} {
    lappend ring_flops $inst
  } elseif {$clock eq [dict get $clocks core]} {
    lappend core_flops $inst
  } else {
    error "top scan stitch: [$inst getName] is clocked by [$clock getName], neither clk_core nor clk_ring"
  }
}

# Order flops in columns of 10 um, running north and south in turn.
proc top_scan_order {flops} {
  upvar 1 dbu dbu
  set column [expr {10 * $dbu}]
  set entries {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {$x / $column}]
    lappend entries [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  set entries [lsort -integer -index 1 $entries]
  return [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 2}]
}
set core_flops [top_scan_order $core_flops]
set segments {}
set count [llength $core_flops]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend segments [lrange $core_flops [expr {$chain * $count / 7}] [expr {($chain + 1) * $count / 7 - 1}]]
}
lappend segments [top_scan_order $ring_flops]

# Each synchronizer's first stage goes just ahead of its second stage, the
# other flop of its module (named after its output q), so that no chain ends
# on a first stage.
foreach stage $first_stages {
  set prefix [string range [$stage getName] 0 [string first first_stage [$stage getName]]-1]
  set placed 0
  for {set chain 0} {$chain < $chain_count && !$placed} {incr chain} {
    set members [lindex $segments $chain]
    for {set index 0} {$index < [llength $members]} {incr index} {
      if {[string match ${prefix}* [[lindex $members $index] getName]]} {
        lset segments $chain [linsert $members $index $stage]
        set placed 1
        break
      }
    }
  }
  if {!$placed} { error "top scan stitch: no second stage found for [$stage getName]" }
}

# Stitch each top segment after partition 7's lockup latch and end it on
# scan_out[k] through a buffer. The flops' enable is the scan_en port's net,
# which the port buffer step buffers afterwards.
set enable [[$block findBTerm scan_en] getNet]
set last [lindex $partitions 7]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set clock [top_scan_chain_clock $chain]
  set members [lindex $segments $chain]
  set position [dict get $positions $chain]
  set out_iterm [top_scan_iterm $last "scan_out\[$chain\]"]

  # Place this latch beside partition 7's pin. It takes its clock from the
  # buffer at partition 7's clock pin (flow/top_clock_spine.tcl), so it
  # opens about 200 ps before the top's registers close their half cycle, and
  # the wire to the segment's first flop has that much more than half a
  # cycle. Clocked from the top's tree instead, this placement left the wire
  # 103 ps short at global route (run top-route-1, second attempt), and
  # halfway along it the latch's clock came from distant leaves (115 ps of
  # slew at SS in the clock tree trial top-cts-spine-2).
  set box [$out_iterm getBBox]
  set latch [top_scan_rtl_lockup 7 $chain $clock $out_iterm [$box xMin] [$box yMin]]

  # Take the latch off scan_out[k], which the RTL drives from it directly,
  # either as the port's net or through the port's output buffer.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set q_iterm [$latch findITerm Q]
  set rtl_net [$q_iterm getNet]
  if {$rtl_net ne "NULL"} { set rtl_net [top_scan_unbuffer $rtl_net] }
  if {$rtl_net eq "NULL"} { error "top scan stitch: [$latch getName] drives nothing, not scan_out\[$chain\]" }
  set loads [lmap iterm [$rtl_net getITerms] {expr {$iterm eq $q_iterm ? [continue] : $iterm}}]
  if {$rtl_net eq $out_net} {
    if {[llength $loads] != 0} { error "top scan stitch: [$rtl_net getName] drives more than scan_out\[$chain\]" }
  } elseif {[llength $loads] != 1 || [llength [$rtl_net getBTerms]] != 0
            || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]
            || [[[[lindex $loads 0] getInst] findITerm Y] getNet] ne $out_net} {
    error "top scan stitch: [$latch getName] does not drive scan_out\[$chain\] alone"
  }
  $q_iterm disconnect
  set source [odb::dbNet_create $block "scan_own_in_$chain"]
  $q_iterm connect $source
  puts $chain_file "$chain $position [$latch getName] [[$latch getMaster] getName] [$clock getName]"
  incr position
  set previous_clock $clock
  foreach inst $members {
    set flop_clock [[$inst findITerm CLK] getNet]
    if {$flop_clock ne $previous_clock} {
      lassign [$inst getLocation] x y
      lassign [top_scan_lockup $source $previous_clock $x $y] latch source
      puts $chain_file "$chain $position [$latch getName] DLLx1_ASAP7_75t_L [$previous_clock getName]"
      incr position
    }
    set spare [string match spare_* [$inst getName]]
    if {$spare} {
      lassign [pcc_spare_scan_in $block $source $inst] latch source
      puts $chain_file "$chain $position [$latch getName] DLLx1_ASAP7_75t_L [$flop_clock getName]"
      incr position
    }
    foreach pin {SI SE} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    }
    [$inst findITerm SI] connect $source
    [$inst findITerm SE] connect $enable
    puts $chain_file "$chain $position [$inst getName] [[$inst getMaster] getName] [$flop_clock getName]"
    incr position
    set source [expr {$spare ? [pcc_spare_scan_out $block $inst] : [[$inst findITerm QN] getNet]}]
    set previous_clock $flop_clock
  }

  # The port's output buffer, where the floorplan put one, takes the chain;
  # otherwise a new buffer does.
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_buffer [$driver getInst]
    set old_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    [$out_buffer findITerm A] connect $source
    if {$old_net ne "NULL" && [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  } else {
    foreach iterm [$out_net getITerms] { $iterm disconnect }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm A] connect $source
    [$out_buffer findITerm Y] connect $out_net
    set port_box [[lindex [$out_port getBPins] 0] getBBox]
    $out_buffer setLocation [$port_box xMin] [$port_box yMin]
    $out_buffer setPlacementStatus PLACED
  }
  puts "top scan stitch: chain $chain has 8 partitions and [llength $members] top flops, ends on [[lindex $members end] getName]"
}
close $chain_file

# Remove tie cells that drive nothing now
set removed 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm [expr {[string match TIELO* [[$inst getMaster] getName]] ? "L" : "H"}]]
  set net [$output getNet]
  if {$net eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
  } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "top scan stitch: 64 lockup latches of the RTL placed, $::top_scan_unbuffered placement buffers taken off their nets, $lockups latches added in the own segments, $removed idle tie cells removed"
