# Top partition placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel [expr {round($::env(PCC_PARTITION_CHANNEL) * $dbu)}]

# order the copies by the hit stream they take
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pcc_partition"} continue
  set bterms [[[$inst findITerm hit_in_valid] getNet] getBTerms]
  if {[llength $bterms] != 1 || ![regexp {^hit_in_valid\[([0-9]+)\]$} [[lindex $bterms 0] getName] -> stream]} {
    error "[$inst getName] takes its hit_in_valid from no top port"
  }
  lappend copies [list $stream $inst]
}
set copies [lmap entry [lsort -integer -index 0 $copies] {lindex $entry 1}]
if {[llength $copies] != 8} { error "expected 8 partitions, found [llength $copies]" }

# Leave the port column and its row halo west of the partitions.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set offset [expr {round(($::env(PCC_PORT_COLUMN) + $::env(MACRO_ROWS_HALO_X)) * $dbu)}]
set x [expr {[$core xMin] + (($offset + $site_width - 1) / $site_width) * $site_width}]

# Put every copy's pins on the top's routing tracks. Both levels take the
# same track offsets from their own origin, so a copy is on track when its
# origin is a whole number of pitches away: 48 nm in x for the M5 pins on
# the north and south edges, and 192 nm in y for the M4 (48 nm) and M6
# (64 nm) pins on the west and east edges. Off track by 12 nm in x, the top's
# wires stood 20 nm from the M5 pins and left about 90 spacing violations
# that detailed routing did not clear.
set x_pitch [expr {round(0.048 * $dbu)}]
set y_pitch [expr {round(0.192 * $dbu)}]
set x [expr {(($x + $x_pitch - 1) / $x_pitch) * $x_pitch}]

# Stack the copies from the north, about one channel below the core edge.
set y [expr {[$core yMax] - $channel}]
foreach inst $copies {
  set y [expr {$y - [[$inst getMaster] getHeight]}]
  set y [expr {(($y + $y_pitch / 2) / $y_pitch) * $y_pitch}]
  place_macro -macro_name [$inst getName] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -orientation R0
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "top partitions: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] R0"
  set y [expr {$y - $channel}]
}
