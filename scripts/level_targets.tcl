# Floorplan and clock targets

# The script runs in openroad -exit, which passes no arguments, so the level,
# its databases and any changed limits come from the environment.
proc fail {text} {
  puts "level_targets: FAIL $text"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { fail "set $name" }
  return $default
}

proc number {name default} {
  set value [setting $name $default]
  if {![string is double -strict $value]} { fail "$name is $value, not a number" }
  return $value
}

proc readable {path} {
  if {![file readable $path] || [file size $path] == 0} { fail "cannot read $path" }
  return $path
}

set failures 0

proc item {ok text} {
  global failures level
  if {$ok} {
    puts "level_targets: ok   $level $text"
  } else {
    puts "level_targets: FAIL $level $text"
    incr failures
  }
}

proc note {text} {
  puts "level_targets: note $::level $text"
}

proc examples {names} {
  if {[llength $names] == 0} { return "" }
  set shown [join [lrange $names 0 4] ", "]
  if {[llength $names] > 5} { append shown ", ..." }
  return ": $shown"
}

# level and limits
set level [setting PCC_TARGETS_LEVEL]
if {$level ni {partition top}} { fail "PCC_TARGETS_LEVEL is $level, not partition or top" }
set start_util [number PCC_TARGETS_START_UTIL 52]
set start_band [number PCC_TARGETS_START_BAND 2]
set final_util [number PCC_TARGETS_FINAL_UTIL 70]
set ratio_target [number PCC_TARGETS_RATIO [dict get {partition 3.0 top 0.4} $level]]
set ratio_tolerance [number PCC_TARGETS_RATIO_TOLERANCE 15]
set channel_limit [number PCC_TARGETS_CHANNEL 10]
set skew_percent [number PCC_TARGETS_SKEW_PERCENT 10]
set insertion_percent [number PCC_TARGETS_INSERTION_PERCENT 50]
set partition_master [setting PCC_TARGETS_PARTITION_MASTER pcc_partition]
set partition_count [number PCC_TARGETS_PARTITION_COUNT 8]

# inputs
set final_odb [readable [setting PCC_TARGETS_ODB]]
set floorplan_odb [readable [setting PCC_TARGETS_FLOORPLAN_ODB]]
set sdc_file [readable [setting PCC_TARGETS_SDC]]
set parasitics [setting PCC_TARGETS_PARASITICS]
if {$parasitics ni {global_routing extract}} { readable $parasitics }
set libraries [setting PCC_TARGETS_LIBS]
foreach library $libraries { readable $library }
if {$level eq "top"} {
  set partition_lib [readable [setting PCC_TARGETS_PARTITION_LIB]]
  lappend libraries $partition_lib
}

# A floorplan newer than the final database means the level is being rebuilt,
# and the two would describe different layouts.
if {[file mtime $floorplan_odb] > [file mtime $final_odb]} {
  fail "$floorplan_odb is newer than $final_odb, so the level is being rebuilt"
}
puts "level_targets: $level from $final_odb"
puts "level_targets: $level floorplan from $floorplan_odb"

