# Instance counts by kind

# Count the instances of PCC_COUNT_ODB by what made them, so that routed
# counts can be set against the synthesized logic with taps, end caps and
# fill apart. Names follow the flow's repair and clock tree steps.
read_db $::env(PCC_COUNT_ODB)
set block [ord::get_db_block]
set kinds {synthesized spare clock_tree hold_buffer other_repair port_buffer scan_added partition tap_endcap fill}
foreach kind $kinds { set count($kind) 0 }
set spares {}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {[[$inst getMaster] isBlock]} {
    set kind partition
  } elseif {[string match TAPCELL* $master]} {
    set kind tap_endcap
  } elseif {[string match FILLER* $master] || [string match DECAP* $master]} {
    set kind fill
  } elseif {[string match spare_* $leaf]} {
    set kind spare
    dict set spares $leaf $master
  } elseif {[regexp {^hold[0-9]+$} $leaf]} {
    set kind hold_buffer
  } elseif {[regexp {^(clkbuf|clkload|clkspine)} $leaf]} {
    set kind clock_tree
  } elseif {[regexp {^(input|output)[0-9]+$} $leaf] || [regexp {^scan_(en|mode)_buffer} $leaf]} {
    set kind port_buffer
  } elseif {[regexp {^(place|wire|load_slew|rebuffer|split|max_cap|max_length|gate_buffer|clone)[0-9]*} $leaf]} {
    set kind other_repair
  } elseif {[regexp {^(scan_lockup_own_|scan_out_buffer_|scan_lockup_spare_|scan_spare_out_)} $leaf]} {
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

# Spares against the list written when they were created: none may be
# missing, added or resized, and each must still be held.
set list_file [file join [file dirname $::env(PCC_COUNT_ODB)] spares.txt]
if {![file exists $list_file]} {
  puts "instance counts: FAIL no spare list $list_file"
  exit 1
}
set file [open $list_file]
set listed {}
while {[gets $file line] >= 0} {
  if {[string match #* $line]} continue
  if {[llength $line] != 8} {
    puts "instance counts: FAIL cannot read '$line' in $list_file"
    exit 1
  }
  dict set listed [lindex $line 2] [lindex $line 3]
}
close $file
set missing 0
set resized 0
set added 0
set loose 0
dict for {name cell} $listed {
  if {![dict exists $spares $name]} {
    puts "instance counts: spare $name ($cell) removed"
    incr missing
  } elseif {[dict get $spares $name] ne $cell} {
    puts "instance counts: spare $name is a [dict get $spares $name], created as $cell"
    incr resized
  } elseif {![[$block findInst $name] isDoNotTouch]} {
    puts "instance counts: spare $name is not held (dont_touch)"
    incr loose
  }
}
dict for {name cell} $spares {
  if {![dict exists $listed $name]} {
    puts "instance counts: spare $name ($cell) is not on the list"
    incr added
  }
}
set kept [expr {[dict size $listed] - $missing - $resized}]
set text "spares $kept of [dict size $listed] kept as created, $resized resized, $missing removed, $added unlisted, $loose not held"
if {$missing || $resized || $added || $loose || [dict size $listed] == 0} {
  puts "instance counts: FAIL $text"
  exit 1
}
puts "instance counts: PASS $text"
