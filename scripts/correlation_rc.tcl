# RC correlation session

# The script runs in openroad -exit, which passes no arguments, so every input
# comes from the environment (see scripts/correlation_rc.sh).
proc say {text} { puts "correlation_rc: $text" }
proc fail {text} {
  puts "correlation_rc: FAIL $text"
  exit 1
}

foreach name {PCC_CORRELATION_ODB PCC_CORRELATION_SDC PCC_CORRELATION_LIBS PCC_CORRELATION_RULES
              PCC_CORRELATION_RC PCC_CORRELATION_OUT PCC_CORRELATION_PATHS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { fail "$name is not set" }
}
set out $::env(PCC_CORRELATION_OUT)
set path_count $::env(PCC_CORRELATION_PATHS)
set tree_rc ""
if {[info exists ::env(PCC_CORRELATION_TREE_RC)]} { set tree_rc $::env(PCC_CORRELATION_TREE_RC) }
set files [concat $::env(PCC_CORRELATION_LIBS) $::env(PCC_CORRELATION_ODB) $::env(PCC_CORRELATION_SDC) \
             $::env(PCC_CORRELATION_RULES) $::env(PCC_CORRELATION_RC)]
foreach file $files {
  if {![file readable $file]} { fail "cannot read $file" }
}
file mkdir $out

# Read the slow corner and the routed database
say "reading [llength $::env(PCC_CORRELATION_LIBS)] Liberty files"
foreach lib $::env(PCC_CORRELATION_LIBS) {
  if {[catch {read_liberty $lib} message]} { fail "read_liberty $lib: $message" }
}
say "reading $::env(PCC_CORRELATION_ODB)"
if {[catch {read_db $::env(PCC_CORRELATION_ODB)} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(PCC_CORRELATION_ODB) holds no block" }
if {[catch {read_sdc $::env(PCC_CORRELATION_SDC)} message]} { fail "read_sdc: $message" }
set_propagated_clock [all_clocks]
if {![grt::have_routes]} { fail "the database holds no global route guides" }

# Record the layer stack and the via resistances that extraction will use
set tech [ord::get_db_tech]
set routing_layers {}
set cut_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend routing_layers $layer
  } elseif {[$layer getType] eq "CUT"} {
    lappend cut_layers $layer
  }
}
set stack [open $out/stack.csv w]
puts $stack "layer,kind,via_ohm"
foreach layer $routing_layers { puts $stack "[$layer getName],routing," }
foreach layer $cut_layers { puts $stack "[$layer getName],cut,[$layer getResistance]" }
close $stack

# Extract with the kit's rules before any RC file is read. The via
# resistances are the database's own, which are the kit's.
say "extracting with $::env(PCC_CORRELATION_RULES)"
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(PCC_CORRELATION_RULES)} message]} { fail "extract_parasitics: $message" }
if {[catch {write_spef $out/extracted.spef} message]} { fail "write_spef: $message" }
if {[catch {read_spef $out/extracted.spef} message]} { fail "read_spef: $message" }
say "extracted parasitics in $out/extracted.spef"

# Find the worst setup endpoints on the extracted parasitics. Each path is
# named by its startpoint and endpoint, and every estimate times that same
# pair, so that a path's error compares one path with itself.
set ends [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
set pairs {}
set seen {}
foreach end $ends {
  if {[$end is_unconstrained]} continue
  set name [get_full_name [get_property $end endpoint]]
  if {[dict exists $seen $name]} continue
  dict set seen $name [expr {[$end slack] * 1e12}]
  lappend pairs [list [get_full_name [get_property $end startpoint]] $name]
  if {[llength $pairs] == $path_count} break
}
if {[llength $pairs] < $path_count} { fail "only [llength $pairs] constrained setup endpoints found" }
unset ends
say "[llength $pairs] worst setup endpoints, extracted WNS [format %.2f [dict get $seen [lindex $pairs 0 1]]] ps"

# Time each path and write its report, with the launching clock path and the
# data path point by point, as one JSON document a path
proc path_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} { return $pin }
  set port [get_ports -quiet $name]
  if {[llength $port] == 1} { return $port }
  fail "no pin or port $name"
}
proc time_paths {pairs file} {
  file delete $file
  foreach pair $pairs {
    lassign $pair start end
    report_checks -from [path_object $start] -to [path_object $end] -path_delay max -format json >> $file
  }
  if {![file exists $file]} { fail "no path reports written to $file" }
}
time_paths $pairs $out/paths_extracted.json
say "timed [llength $pairs] paths on the extraction"

# Read each net's extracted R and C and its routed length per layer
proc net_rows {} {
  set rows {}
  foreach net [get_nets *] {
    set db_net [sta::sta_to_db_net $net]
    set type [$db_net getSigType]
    if {$type ni {SIGNAL CLOCK}} continue
    set rule [$db_net getNonDefaultRule]
    set rule_name [expr {$rule eq "NULL" ? "" : [$rule getName]}]
    lappend rows [list [get_full_name $net] [string tolower $type] $net $db_net [llength [$db_net getBTerms]] $rule_name]
  }
  return $rows
}
proc wire_cap_ff {net} { expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15} }