# Return the areas of one block in um2 and its outline in um.
proc block_figures {block} {
  set dbu [$block getDbUnitsPerMicron]
  set figures [dict create cells 0 taps 0 fill 0 macros 0 macro_count 0 cell_count 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set figures macros [expr {[dict get $figures macros] + $area}]
      dict incr figures macro_count
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict set figures taps [expr {[dict get $figures taps] + $area}]
    } elseif {$type eq "CORE_SPACER"} {
      dict set figures fill [expr {[dict get $figures fill] + $area}]
    } else {
      dict set figures cells [expr {[dict get $figures cells] + $area}]
      dict incr figures cell_count
    }
  }
  set core [$block getCoreArea]
  set die [$block getDieArea]
  dict set figures core [expr {([$core xMax] - [$core xMin]) * double([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  dict set figures width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  dict set figures height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]
  if {[dict get $figures core] <= 0} { fail "[$block getName] has no core area" }
  if {[dict get $figures cell_count] == 0} { fail "[$block getName] has no standard cells" }
  return $figures
}

proc cell_utilization {figures} {
  set free [expr {[dict get $figures core] - [dict get $figures macros]}]
  if {$free <= 0} { fail "the macros fill the core" }
  return [expr {100.0 * [dict get $figures cells] / $free}]
}

# Read the floorplan into a database of its own
set floorplan_db [odb::dbDatabase_create]
if {[catch {odb::read_db $floorplan_db $floorplan_odb} message]} { fail "reading $floorplan_odb: $message" }
set floorplan_block [[$floorplan_db getChip] getBlock]
set start [block_figures $floorplan_block]

# utilization at the floorplan
note [format "floorplan: cells %.1f um2 (%d), taps and end caps %.1f um2, macros %.1f um2 (%d), core %.1f um2" \
  [dict get $start cells] [dict get $start cell_count] [dict get $start taps] \
  [dict get $start macros] [dict get $start macro_count] [dict get $start core]]
note [format "starting utilization %.1f%%, cells without taps, end caps and fill over the core less the macros" \
  [cell_utilization $start]]

# Read the final database
if {[catch {read_db $final_odb} message]} { fail "reading $final_odb: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$final_odb holds no block" }
set dbu [$block getDbUnitsPerMicron]
set final [block_figures $block]

# Count the spares, which are created after global placement, into the
# starting utilization.
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  incr spare_count
}
if {$spare_count == 0} { fail "$final_odb holds no spare cells" }
note [format "spares: %d cells, %.1f um2" $spare_count $spare_area]
set planned [expr {100.0 * ([dict get $start cells] + [dict get $start taps] + [dict get $start macros] + $spare_area) / [dict get $start core]}]
set planned_text [format "starting utilization %.1f%%, cells with taps, end caps and spares plus the macros over the core" $planned]
if {$level eq "partition"} {
  item [expr {abs($planned - $start_util) <= $start_band}] "$planned_text, target $start_util +/- $start_band%"
} else {
  note $planned_text
}

# utilization at the end
note [format "final: cells %.1f um2 (%d), taps and end caps %.1f um2, fill and decaps %.1f um2 left out" \
  [dict get $final cells] [dict get $final cell_count] [dict get $final taps] [dict get $final fill]]
set util [cell_utilization $final]
item [expr {$util <= $final_util}] [format "final utilization %.1f%%, cells without taps, end caps and fill over the core less the macros, limit %s%%" \
  $util $final_util]

# outline
set ratio [expr {[dict get $final width] / [dict get $final height]}]
set ratio_low [expr {$ratio_target * (1 - $ratio_tolerance / 100.0)}]
set ratio_high [expr {$ratio_target * (1 + $ratio_tolerance / 100.0)}]
item [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] [format "outline %.1f x %.1f um, width over height %.3f, target %s +/- %s%% (%.3f to %.3f)" \
  [dict get $final width] [dict get $final height] $ratio $ratio_target $ratio_tolerance $ratio_low $ratio_high]

# channels between the stacked partitions
if {$level eq "top"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} {
      set box [$inst getBBox]
      lappend partitions [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  item [expr {[llength $partitions] == $partition_count}] "[llength $partitions] $partition_master instances, $partition_count expected"
  if {[llength $partitions] == 0} { fail "no $partition_master instance to measure channels on" }

  # Every pair must overlap in x, or the gaps between them are no channels.
  set outside {}
  lassign [lindex $partitions 0] - - column_left column_right
  foreach partition $partitions {
    lassign $partition - - left right name
    if {$left >= $column_right || $right <= $column_left} { lappend outside $name }
  }
  item [expr {[llength $outside] == 0}] "partitions in one column[examples $outside]"

  set core [$block getCoreArea]
  set edges [list [list [$core yMin] [$core yMin] 0 0 "core south edge"]]
  lappend edges {*}$partitions [list [$core yMax] [$core yMax] 0 0 "core north edge"]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    lassign [lindex $edges [expr {$i - 1}]] - below_top - - below
    lassign [lindex $edges $i] above_bottom - - - above
    set gap [expr {($above_bottom - $below_top) / double($dbu)}]
    item [expr {$gap >= 0 && $gap <= $channel_limit}] [format "channel %s to %s %.3f um, limit %s um" $below $above $gap $channel_limit]
  }
}

# timing at the corner of the libraries
puts "level_targets: $level reading [llength $libraries] Liberty files"
foreach library $libraries {
  if {[catch {read_liberty $library} message]} { fail "read_liberty $library: $message" }
}

# Every master with a function needs a view, or its arcs drop out unseen.
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} continue
  dict set masters [$master getName] 1
}
set unviewed {}
foreach master [dict keys $masters] {
  if {[llength [get_lib_cells -quiet */$master]] == 0} { lappend unviewed $master }
}
if {[llength $unviewed] > 0} { fail "no Liberty view for [llength $unviewed] masters[examples $unviewed]" }

# The committed SDC measures its port budgets from the built tree only when
# this is set. It changes no clock arrival.
set ::clock_tree_built 1
puts "level_targets: $level reading $sdc_file"
if {[catch {read_sdc $sdc_file} message]} { fail "read_sdc $sdc_file: $message" }
set_propagated_clock [all_clocks]

