# Placement repair set-up

# Free scan_en before repair_design, which leaves a net held by case analysis
# unbuffered, and the stitched enable drives every scan flop.
unset_case_analysis [get_ports scan_en]

# Stand each hit input's buffer just east of the west reorder column, level
# with its pin, and keep the port net whole, so that every input crosses the
# memories as one straight M6 wire of its port net and turns towards its
# register only on the buffer's own net. With the buffers left in the
# channels between the memories, each input was split into pieces drawn on M6
# over the memories, on M5 in the logic or on M2 through the rows, and their
# estimates missed the extraction by -35 to +50% (release run 5). The pins
# stand in the gaps between the M6 straps (flow/partition_pins.tcl). Repair
# cannot buffer a net held by dont_touch, so the hold buffers stand by the
# registers as well.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set east [[$inst getBBox] xMax]
  if {$column_east eq "" || $east < $column_east} { set column_east $east }
}
if {$column_east eq ""} { error "place repair: no reorder banks found" }
set buffer_x [expr {$column_east + $dbu / 2}]

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match hit_in_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "place repair: [$bterm getName] does not drive one input buffer"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation $buffer_x [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $net setDoNotTouch 1
  incr moved
}
puts "place repair: moved $moved hit input buffers to x [expr {$buffer_x / double($dbu)}] um"

# Split every net of more than 24 sinks into groups of at most 24 that stand
# together, each behind a buffer of its own. Timing-driven placement leaves
# the histogram's read selects as trees with leaves of 50 to 130 sinks in the
# channel between the memories, which the router reached through up to twice
# the wire of their global-route trees, so 17 paths read 5 to 8% slow at
# global route (release run 5). repair_design's own fanout limit strings its
# buffers in a chain instead, which cost 85 ps of setup (run
# partition-source-1).
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} { return [list $sinks] }
  set xs [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $sinks {lindex [[$iterm getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $sinks {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]
  set sorted [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit] [split_sinks [lrange $sorted $half end] $limit]]
}

set fanout_limit 24
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set split_nets 0
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getName] eq "scan_en"} continue
  if {[llength [$net getBTerms]] > 0} continue
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $fanout_limit} continue
  foreach group [split_sinks $sinks $fanout_limit] {
    set x 0
    set y 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set x [expr {$x + $sink_x}]
      set y [expr {$y + $sink_y}]
    }
    set name "fanout_split_$added"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set leaf [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $leaf
    }
    $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    incr added
  }
  incr split_nets
}
puts "place repair: split $split_nets nets of more than $fanout_limit sinks behind $added buffers"
