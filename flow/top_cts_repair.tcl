# Top clock balance and repair

source $::env(PCC_TECH_TCL)
source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_cell [lindex $::pcc_tech(clock_buffers) 0]
set tolerance 12
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return a partition's insertion delay in ps, midway between the earliest
# and the latest register of the clock, as its slow view gives it.
proc view_insertion {lib port} {
  set handle [open $lib]
  set lines [split [read $handle] "\n"]
  close $handle
  set inside 0
  set type ""
  set found {}
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} { set inside [expr {$name eq $port}] }
    if {!$inside} continue
    regexp {timing_type : (min|max)_clock_tree_path} $line -> type
    if {$type ne "" && [regexp {values\("([^"]+)"\)} $line -> value]} {
      if {![string is double -strict $value]} { error "view insertion: $port has a table, not a scalar, in $lib" }
      dict set found $type $value
      set type ""
    }
  }
  if {![dict exists $found min] || ![dict exists $found max]} { error "view insertion: no clock tree path for $port in $lib" }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
}

# Return the slow arrival at a pin in ps.
proc slow_arrival {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  return [expr {[dict get [::clock_arrival::at_vertex $vertex rise] $clock slow] * 1e12}]
}

# Return the slow mean arrival at the top's own registers in ps.
proc register_mean {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  return [expr {[dict get $means slow] * 1e12}]
}

# Tell whether a clock pin feeds a partition, through buffers only.
proc feeds_partition {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} { return 1 }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} { return 0 }
  foreach load [[$output getNet] getITerms] {
    if {[$load isInputSignal] && [feeds_partition $load]} { return 1 }
  }
  return 0
}

foreach clock {clk_core clk_ring} {
  set insertion [view_insertion $::env(PCC_PARTITION_SLOW_LIB) $clock]

  # partition clock pins
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend pins [$inst getName]/$clock }
  }

  # Find the latest partition register
  set latest 0
  foreach pin $pins { set latest [expr {max($latest, [slow_arrival $pin $clock] + $insertion)}] }
  set target [register_mean $clock]
  puts "top clock balance: $clock registers at [format %.1f $target] ps, partitions' registers up to [format %.1f $latest] ps ($insertion ps inside)"

  # Delay the register branch when a partition is later than its registers
  set port_net [[$block findBTerm $clock] getNet]
  set added 0
  while {$latest - $target > $tolerance} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm isInputSignal] && ![feeds_partition $iterm]} { lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] }
    }
    if {[llength $loads] == 0} { error "top clock balance: $clock has no register branch of its own to delay" }
    lassign [[[lindex [$port_net getITerms] 0] getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -net [get_nets [$port_net getName]] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name clkbuf_delay_${clock}_$added
    estimate_parasitics -placement
    set target [register_mean $clock]
    incr added
    if {$added > 20} { error "top clock balance: $clock registers still early after $added buffers" }
  }
  if {$added} { puts "top clock balance: $clock registers delayed by $added buffers to [format %.1f $target] ps" }

  # Trim each partition to the registers
  foreach pin $pins {
    set error [expr {[slow_arrival $pin $clock] + $insertion - $target}]
    set trims 0
    while {$error < -$tolerance} {
      set iterm [$block findITerm $pin]
      lassign [$iterm getAvgXY] found x y
      set name clkbuf_trim_[string map {/ _} $pin]_$trims
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name $name \
        -location [list [expr {$x / double($dbu) + 2.5}] [expr {$y / double($dbu)}]]
      estimate_parasitics -placement
      set trimmed [expr {[slow_arrival $pin $clock] + $insertion - $target}]

      # Take the buffer out again where it overshoots by more than it gains
      if {abs($trimmed) > abs($error)} {
        set buffer [[[$iterm getNet] getFirstOutput] getInst]
        set feed [[$buffer findITerm A] getNet]
        set stub [[$buffer findITerm Y] getNet]
        $iterm disconnect
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $stub
        $iterm connect $feed
        estimate_parasitics -placement
        break
      }
      set error $trimmed
      incr trims
      if {$trims > 20} { error "top clock balance: $pin still early after $trims buffers" }
    }
    puts "top clock balance: $pin registers [format %+.1f $error] ps from the top's, $trims trim buffers"
  }
}

# Read the SDC again now that the tree is built, so that every port budget
# counts from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(PCC_TOP_SDC)

# Free scan_en, so that the shift paths between partitions and the enable
# tree get hold repair too. Its setup is timed at 10 ns in shift only, so it
# gets no maximum here.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_ring] -min 0 -add_delay [get_ports scan_en]

# Repair the hit inputs' hold to 40 ps more than the port budget asks. The
# partitions' clock pins sit at the end of long tree wires, which the final
# extraction read up to 39 ps later than the estimate (run top-route-2), and
# sign-off then found 331 hit inputs short of hold at FF.
set_input_delay {*}[at_mean_arrival clk_core] -min -40 [get_ports {hit_in_valid[*] hit_in_data[*]}]

# repair
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_metrics 4 "cts after the port budgets"
report_clock_skew
