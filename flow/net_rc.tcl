# Citadel-PCC wire parasitics of the nets that per-layer values do not describe
#
# The estimate multiplies each net's global-route guide (or, before global
# route, its Steiner tree) by one value a layer. Those values describe a wire
# of default width among the neighbours that a routed signal net has in the
# core. Three kinds of net have fewer neighbours, and the kit's extraction
# reads their capacitance lower:
#   non_default  nets with a non-default rule: the tree builder's root nets
#                (double spacing) and the top's own clock delivery (double
#                spacing, double width on M5 and M7). The kit's rules hold one
#                width a layer, so the double width changes neither R nor C in
#                the extraction; the double spacing takes away the coupling to
#                the next track.
#   crossing     the partition's hit inputs, whose port nets cross the west
#                memories as one straight M6 wire between two neighbours at
#                0.45 to 0.5 um, and turn to their buffer on M5 in the logic.
#                Their factor is set for the partition alone; at the top the
#                hit inputs' nets are port nets.
#   port         the other nets on a port: the pins are spread evenly along
#                the edges, so these nets run alone between the last logic
#                and the pins, over the macros and along the upper layers.
#   clock        the other clock nets, whose leaves end on the registers' clock
#                pins.
# flow/layer_rc.tcl gives each kind a factor on the per-layer capacitance,
# fitted by make correlation-rc to the kit's extraction of that kind of net,
# in the global array pcc_net_rc_factor(kind) (global, since the flow sources
# these files inside a procedure). Resistance is left as the layers give it: the
# kinds differ in their neighbours, not in their width.
#
# After each estimate this file scales the estimated wire capacitance of those
# nets by their factor, in the reduced model the estimate leaves (a pi model
# and an Elmore delay a load, the pins' capacitance included): C1, C2 and each
# Elmore delay take the one factor that brings the net's wire capacitance to
# its new value. Nets on a port, the crossings among them, are scaled in both estimates,
# the others only in the global-route estimate: before global route the clock
# nets take set_wire_rc -clock, which is fitted to the clock nets as a whole.
# Nets that a repair changes afterwards are estimated again by the tool
# without the factor, until the next estimate.

proc pcc_net_rc_kind {net} {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if {$type ni {SIGNAL CLOCK}} { return "" }
  if {[$db_net getNonDefaultRule] ne "NULL"} { return non_default }
  set bterms [$db_net getBTerms]
  if {[llength $bterms] > 0} {
    if {[info exists ::pcc_net_rc_factor(crossing)] && [string match hit_in_* [[lindex $bterms 0] getName]]} { return crossing }
    return port
  }
  if {$type eq "CLOCK"} { return clock }
  return ""
}

proc pcc_net_rc_scale {net factor} {
  set drivers {}
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    switch [get_property $pin direction] {
      output { lappend drivers $pin }
      input { lappend loads $pin }
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    set pin [sta::get_port_pin_error port $port]
    if {[get_property $port direction] eq "input"} { lappend drivers $pin } else { lappend loads $pin }
  }
  # The reduced model holds the pins' capacitance as well as the wire's, so
  # its capacitances and Elmore delays take the factor that brings the wire's
  # part alone to its new value.
  set wire [$net wire_capacitance [sta::cmd_scene] max]
  set scaled 0
  foreach driver $drivers {
    foreach rf {rise fall} {
      set pi [sta::find_pi_elmore $driver $rf max]
      if {[llength $pi] != 3} continue
      lassign $pi c2 rpi c1
      set total [expr {$c1 + $c2}]
      if {$total <= 0 || $wire <= 0 || $wire > $total} continue
      set share [expr {($total + ($factor - 1.0) * $wire) / $total}]
      set delays {}
      foreach load $loads { lappend delays [sta::find_elmore $driver $load $rf max] }
      # A new pi model drops the Elmore delays, so they are set after it
      sta::set_pi_model_cmd $driver $rf all [expr {$c2 * $share}] $rpi [expr {$c1 * $share}]
      foreach load $loads delay $delays {
        sta::set_elmore_cmd $driver $load $rf all [expr {$delay * $share}]
      }
      set scaled 1
    }
  }
  return $scaled
}

proc pcc_net_rc_apply {method} {
  if {![array exists ::pcc_net_rc_factor]} {
    puts "net_rc: -$method estimate, no factors set, per-layer values alone"
    return
  }
  set chosen {}
  set counts {}
  foreach net [get_nets -quiet *] {
    set kind [pcc_net_rc_kind $net]
    if {$kind eq "" || ![info exists ::pcc_net_rc_factor($kind)]} continue
    if {$method ne "global_routing" && $kind ni {port crossing}} continue
    lappend chosen [list $net $::pcc_net_rc_factor($kind)]
    dict incr counts $kind
  }
  # The estimate makes parasitics for every corner; scale each of them.
  set command_scene [sta::cmd_scene]
  foreach scene [sta::scenes] {
    sta::set_cmd_scene $scene
    foreach pair $chosen { pcc_net_rc_scale {*}$pair }
  }
  sta::set_cmd_scene $command_scene
  set text {}
  dict for {kind count} $counts { lappend text "$count $kind nets x$::pcc_net_rc_factor($kind)" }
  puts "net_rc: -$method estimate, capacitance scaled on [expr {[llength $text] ? [join $text {, }] : {no net}}]"
}

# Wrap the estimate once a session, so that every stage's estimate, the
# flow's own and the repair hooks', carries the factors.
if {[info commands pcc_estimate_parasitics_per_layer] eq ""} {
  rename estimate_parasitics pcc_estimate_parasitics_per_layer
  proc estimate_parasitics {args} {
    set result [uplevel 1 [list pcc_estimate_parasitics_per_layer {*}$args]]
    foreach method {global_routing placement} {
      if {"-$method" in $args} { pcc_net_rc_apply $method }
    }
    return $result
  }
}
