# Hand-off views check

# The script runs in openroad -exit, which passes no arguments, so the
# folder and the technology LEF come from the environment.
proc fail {text} {
  puts "views_check: FAIL $text"
  exit 1
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
  return $path
}

set failures 0

proc item {ok text} {
  global failures
  if {$ok} {
    puts "views_check: ok   $text"
  } else {
    puts "views_check: FAIL $text"
    incr failures
  }
}

foreach name {PCC_VIEWS_CHECK_DIR PCC_VIEWS_CHECK_TECH_LEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "set $name" }
}
set folder $::env(PCC_VIEWS_CHECK_DIR)
set corners {slow typical fast}
set levels {partition top}
puts "views_check: checking $folder"

# Return the pins of a Liberty view, and for each clock-to-output arc the
# first entry of its cell_rise table, in the view's time unit.
proc liberty_arcs {path} {
  set handle [open $path]
  set lines [split [read $handle] "\n"]
  close $handle
  set pins {}
  set arcs {}
  set clocks {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      lappend pins $pin
      set related ""
      set type ""
      continue
    }
    if {[regexp {^\s*bus\s*\(} $line]} { set pin ""; continue }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} { set related ""; set type ""; set table ""; continue }
    regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    regexp {timing_type\s*:\s*(\w+)\s*;} $line -> type
    if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\s*\(} $line -> table]} continue
    if {[regexp {capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> value] && $pin ne "" && ![dict exists $clocks $pin capacitance]} {
      dict set clocks $pin capacitance $value
    }
    if {[regexp {values\s*\(\s*"\s*([-0-9.eE]+)} $line -> value]} {
      if {$table eq "cell_rise" && $type in {rising_edge falling_edge} && $related ne ""} {
        dict set arcs "$related to $pin" $value
      }
      if {$table in {cell_rise cell_fall} && $type in {min_clock_tree_path max_clock_tree_path}} {
        dict set clocks $pin $type $table $value
      }
      set table ""
    }
  }
  return [list $pins $arcs $clocks]
}

# read the technology LEF for its layers
if {[catch {read_lef [readable $::env(PCC_VIEWS_CHECK_TECH_LEF)]} message]} { fail "read_lef $::env(PCC_VIEWS_CHECK_TECH_LEF): $message" }
define_corners {*}$corners
set supplies {}

foreach level $levels {
  set design pcc_$level

  # take the top supply layer from the technology set-up that the flow used
  array unset ::pcc_tech
  if {[catch {source [readable $folder/tech/$level.tcl]} message]} { fail "reading $folder/tech/$level.tcl: $message" }
  set supply_layer [lindex $::pcc_tech(supply_layers) end]

  # read the abstract
  set lef [readable $folder/$design/$design.lef]
  if {[catch {read_lef $lef} message]} { fail "read_lef $lef: $message" }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} { fail "$lef holds no macro $design" }
  item [$master isBlock] "$design LEF is a block, [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
  set lef_pins {}
  set supply_pins {}
  set bare {}
  foreach mterm [$master getMTerms] {
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    if {[llength $boxes] == 0} { lappend bare [$mterm getName] }
    if {[$mterm getSigType] in {POWER GROUND}} {
      set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
      item [expr {$layers eq [list $supply_layer]}] "$design [$mterm getName] ([$mterm getSigType]) on $layers, [llength $boxes] shapes, top supply layer $supply_layer"
      dict set supplies $design [$mterm getSigType] 1
      lappend supply_pins [$mterm getName]
    } else {
      lappend lef_pins [$mterm getName]
    }
  }
  item [expr {[dict exists $supplies $design POWER] && [dict exists $supplies $design GROUND]}] "$design LEF has a power and a ground pin"
  item [expr {[llength $bare] == 0}] "$design LEF pins with shapes, [llength $bare] without"
  item [expr {[llength [$master getObstructions]] > 0}] "$design LEF obstructions, [llength [$master getObstructions]] shapes"

  # read the timing views, one a corner
  set views {}
  foreach corner $corners {
    set lib [readable $folder/$design/${design}_$corner.lib]
    if {[catch {read_liberty -corner $corner $lib} message]} { fail "read_liberty $lib: $message" }
    dict set views $corner [liberty_arcs $lib]
    set header [read [set handle [open $lib]] 4000]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> voltage] || ![regexp {nom_temperature\s*:\s*([-0-9.]+)} $header -> temperature]} {
      fail "$lib has no nominal voltage or temperature"
    }
    puts "views_check: note $design $corner view at $voltage V, $temperature C"
  }
  item [expr {[llength [get_lib_cells -quiet */$design]] == [llength $corners]}] "$design Liberty cell in [llength [get_lib_cells -quiet */$design]] views, [llength $corners] expected"

  # The same signal pins in every view and in the LEF. write_timing_model
  # also lists the supply pins, as plain inputs without arcs.
  set lef_set [lsort -unique $lef_pins]
  foreach corner $corners {
    set lib_set [lsort -unique [lmap pin [lindex [dict get $views $corner] 0] {expr {$pin in $supply_pins ? [continue] : $pin}}]]
    set only_lef [lmap pin $lef_set {expr {$pin in $lib_set ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_set {expr {$pin in $lef_set ? [continue] : $pin}}]
    set text "$design $corner view and LEF name the same [llength $lef_set] signal pins"
    if {[llength $only_lef]} { append text ", LEF alone: [join [lrange $only_lef 0 4] {, }]" }
    if {[llength $only_lib]} { append text ", view alone: [join [lrange $only_lib 0 4] {, }]" }
    item [expr {[llength $only_lef] == 0 && [llength $only_lib] == 0}] $text
  }

  # hold SS above TT above FF on every clock-to-output arc
  set slow_arcs [lindex [dict get $views slow] 1]
  set typical_arcs [lindex [dict get $views typical] 1]
  set fast_arcs [lindex [dict get $views fast] 1]
  set compared 0
  set disordered {}
  set narrowest ""
  dict for {arc slow} $slow_arcs {
    if {![dict exists $typical_arcs $arc] || ![dict exists $fast_arcs $arc]} {
      lappend disordered "$arc (not in every view)"
      continue
    }
    set typical [dict get $typical_arcs $arc]
    set fast [dict get $fast_arcs $arc]
    incr compared
    if {!($slow > $typical && $typical > $fast)} { lappend disordered [format "%s (%.1f, %.1f, %.1f)" $arc $slow $typical $fast] }
    set margin [expr {min($slow - $typical, $typical - $fast)}]
    if {$narrowest eq "" || $margin < [lindex $narrowest 0]} { set narrowest [list $margin $arc $slow $typical $fast] }
  }
  item [expr {$compared > 0}] "$design clock-to-output arcs in every view, $compared found"
  item [expr {[llength $disordered] == 0}] "$design clock-to-output SS > TT > FF on $compared arcs, [llength $disordered] not[expr {[llength $disordered] ? ": [join [lrange $disordered 0 4] {, }]" : ""}]"
  if {$narrowest ne ""} {
    lassign $narrowest margin arc slow typical fast
    puts [format "views_check: note %s narrowest arc %s at %.1f, %.1f and %.1f ps (SS, TT, FF)" $design $arc $slow $typical $fast]
  }

  # report the clock pins
  foreach corner $corners {
    set clocks [lindex [dict get $views $corner] 2]
    foreach clock {clk_core clk_ring} {
      if {![dict exists $clocks $clock min_clock_tree_path cell_rise] || ![dict exists $clocks $clock max_clock_tree_path cell_rise]} {
        item 0 "$design $corner view has clock tree arcs on $clock"
        continue
      }
      puts [format "views_check: note %s %s %s %.2f fF, clock tree %.1f to %.1f ps (rise)" $design $corner $clock \
        [dict get $clocks $clock capacitance] [dict get $clocks $clock min_clock_tree_path cell_rise] \
        [dict get $clocks $clock max_clock_tree_path cell_rise]]
    }
  }
}

if {$failures} {
  puts "views_check: FAIL, $failures items"
  exit 1
}
puts "views_check: PASS"
