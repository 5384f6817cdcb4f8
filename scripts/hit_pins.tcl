# Hit pin table of the top

# Prints the y range of the hit pins at each partition's height, as the
# integration guide gives them:
#   ODB=build/flow/results/asap7/pcc_top/base/6_final.odb openroad -exit scripts/hit_pins.tcl
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} { error "hit_pins: set ODB to a routed top database" }
read_db $::env(ODB)
set block [ord::get_db_block]

proc pin_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# collect the pins of each side
set west {}
set east {}
foreach bterm [$block getBTerms] {
  if {[string match hit_in_* [$bterm getName]]} { lappend west [pin_y $bterm] }
  if {[string match hit_out_* [$bterm getName]]} { lappend east [pin_y $bterm] }
}
if {[llength $west] == 0 || [llength $east] == 0} { error "hit_pins: no hit pins in $::env(ODB)" }
set west [lsort -real $west]

# report the pitch inside a partition
set pitches {}
for {set index 1} {$index < [llength $west]} {incr index} {
  set pitch [expr {[lindex $west $index] - [lindex $west $index-1]}]
  if {$pitch < 5} { lappend pitches $pitch }
}
set pitches [lsort -real $pitches]
puts [format "hit_pins: %d west pins, y %.2f to %.2f, pitch within a partition %.2f to %.2f" \
  [llength $west] [lindex $west 0] [lindex $west end] [lindex $pitches 0] [lindex $pitches end]]

# report each partition's pins
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcc_partition"} continue
  set box [$inst getBBox]
  set south [expr {[$box yMin] / 1000.0}]
  set north [expr {[$box yMax] / 1000.0}]
  set inside_west [lmap y $west {expr {$y >= $south && $y <= $north ? $y : [continue]}}]
  set inside_east [lmap y $east {expr {$y >= $south && $y <= $north ? $y : [continue]}}]
  puts [format "hit_pins: %s outline %.3f to %.3f, west %d pins %.2f to %.2f, east %d pins %.2f to %.2f" \
    [$inst getName] $south $north [llength $inside_west] [tcl::mathfunc::min {*}$inside_west] [tcl::mathfunc::max {*}$inside_west] \
    [llength $inside_east] [tcl::mathfunc::min {*}$inside_east] [tcl::mathfunc::max {*}$inside_east]]
}
