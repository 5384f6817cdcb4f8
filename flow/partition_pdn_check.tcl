# Partition grid check

# Check that each hit input's pin lies in a gap between M6 straps, as
# flow/partition_pins.tcl put it, at least 0.4 um from the nearest strap.
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} { lappend straps [list [$box yMin] [$box yMax]] }
    }
  }
}
set straps [lsort -unique $straps]
set nearest_pin ""
foreach bterm [$block getBTerms] {
  if {![string match hit_in_* [$bterm getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  foreach strap $straps {
    lassign $strap south north
    set distance [expr {max($south - [$pin yMax], [$pin yMin] - $north)}]
    if {$nearest_pin eq "" || $distance < $nearest_distance} {
      set nearest_pin [$bterm getName]
      set nearest_distance $distance
    }
  }
}
if {$nearest_pin eq ""} { error "partition pdn: found no hit input pins or no M6 straps" }
set nearest_um [expr {$nearest_distance / double([$block getDbUnitsPerMicron])}]
if {$nearest_um < 0.4} { error "partition pdn: $nearest_pin lies $nearest_um um from an M6 strap" }
puts "partition pdn: every hit input pin at least $nearest_um um from the M6 straps"
