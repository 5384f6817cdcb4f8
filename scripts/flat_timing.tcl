# Flat timing of the top

set step $::env(FLAT_STEP)
set corner $::env(FLAT_CORNER)
set libraries $::env(FLAT_LIBRARIES)

# top parasitics and netlist, in openroad
if {$step eq "parasitics"} {
  suppress_message STA 1212
  foreach library $libraries { read_liberty $library }
  read_db $::env(FLAT_TOP_ODB)

  # Leave fillers, taps and decaps out of the netlist, because they have no
  # Liberty and sta would link them as black boxes. A logic cell without
  # Liberty stays in, so that the link fails on it.
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
      if {![llength $signals]} { lappend physical [$master getName] }
    }
  }
  puts "flat timing: $corner: [llength $physical] physical-only masters left out of the netlist"

  # Rename each net that shares its name with an instance (the scan ties),
  # because sta's SPEF reader takes NAME:N for a pin of that instance and
  # leaves the net unannotated. Only this session's copy of the database
  # changes.
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL" || [llength [$net getBTerms]]} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
  }
  puts "flat timing: $corner: renamed $renamed nets that share an instance's name"
  write_verilog -remove_cells $physical $::env(FLAT_TOP_NETLIST)

  # extract the routed top, or estimate an unrouted one
  if {$::env(FLAT_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
    write_spef $::env(FLAT_TOP_SPEF)
  } else {
    source $::env(FLAT_PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    set source [expr {[grt::have_routes] ? "global_routing" : "placement"}]
    puts "flat timing: $corner: estimating parasitics from the $source"
    estimate_parasitics -$source -spef_file $::env(FLAT_TOP_SPEF)
  }
  puts "flat timing: $corner: wrote $::env(FLAT_TOP_SPEF)"
  exit 0
}

set mode $::env(FLAT_MODE)
set reports $::env(FLAT_REPORTS)
set results [open $::env(FLAT_RESULTS) w]
proc result {args} { puts $::results [join $args \t] }

# Sign-off's on-chip variation on cells and nets, early and late
set ocv_derate 0.05

# libraries
suppress_msg 1212
foreach library $libraries { read_liberty $library }

# link both levels
puts "flat timing: $mode $corner: link begins"
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PARTITION_NETLIST)
link_design pcc_top

# parasitics, the top's own and one copy of the partition's per instance
read_spef $::env(FLAT_TOP_SPEF)
set copies [lsort -dictionary [lmap instance [get_cells -quiet u_partition_*] { get_full_name $instance }]]
if {[llength $copies] != 8} {
  error "found [llength $copies] partition copies ($copies), expected 8"
}
foreach copy $copies {
  read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}
puts "flat timing: $mode $corner: link and parasitics done"

# count unannotated drivers
# A driver without a net (the tree's clkload cells) has nothing to annotate,
# so it is not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $reports/annotation.rpt w]
puts $handle $annotation
close $handle
set reported {}
set listed {unannotated 0 partial 0 unconnected 0}
set kind ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count label]} {
    set kind [expr {$label eq "unannotated" ? "unannotated" : "partial"}]
    dict set reported $kind $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    if {$kind eq ""} { error "report_parasitic_annotation: driver $name before any count" }
    set pin [get_pins -quiet $name]
    if {$kind eq "unannotated" && [llength $pin] == 1 && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
      dict incr listed unconnected
    } else {
      dict incr listed $kind
    }
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation: unexpected line '$line'"
  }
}
foreach kind {unannotated partial} {
  if {![dict exists $reported $kind]} { error "report_parasitic_annotation gave no $kind count" }
}
if {[dict get $reported unannotated] != [dict get $listed unannotated] + [dict get $listed unconnected] ||
    [dict get $reported partial] != [dict get $listed partial]} {
  error "report_parasitic_annotation: counts $reported do not match the drivers listed"
}
result annotation {*}$listed

# constraints
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach type {-cell_delay -net_delay} {
  set_timing_derate -early [expr {1.0 - $ocv_derate}] $type
  set_timing_derate -late [expr {1.0 + $ocv_derate}] $type
}
foreach name [array names ::clock_arrival::chosen] {
  lassign [split $name ,] clock pin
  result reference $clock $pin
}
puts "flat timing: $mode $corner: constraints read"

# constraint checks
sta::redirect_string_begin
check_setup -verbose
set setup_check [string trim [sta::redirect_string_end]]
set handle [open $reports/check_setup.rpt w]
puts $handle $setup_check
close $handle
foreach line [split $setup_check "\n"] {
  if {[string match Warning:* $line]} { result note $line }
}

# unclocked registers, whose paths would go untimed
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_check [string trim [sta::redirect_string_end]]
set unclocked 0
if {$unclocked_check ne "" && ![regexp {There (?:is|are) (\d+) unclocked} $unclocked_check -> unclocked]} {
  error "check_setup -no_clock: unexpected report '$unclocked_check'"
}
result unclocked $unclocked

# summary, setup and hold
foreach {check side} {setup max hold min} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  result summary $check $wns $tns $failing
  puts "flat timing: $mode $corner: $check worst slack $wns ps, $failing failing endpoints"

  # worst five paths
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set rank 0
  foreach end [lrange $ends 0 4] {
    incr rank
    result path $check $rank [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew capacitance input_pin} -digits 2 > $reports/$check.rpt
}

# hold inside each partition copy
foreach copy $copies {
  set cells [get_cells $copy/*]
  set ends [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} { error "no hold path inside $copy" }
  set end [lindex $ends 0]
  result inside $copy [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
  puts "flat timing: $mode $corner: $copy inner hold [get_property $end slack] ps"
}

result end
close $results
puts "flat timing: $mode $corner: done"
