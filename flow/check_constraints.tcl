# Constraint check

# Reads one mode's SDC on the placed layout in a session of its own. The make
# target fails on any warning after the marker line, so a name that matches
# nothing stops CI as surely as an unconstrained endpoint.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PCC_CHECK_ODB)
source $::env(LAYER_PARASITICS_FILE)
puts "check_constraints: reading $::env(PCC_CHECK_SDC)"
read_sdc $::env(PCC_CHECK_SDC)
estimate_parasitics -placement

# check_setup prints nothing when every endpoint is constrained
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  puts $findings
  puts "check_constraints: FAIL"
  exit 1
}
puts "check_constraints: PASS"