switch -- $parasitics {
  global_routing {
    source [readable [setting PCC_TARGETS_RC_TCL]]
    puts "level_targets: $level estimating parasitics from the global routes"
    if {[catch {estimate_parasitics -global_routing} message]} { fail "estimate_parasitics: $message" }
  }
  extract {
    set rules [readable [setting PCC_TARGETS_RCX_RULES]]
    puts "level_targets: $level extracting parasitics with $rules"
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $rules} message]} { fail "extract_parasitics: $message" }

    # Write the extraction out and read it back, because extract_parasitics
    # leaves the timer without parasitics.
    set spef [setting PCC_TARGETS_SPEF_OUT]
    write_spef $spef
    if {[catch {read_spef [readable $spef]} message]} { fail "read_spef $spef: $message" }
  }
  default {
    if {[file mtime $parasitics] < [file mtime $final_odb]} { fail "$parasitics is older than $final_odb" }
    puts "level_targets: $level reading $parasitics"
    if {[catch {read_spef $parasitics} message]} { fail "read_spef $parasitics: $message" }
  }
}

# Every loaded clock net must carry parasitics. The CTS dummy loads drive no
# net, so they are listed as unannotated and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "cannot parse report_parasitic_annotation" }
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set bare_clock_nets {}
set bare_data_nets 0
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  set port [expr {$pin eq ""}]
  if {$port} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { fail "unannotated driver $name is no pin or port" }
  if {$port} { set net [get_nets -quiet $name] } else { set net [get_nets -quiet -of_objects $pin] }
  if {$net eq "" || $net eq "NULL"} continue
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] == 0} continue
  if {$port ? $name in $clock_ports : [llength [get_property $pin clocks]] > 0} {
    lappend bare_clock_nets $name
  } else {
    incr bare_data_nets
  }
}
item [expr {[llength $bare_clock_nets] == 0}] "clock nets with parasitics, [llength $bare_clock_nets] without[examples $bare_clock_nets]"
note "$unannotated drivers without parasitics, $bare_data_nets of them on loaded data nets"

# Return the ps of a time in the session's units.
proc picoseconds {value} {
  return [expr {[sta::time_ui_sta $value] * 1e12}]
}

# Return the early and late latency of the clock's rising edge at a register
# clock pin, and the pin's edge. An inverted pin sees that edge as a fall, and
# the rise it sees comes from the clock's falling edge half a period later,
# so the earlier of the two is the one wanted.
proc pin_latency {pin period} {
  set found {}
  foreach side {min max} {
    set times {}
    foreach edge {rise fall} {
      set value [get_property $pin arrival_${side}_$edge]
      if {![string is double -strict $value]} { error "no $side $edge arrival at [get_full_name $pin]" }
      lappend times [picoseconds $value] $edge
    }
    lassign $times rise_time - fall_time -
    if {$rise_time <= $fall_time} { lappend found $rise_time rise } else { lappend found $fall_time fall }
  }
  lassign $found early early_edge late late_edge
  if {$early_edge ne $late_edge || $early < 0 || $late >= $period} {
    error [format "arrival at %s is no clock latency (early %.1f ps %s, late %.1f ps %s)" [get_full_name $pin] $early $early_edge $late $late_edge]
  }
  return [list $early $late $early_edge]
}

# Return the partition's own insertion delay, earliest and latest in ps, for
# a clock pin and edge, as its view gives it.
proc view_insertion {lib port edge} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"?(1|10|100)(ps|ns)"?} $text -> scale unit]} { error "no time_unit in $lib" }
  set factor [expr {$scale * ($unit eq "ns" ? 1000.0 : 1.0)}]
  set inside 0
  set type ""
  set group ""
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} { set inside [expr {$name eq $port}] }
    if {!$inside} continue
    if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> type]} continue
    if {$type ne "" && [regexp {cell_(rise|fall)\s*\(} $line -> group]} continue
    if {$type ne "" && $group ne "" && [regexp {values\s*\(\s*"([^"]+)"} $line -> value]} {
      if {![string is double -strict $value]} { error "$port $type $group is a table, not a scalar, in $lib" }
      dict set found $type $group [expr {$value * $factor}]
      set group ""
    }
  }
  foreach type {min max} {
    if {![dict exists $found $type $edge]} { error "no ${type}_clock_tree_path cell_$edge on $port in $lib" }
  }
  return [list [dict get $found min $edge] [dict get $found max $edge]]
}

