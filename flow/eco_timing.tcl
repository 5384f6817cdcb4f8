# Spare cell ECO, timing through the change

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set tag $::env(ECO_TIMING_TAG)
set work $::env(ECO_WORK)

# Read the routed top with the base's SDC and the final report's RC setup
read_db $::env(ECO_TIMING_DB)
read_sdc $::env(ECO_TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
source $::env(PRE_FINAL_REPORT_TCL)
set_propagated_clock [all_clocks]

# Extract once and read the parasitics for each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/timing_$tag.spef
# One set of RC rules serves every corner
foreach corner $::env(CORNERS) { read_spef -corner $corner $work/timing_$tag.spef }

set report [open $work/timing_$tag.txt w]
proc record {line {show 1}} {
  puts $::report $line
  if {$show} { puts "eco timing: $line" }
}

proc worst {paths} {
  set slack ""
  set endpoint "-"
  foreach path $paths {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
      set endpoint [get_full_name [get_property $path endpoint]]
    }
  }
  if {$slack eq ""} { return [list - -] }
  return [list [format %.1f $slack] $endpoint]
}

# Report the whole top at each corner
foreach corner $::env(CORNERS) {
  foreach {check delay} {setup max hold min} {
    lassign [worst [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1]] slack endpoint
    record "$tag $corner $check worst $slack $endpoint"
  }
}
record "$tag both setup tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
record "$tag both hold tns [sta::format_time [sta::total_negative_slack_cmd min] 1]"
record "$tag both slew_violations [sta::max_slew_violation_count]"
record "$tag both capacitance_violations [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $work/timing_${tag}_slew.txt

# Report the paths through each changed net, and then every endpoint that
# they reach, which the base is read at as well
set endpoints {}
if {[info exists ::env(ECO_TIMING_NETS)]} {
  set handle [open $::env(ECO_TIMING_NETS)]
  set nets [split [string trim [read $handle]] "\n"]
  close $handle
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      record "$tag net $name missing" 0
      continue
    }
    set line "$tag net $name"
    foreach corner $::env(CORNERS) {
      foreach delay {max min} {
        lassign [worst [find_timing_paths -through $net -path_delay $delay -scenes $corner -group_path_count 1]] slack endpoint
        append line " $corner $delay $slack $endpoint"
        if {$endpoint ne "-"} { lappend endpoints $endpoint }
      }
    }
    record $line 0
  }
  set handle [open $work/timing_endpoints.txt w]
  puts $handle [join [lsort -unique $endpoints] "\n"]
  close $handle
}
if {[info exists ::env(ECO_TIMING_ENDPOINTS)]} {
  set handle [open $::env(ECO_TIMING_ENDPOINTS)]
  set endpoints [split [string trim [read $handle]] "\n"]
  close $handle
}
if {[llength $endpoints] > 0} {
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      record "$tag endpoint $name missing" 0
      continue
    }
    set line "$tag endpoint $name"
    foreach corner $::env(CORNERS) {
      foreach delay {max min} {
        lassign [worst [find_timing_paths -to $pin -path_delay $delay -scenes $corner -group_path_count 1]] slack endpoint
        append line " $corner $delay $slack"
      }
    }
    record $line 0
  }
}
close $report
puts "eco timing: wrote $work/timing_$tag.txt"
