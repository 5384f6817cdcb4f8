# ECO on the routed database, for either level
#
# The estimate before routing reads some wires short: the extraction puts a
# wire's coupling at its far end, and a high-fanout net that the router
# takes round a congested channel reaches its far sinks through more wire
# than the guide tree. After routing, this stage extracts the routed block
# as the final report does, repairs slew and hold against that extraction,
# and routes the changed nets again:
# - the level's own steps before the repair come from PCC_ECO_PRE_TCL (the
#   top balances the partitions' clocks there, flow/top_eco_pre.tcl);
# - every cell that was there stays where it is (LOCKED through the
#   placement of the new and resized ones);
# - global route takes the changed nets again, and detailed route then
#   draws every signal and clock net on the guides;
# - the fillers come out before the repair and go back after routing.
# It reads the route step's 5_3_fillcell.odb and writes 5_route.odb, which
# the fill step reads (and the same as 5_4_eco.odb, the stage's own
# result), with its own reports in the reports folder. Slew is repaired to
# PCC_ECO_SLEW_MARGIN percent inside its limit and hold to
# PCC_ECO_HOLD_MARGIN, in the SDC's ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set ::pcc_eco_level [expr {$::env(DESIGN_NAME) eq "pcc_top" ? "top" : "partition"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }

proc eco_extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner {slow fast} { read_spef -corner $corner $spef }
}

proc eco_report {label} {
  set setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set hold [sta::format_time [sta::worst_slack_cmd min] 3]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "$::pcc_eco_level eco: $label: setup WNS $setup, hold WNS $hold, $slews slew and $caps capacitance violations"
  return [list $setup $hold $slews $caps]
}

eco_extract 5_eco_before
lassign [eco_report "before, routed extraction"] setup_before hold_before slews_before caps_before

# The start: every instance with its master, every net with its pins
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}
set pins [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [net_pins $net]
}

remove_fillers
global_route -start_incremental

if {[env_var_exists_and_non_empty PCC_ECO_PRE_TCL]} {
  source $::env(PCC_ECO_PRE_TCL)
}

# Slew and capacitance to the limits, then hold, against the extraction.
# The nets that the repair makes have no extraction and count no wire
# (EST-0027). At the top, hold through the partitions' outputs is repaired
# here only.

repair_design -slew_margin $::env(PCC_ECO_SLEW_MARGIN) -cap_margin $::env(PCC_ECO_CAP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(PCC_ECO_HOLD_MARGIN) -verbose

# Repair slew once more, because the hold buffers load nets that were
# within the limit: run top-route-11 ended with one pin 1 ps over at SS.
repair_design -slew_margin $::env(PCC_ECO_SLEW_MARGIN) -cap_margin $::env(PCC_ECO_CAP_MARGIN) -verbose

# Place only what is new or resized
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $masters [$inst getName]]} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Route every signal and clock net again on the new guides. Routing only
# the changed nets over the old wires (1,332 of them, run top-route-6)
# started the detailed router at 268,815 violations and it crashed after
# the first pass.
set added [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] ? [continue] : 1}}]]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} { incr changed }
}
puts "$pcc_eco_level eco: $added cells added, $changed nets changed, $locked cells held in place"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire; incr cleared }
}
puts "$pcc_eco_level eco: wires of $cleared nets cleared for detailed routing"

# The route step's own detailed route settings (ORFS detail_route.tcl)
set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 30 -verbose 1] $route_args]
detailed_route {*}$route_args
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
if {![design_is_routed]} { error "$pcc_eco_level eco: nets are left unrouted" }
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the database before the extraction below: extract_parasitics drops
# the router's patches, and run top-route-6, written after it, failed
# sign-off's routing check on 11,585 minimum-area shapes.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
puts "$pcc_eco_level eco: written 5_route.odb and 5_4_eco.odb"
eco_extract 5_eco_after
lassign [eco_report "after, routed extraction"] setup_after hold_after slews_after caps_after