# Collect every register clock pin by clock. Clock gates are no registers in
# all_registers, so they are left out as tree nodes.
puts "level_targets: $level timing the clock pins"
set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { dict set block_masters [[$inst getMaster] getName] 1 }
}
set unclocked {}
set pins {}
set views {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    lappend unclocked $name
    continue
  }
  if {[llength $clocks] > 1} { fail "$name is reached by [llength $clocks] clocks" }
  set clock [get_name [lindex $clocks 0]]
  set period [picoseconds [get_property [lindex $clocks 0] period]]
  if {[catch {pin_latency $pin $period} latency]} { fail $latency }
  lassign $latency early late edge
  set kind [expr {[dict exists $block_masters $master] ? "memory" : "cell"}]
  # The scan lockup latches take the clock of the partition that launches
  # into them, at its clock pin, by design (the specification's Clocking);
  # they are reported apart and left out of the skew groups.
  if {[string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} { set kind lockup }
  if {$master eq $partition_master} {
    set kind partition
    set port [get_property $pin lib_pin_name]
    if {[catch {view_insertion $partition_lib $port $edge} inside]} { fail $inside }
    lassign $inside inside_early inside_late
    dict set views $clock [format "%s/%s %s inside %.1f to %.1f ps" $partition_master $port $edge $inside_early $inside_late]
    set early [expr {$early + $inside_early}]
    set late [expr {$late + $inside_late}]
  }
  dict lappend pins $clock [list $name $kind $early $late]
}
item [expr {[llength $unclocked] == 0}] "register clock pins on a clock, [llength $unclocked] without[examples $unclocked]"

# insertion delay and skew by clock
# The earliest pin is taken at the early (min) analysis and the latest at the
# late one, as the partition's view gives its min and max clock tree paths.
# The skew therefore carries the OCV derates without reconvergence credit.
set insertion_clocks [setting PCC_TARGETS_INSERTION_CLOCKS clk_core]
set groups [dict create registers {cell memory}]
if {$level eq "top"} {
  set groups [dict create "own registers" {cell memory} "partition registers" partition "all registers" {cell memory partition}]
}
# the lockup latches, reported only
foreach clock [lsort [dict keys $pins]] {
  set latches [lmap record [dict get $pins $clock] {expr {[lindex $record 1] eq "lockup" ? $record : [continue]}}]
  if {![llength $latches]} continue
  set early [tcl::mathfunc::min {*}[lmap record $latches {lindex $record 2}]]
  set late [tcl::mathfunc::max {*}[lmap record $latches {lindex $record 3}]]
  note [format "%s %d scan lockup latches at %.1f to %.1f ps, left out of the skew and insertion groups" $clock [llength $latches] $early $late]
}
foreach clock [lsort [dict keys $pins]] {
  set period [picoseconds [get_property [get_clocks $clock] period]]
  set skew_limit [expr {$period * $skew_percent / 100.0}]
  set insertion_limit [expr {$period * $insertion_percent / 100.0}]
  if {[dict exists $views $clock]} { note "$clock view [dict get $views $clock]" }
  dict for {label kinds} $groups {
    set counts [dict create cell 0 memory 0 partition 0]
    set earliest {}
    set latest {}
    foreach record [dict get $pins $clock] {
      lassign $record name kind early late
      if {$kind ni $kinds} continue
      dict incr counts $kind
      if {$earliest eq "" || $early < [lindex $earliest 0]} { set earliest [list $early $name] }
      if {$latest eq "" || $late > [lindex $latest 0]} { set latest [list $late $name] }
    }
    if {$earliest eq ""} {
      item 0 "$clock $label: no clock pins"
      continue
    }
    lassign $earliest early early_pin
    lassign $latest late late_pin
    set where {}
    dict for {kind count} $counts {
      if {$count} { lappend where "$count $kind" }
    }
    set where "pins: [join $where {, }]"
    set text [format "%s %s insertion %.1f to %.1f ps" $clock $label $early $late]
    if {$clock in $insertion_clocks} {
      item [expr {$late <= $insertion_limit}] [format "%s, limit %.1f ps (%s)" $text $insertion_limit $where]
    } else {
      note "$text, no limit ($where)"
    }
    item [expr {$late - $early <= $skew_limit}] [format "%s %s skew %.1f ps, limit %.1f ps (earliest %s, latest %s)" \
      $clock $label [expr {$late - $early}] $skew_limit $early_pin $late_pin]
  }
}
foreach clock [all_clocks] {
  if {![dict exists $pins [get_name $clock]]} { item 0 "[get_name $clock] reaches no register" }
}

if {$failures} {
  puts "level_targets: $level FAIL ($failures [expr {$failures == 1 ? "item" : "items"}])"
  exit 1
}
puts "level_targets: $level PASS"
