# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Group mix: kind, cell, count. The two flops of a group come first.
set spare_mix {
  dff   SDFHx1_ASAP7_75t_L  2
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  inv   INVx2_ASAP7_75t_L   2
  aoi22 AOI22x1_ASAP7_75t_L 1
  oai22 OAI22x1_ASAP7_75t_L 1
  xor2  XOR2x2_ASAP7_75t_L  1
  and2  AND2x2_ASAP7_75t_L  1
  or2   OR2x2_ASAP7_75t_L   1
  buf   BUFx8_ASAP7_75t_L   1
}
set tie_high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set tie_low_master [$db findMaster TIELOx1_ASAP7_75t_L]
foreach {kind cell count} $spare_mix {
  if {[$db findMaster $cell] eq "NULL"} { error "spares: no cell $cell" }
}

# Inputs of these kinds go to the group's tie-high net, the rest and every
# flop's D to its tie-low net, so that each tie drives at most 14 pins.
set high_kinds {nand2 and2 aoi22 xor2}

set groups $::env(PCC_SPARE_GROUPS)
set pitch [expr {round($::env(PCC_SPARE_PITCH) * $dbu)}]
set radius [expr {$::env(PCC_SPARE_RADIUS) * $dbu}]
set spacing [expr {$::env(PCC_SPARE_SPACING) * $dbu}]
set halo [expr {round($::env(PCC_SPARE_MACRO_HALO) * $dbu)}]
set group_width [expr {round(4.0 * $dbu)}]
set group_height [expr {round(1.08 * $dbu)}]

# Collect the areas a group must not touch: the macros with their halo,
# the hot global-route cells of the keep-out file, and at the top
# everything west of the partitions' east edge.
set keepouts {}
set macro_east [$core xMin]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  if {[$box xMax] > $macro_east} { set macro_east [$box xMax] }
}
set keepout_file $::env(PCC_SPARE_KEEPOUT)
set hot 0
set file [open $keepout_file]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[llength $line] != 4 || ![string is double -strict [lindex $line 0]]} {
    error "spares: cannot read '$line' in $keepout_file"
  }
  lappend keepouts [lmap value $line {expr {round($value * $dbu)}}]
  incr hot
}
close $file
set west_limit [$core xMin]
if {$::env(PCC_SPARE_EAST_OF_MACROS)} { set west_limit [expr {$macro_east + $halo}] }
puts "spares: [expr {[llength $keepouts] - $hot}] macro halos, $hot hot global-route boxes from [file tail $keepout_file], west limit [expr {$west_limit / double($dbu)}] um"

# Registers after global placement, by clock
set core_net [[$block findBTerm clk_core] getNet]
set ring_net [[$block findBTerm clk_ring] getNet]
set registers {}
set ring_registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] [$inst getName]]
  lappend registers $point
  if {[[$inst findITerm CLK] getNet] eq $ring_net} { lappend ring_registers $point }
}
if {[llength $ring_registers] == 0} { error "spares: no register on clk_ring" }

# Score each free grid point by the registers within the radius.
set candidates {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  if {$x - $group_width / 2 < $west_limit || $x + $group_width / 2 > [$core xMax]} continue
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {$y - $group_height / 2 < [$core yMin] || $y + $group_height / 2 > [$core yMax]} continue
    set free 1
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x + $group_width / 2 > $x0 && $x - $group_width / 2 < $x1 && $y + $group_height / 2 > $y0 && $y - $group_height / 2 < $y1} {
        set free 0
        break
      }
    }
    if {!$free} continue
    set score 0
    foreach register $registers {
      lassign $register rx ry
      if {hypot($rx - $x, $ry - $y) <= $radius} { incr score }
    }
    lappend candidates [list $x $y $score]
  }
}
puts "spares: [llength $candidates] free grid points at [expr {$pitch / double($dbu)}] um"