set rows [net_rows]
set extracted {}
set missed {}
foreach row $rows {
  lassign $row name type net db_net ports rule
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    set routed {}
  } else {
    set routed [drt::route_layer_lengths $wire]
  }
  set guides [grt::route_layer_lengths $db_net]
  set ff [wire_cap_ff $net]
  if {[llength $routed] && [tcl::mathop::+ {*}$routed] > 0 && $ff <= 0} { lappend missed $name }
  dict set extracted $name [list $type $ports $rule [rsz::sum_parasitic_network_resist $net] $ff $routed $guides]
}
if {[llength $missed]} { fail "[llength $missed] routed nets have no extracted capacitance, such as [lindex $missed 0]" }
say "[dict size $extracted] signal and clock nets read"

# Record the RC values that a stage uses
set values [open $out/flow_rc.csv w]
puts $values "stage,layer,ohm_per_um,ff_per_um"
proc record_values {stream stage} {
  global routing_layers
  set scene [sta::cmd_scene]
  foreach layer $routing_layers {
    puts $stream [format "%s,%s,%.6g,%.6g" $stage [$layer getName] \
      [expr {[est::layer_resistance $layer $scene] * 1e-6}] [expr {[est::layer_capacitance $layer $scene] * 1e9}]]
  }
  puts $stream [format "%s,signal,%.6g,%.6g" $stage \
    [expr {[est::wire_signal_resistance $scene] * 1e-6}] [expr {[est::wire_signal_capacitance $scene] * 1e9}]]
  puts $stream [format "%s,clock,%.6g,%.6g" $stage \
    [expr {[est::wire_clk_resistance $scene] * 1e-6}] [expr {[est::wire_clk_capacitance $scene] * 1e9}]]
  # The capacitance factors of flow/net_rc.tcl, a net kind a row
  foreach kind {non_default crossing port clock} {
    if {[info exists ::pcc_net_rc_factor($kind)]} {
      puts $stream [format "%s,factor_%s,1,%.6g" $stage $kind $::pcc_net_rc_factor($kind)]
    }
  }
}

# Read the RC files under test
array unset ::pcc_net_rc_factor
foreach file $::env(PCC_CORRELATION_RC) {
  say "sourcing $file"
  if {[catch {source $file} message]} { fail "source $file: $message" }
}
record_values $values placement

# Apply the clock tree stage's own wire setting on top, for the record only.
# The stage's values are recorded even when it sets none of its own.
foreach command [split $tree_rc ";"] {
  if {[string trim $command] eq ""} continue
  if {[catch {eval $command} message]} { fail "$command: $message" }
}
record_values $values cts
foreach file $::env(PCC_CORRELATION_RC) { source $file }
close $values

# Estimate each way and time the same paths
set estimates {}
foreach method {global_routing placement} {
  say "estimating parasitics -$method"
  if {[catch {estimate_parasitics -$method} message]} { fail "estimate_parasitics -$method: $message" }
  set caps {}
  foreach row $rows {
    lassign $row name type net db_net
    dict set caps $name [wire_cap_ff $net]
  }
  dict set estimates $method $caps
  time_paths $pairs $out/paths_$method.json
  say "timed [llength $pairs] paths on the -$method estimate"
}

# Write the nets
set stream [open $out/nets.csv w]
set header "net,type,ports,rule,extracted_ohm,extracted_ff,global_routing_ff,placement_ff"
foreach layer $routing_layers { append header ",routed_[$layer getName]_um" }
foreach layer $cut_layers { append header ",vias_[$layer getName]" }
foreach layer $routing_layers { append header ",guide_[$layer getName]_um" }
puts $stream $header
foreach name [dict keys $extracted] {
  lassign [dict get $extracted $name] type ports rule ohm ff routed guides
  set line [list $name $type $ports $rule [format %.4f $ohm] [format %.5f $ff] \
              [format %.5f [dict get $estimates global_routing $name]] [format %.5f [dict get $estimates placement $name]]]
  foreach layer $routing_layers {
    set length 0
    if {[llength $routed]} { set length [lindex $routed [$layer getNumber]] }
    lappend line [format %.4f [ord::dbu_to_microns $length]]
  }
  foreach layer $cut_layers {
    set count 0
    if {[llength $routed]} { set count [lindex $routed [$layer getNumber]] }
    lappend line $count
  }
  foreach layer $routing_layers {
    lappend line [format %.4f [ord::dbu_to_microns [lindex $guides [$layer getNumber]]]]
  }
  puts $stream [join $line ,]
}
close $stream

# Write the paths: the pair each report was asked for, in order of slack
set stream [open $out/paths.csv w]
puts $stream "startpoint,endpoint,extracted_slack_ps"
foreach pair $pairs {
  lassign $pair start end
  puts $stream [join [list $start $end [format %.3f [dict get $seen $end]]] ,]
}
close $stream

say "wrote $out/nets.csv, $out/paths.csv, $out/flow_rc.csv and the path reports paths_*.json"
say "done"
