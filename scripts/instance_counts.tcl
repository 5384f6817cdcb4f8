# Instance counts by kind

# Count the instances of PCC_COUNT_ODB by what made them, so that routed
# counts can be set against the synthesized logic with taps, end caps and
# fill apart. Names follow the flow's repair and clock tree steps.
read_db $::env(PCC_COUNT_ODB)
set block [ord::get_db_block]
set kinds {synthesized clock_tree hold_buffer other_repair port_buffer scan_added partition tap_endcap fill}
foreach kind $kinds { set count($kind) 0 }

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {[[$inst getMaster] isBlock]} {
    set kind partition
  } elseif {[string match TAPCELL* $master]} {
    set kind tap_endcap
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    set kind fill
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set kind hold_buffer
  } elseif {[regexp {^(clkbuf|clkload|clkspine)} $leaf]} {
    set kind clock_tree
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf] || [regexp {^scan_(en|mode)_buffer} $leaf]} {
    set kind port_buffer
  } elseif {[regexp {^(place|wire|load_slew|rebuffer|split|max_cap|max_length|gate_buffer|clone)[0-9]*} $leaf]} {
    set kind other_repair
  } elseif {[regexp {^(scan_lockup_own_|scan_out_buffer_)} $leaf]} {
    set kind scan_added
  } else {
    set kind synthesized
  }
  incr count($kind)
}

# Report
set own 0
foreach kind $kinds {
  puts [format "instance counts: %-14s %7d" $kind $count($kind)]
  if {$kind ni {partition fill}} { incr own $count($kind) }
}
puts [format "instance counts: %-14s %7d (all but partitions and fill)" own $own]
