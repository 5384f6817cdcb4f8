# Spare cell ECO, routing of the changed nets alone

set work $::env(ECO_WORK)
lassign [split $::env(ECO_LAYERS) -] low high
set tag ${low}_${high}

proc fail {message} {
  puts "eco route: FAIL $message"
  exit 1
}

# Read the top with every other net held as special wiring
# The scratch session starts from the DEF, because a session started from
# the database crashes once its nets are made special.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] { read_lef $lef }
read_def $work/held.def
set block [ord::get_db_block]
set changed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend changed $net }
}
puts "eco route: [llength $changed] nets to route on $low to $high"

# Block the held metal for the global router
# The global router counts no special wiring against its capacity, so each
# held metal shape also becomes an obstruction while it runs, and the
# changed nets keep out of the full channels. Detailed routing sees the
# wiring itself.
set blockages {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend blockages [odb::dbObstruction_create $block $layer \
            [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      } else {
        lappend blockages [odb::dbObstruction_create $block [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "eco route: [llength $blockages] held metal shapes blocked for global routing"

set_routing_layers -signal $low-$high
global_route -congestion_report_file $work/congestion_$tag.rpt -verbose
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# Route on the guides, with the flow's iteration limit
detailed_route -output_drc $work/route_$tag.drc -droute_end_iter 30 -verbose 1

# Count what is left open
set violations 0
if {[file exists $work/route_$tag.drc]} {
  set handle [open $work/route_$tag.drc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*violation type:} $line]} { incr violations }
  }
  close $handle
}
set unrouted {}
foreach net $changed {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "eco route: layers $low to $high: $violations violations, [llength $unrouted] changed nets unrouted"
foreach name [lrange $unrouted 0 19] { puts "eco route: unrouted $name" }

write_db $work/routed_$tag.odb
write_def $work/routed_$tag.def
set handle [open $work/route_$tag.result w]
puts $handle "layers $low $high\nviolations $violations\nunrouted [llength $unrouted]"
close $handle
if {$violations > 0 || [llength $unrouted] > 0} {
  fail "layers $low to $high do not route clean"
}
set handle [open $work/route_layers.txt w]
puts $handle "$low-$high"
close $handle
puts "eco route: PASS layers $low to $high"