# Put the first group at the free point nearest the ring registers' centre,
# then each next one at the free point with the most registers around it
# that is far enough from those chosen.
set sum_x 0
set sum_y 0
foreach register $ring_registers {
  incr sum_x [lindex $register 0]
  incr sum_y [lindex $register 1]
}
set ring_x [expr {$sum_x / [llength $ring_registers]}]
set ring_y [expr {$sum_y / [llength $ring_registers]}]
set best ""
foreach candidate $candidates {
  lassign $candidate x y
  set distance [expr {hypot($x - $ring_x, $y - $ring_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $candidate] }
}
if {$best eq ""} { error "spares: no free grid point" }
set sites [list [lindex $best 1]]
set candidates [lsort -integer -decreasing -index 2 $candidates]
while {[llength $sites] < $groups} {
  set found 0
  foreach candidate $candidates {
    lassign $candidate x y
    set near 0
    foreach site $sites {
      if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) < $spacing} { set near 1; break }
    }
    if {!$near} {
      lappend sites $candidate
      set found 1
      break
    }
  }
  if {!$found} { error "spares: only [llength $sites] of $groups groups fit at a spacing of [expr {$spacing / $dbu}] um" }
}

# Create the groups
set list_file [open $::env(RESULTS_DIR)/spares.txt w]
puts $list_file "# Generated by flow/spares.tcl at global placement; do not edit"
puts $list_file "# group kind instance cell clock_net tie_net x_um y_um"
set created 0
set held {}
set held_nets {}
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $sites $group] x y score
  set prefix [format "spare_%02d" $group]

  # Name the logic around the site
  set modules {}
  foreach register $registers {
    lassign $register rx ry name
    if {hypot($rx - $x, $ry - $y) > $radius} continue
    dict incr modules [lindex [split $name ./] 0]
  }
  set modules [lsort -integer -decreasing -stride 2 -index 1 $modules]
  puts [format "spares: %s at (%.1f, %.1f) um, %d registers within %.0f um: %s" $prefix \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $score [expr {$radius / $dbu}] [lrange $modules 0 5]]

  # Add the group's tie cells and nets
  set ties {}
  foreach {level master pin} [list high $tie_high_master H low $tie_low_master L] {
    set tie [odb::dbInst_create $block $master ${prefix}_tie_$level]
    set net [odb::dbNet_create $block ${prefix}_tie_${level}_net]
    [$tie findITerm $pin] connect $net
    dict set ties $level [list $tie $net]
  }

  # Add the gates and flops, inputs tied and outputs open
  set members {}
  foreach {kind cell count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set master [$db findMaster $cell]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$index]
      set clock ""
      if {$kind eq "dff"} {
        set clock [expr {$group == 0 && $index == 1 ? $ring_net : $core_net}]
        [$inst findITerm CLK] connect $clock
        set tie_net [lindex [dict get $ties low] 1]
        [$inst findITerm D] connect $tie_net

        # Give QN a net for the scan stitching to continue the chain from
        set output [odb::dbNet_create $block ${prefix}_${kind}_${index}_qn]
        [$inst findITerm QN] connect $output
      } else {
        set tie_net [lindex [dict get $ties [expr {$kind in $high_kinds ? "high" : "low"}]] 1]
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      lappend members [list $inst $kind $cell [expr {$clock eq "" ? "-" : [$clock getName]}] [$tie_net getName]]
    }
  }
  foreach level {high low} {
    lassign [dict get $ties $level] tie net
    lappend members [list $tie tie_$level [[$tie getMaster] getName] - [$net getName]]
  }

  # Place the group in rows of 4 um around its site
  set row_x [expr {$x - $group_width / 2}]
  set row_y [expr {$y - $group_height / 2}]
  foreach member $members {
    lassign $member inst kind cell clock tie_net
    set width [[$inst getMaster] getWidth]
    if {$row_x + $width > $x + $group_width / 2} {
      set row_x [expr {$x - $group_width / 2}]
      incr row_y [[$inst getMaster] getHeight]
    }
    $inst setLocation $row_x $row_y
    $inst setPlacementStatus PLACED
    incr row_x $width

    if {$kind ne "dff"} { lappend held $inst }
    puts $list_file [format "%d %s %s %s %s %s %.3f %.3f" $group $kind [$inst getName] $cell $clock $tie_net \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr created
  }
  foreach level {high low} { lappend held_nets [lindex [dict get $ties $level] 1] }
}
close $list_file

# Connect the supply pins, then hold the gates, the ties and their nets.
# The flops are held once the clock tree is built, since the tree builder
# cannot move a held flop to a leaf net, and global_connect skips a held
# cell, so its supply pins must be joined first.
global_connect
foreach inst $held { $inst setDoNotTouch 1 }
foreach net $held_nets { $net setDoNotTouch 1 }
puts "spares: $created cells in $groups groups, list in $::env(RESULTS_DIR)/spares.txt"
