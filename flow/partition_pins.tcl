# Partition pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_west [expr {[$die xMin] / double($dbu)}]
set die_east [expr {[$die xMax] / double($dbu)}]
set die_south [expr {[$die yMin] / double($dbu)}]
set die_north [expr {[$die yMax] / double($dbu)}]

# group the ports by edge
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match hit_in_* $name]} {
    lappend west $name
  } elseif {![regexp {^(ring|scan)_(in|out)} $name]} {
    lappend east $name
  }
}

# Spread a list of pins evenly along the core height of one edge. The pins
# lie along the horizontal layer at its own wire width, because a wider or
# upright pin makes the router's wire into a shape that breaks RECTONLY.
proc spread_pins {names x layer core dbu} {
  set south [expr {[$core yMin] / double($dbu)}]
  set north [expr {[$core yMax] / double($dbu)}]
  set pitch [expr {($north - $south) / [llength $names]}]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
  set y [expr {$south + $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.384 $width] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# Put the hit inputs on M6, the only layer that crosses the west macros, three
# to each gap between the core grid's M6 strap pairs and evenly spaced
# between the straps, so that every input's straight wire has the same
# neighbours. Spread evenly over the straps' period, they ran beside a strap
# or between two wires by chance, and their extracted capacitance ranged from
# 0.124 to 0.238 fF/um on the same 114 um of M6 (run partition-source-3). The
# straps are those of flow/partition_pdn.tcl, which checks the pins against
# them once it has built the grid.
set strap_pitch 2.7
set strap_offset 0.513
set strap_width 0.288
set strap_spacing 0.096
set m6 [[ord::get_db_tech] findLayer M6]
set wire_width [expr {[$m6 getWidth] / double($dbu)}]
set track_grid [$block findTrackGrid $m6]
lassign [$track_grid getGridPatternY 0] track_origin track_count track_step
set track_origin [expr {$track_origin / double($dbu)}]
set track_step [expr {$track_step / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]
set gaps {}
for {set pair 0} {1} {incr pair} {
  set gap_south [expr {$core_south + $strap_offset + $strap_width / 2 + $strap_spacing + $strap_width + $pair * $strap_pitch}]
  set gap_north [expr {$core_south + $strap_offset - $strap_width / 2 + ($pair + 1) * $strap_pitch}]
  if {$gap_north > $core_north} break
  lappend gaps [list $gap_south $gap_north]
}
set names [lsort -dictionary $west]
set used [expr {([llength $names] + 2) / 3}]
if {$used > [llength $gaps]} { error "partition pins: [llength $names] hit inputs need $used strap gaps, the core has [llength $gaps]" }
set first [expr {([llength $gaps] - $used) / 2}]
set index 0
foreach name $names {
  lassign [lindex $gaps [expr {$first + $index / 3}]] gap_south gap_north
  set spacing [expr {($gap_north - $gap_south - 3 * $wire_width) / 4}]
  set y [expr {$gap_south + $spacing + $wire_width / 2 + ($index % 3) * ($spacing + $wire_width)}]
  set y [expr {$track_origin + round(($y - $track_origin) / $track_step) * $track_step}]
  place_pin -pin_name $name -layer M6 -location [list $die_west $y] -pin_size [list 0.384 $wire_width] -force_to_die_boundary
  incr index
}
puts "partition pins: [llength $names] hit inputs in strap gaps [expr {$first}] to [expr {$first + $used - 1}] of [llength $gaps]"

# Put the east ports in name order, so that each interface stays together.
spread_pins [lsort -dictionary $east] $die_east M4 $core $dbu

# Put ring and scan pins just east of the reorder banks, each output on the
# south edge at its input's x, so that stacked copies join straight across
# the channel. They are one M5 wire wide, since the deck bars M5 shapes of
# an even multiple of the minimum width (M5.W.3).
set reorder_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set reorder_east [expr {max($reorder_east, [[$inst getBBox] xMax] / double($dbu))}]
  }
}
set x [expr {$reorder_east + 4.0}]
set pairs [list ring_in_frame ring_out_frame]
for {set bit 0} {$bit < 16} {incr bit} { lappend pairs "ring_in_data\[$bit\]" "ring_out_data\[$bit\]" }
for {set chain 0} {$chain < 8} {incr chain} { lappend pairs "scan_in\[$chain\]" "scan_out\[$chain\]" }
set width [expr {[[[ord::get_db_tech] findLayer M5] getWidth] / double($dbu)}]
foreach {north south} $pairs {
  place_pin -pin_name $north -layer M5 -location [list $x $die_north] -pin_size [list $width 0.384] -force_to_die_boundary
  place_pin -pin_name $south -layer M5 -location [list $x $die_south] -pin_size [list $width 0.384] -force_to_die_boundary
  set x [expr {$x + 1.2}]
}

# check that every pin is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} { error "pin [$bterm getName] is not placed" }
}
