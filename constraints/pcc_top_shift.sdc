# Citadel-PCC top, shift mode

# The tester drives both clocks at 100 MHz. Functional ports keep their func
# budgets, and the scan ports get 4 ns on the clock of their chain (chains 0
# to 6 on clk_core, chain 7 on clk_ring).

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have only a typical view, so they get 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64} -quiet]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# Hold scan_mode asserted for the whole test. scan_en stays free, so both
# shift and capture paths are timed.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs -no_clocks]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# clk_core, west inputs
set west_inputs [get_ports {hit_in_valid[*] hit_in_data[*] ttc_bc0 ttc_oc0}]
set_input_delay {*}$core -max 400 $west_inputs
set_input_delay {*}$core -min 0 $west_inputs

# clk_core, east outputs
set east_outputs [get_ports {hit_out_* lumi_* ro_*}]
set_output_delay {*}$core -max 450 $east_outputs
set_output_delay {*}$core -min 0 $east_outputs

# clk_core, scan chains 0 to 6
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 4000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 4000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$core -max 4000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# clk_ring, register ring
set ring_inputs [get_ports {ring_req_valid ring_req_write ring_req_node[*] ring_req_addr[*] ring_req_wdata[*]}]
set_input_delay {*}$ring -max 8000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_req_ready ring_rsp_*}]
set_output_delay {*}$ring -max 8000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clk_ring, scan chain 7
set_input_delay {*}$ring -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
set_input_delay {*}$ring -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring -min 0 -add_delay [get_ports scan_en]

# resets
# The tester holds both resets inactive while it shifts. scan_mode bypasses
# the reset synchronizers, so a reset edge in this mode would reach the
# registers and the ring outputs directly, and none is applied.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# clock relation
# The tester drives both clocks from one source at 100 MHz, so in this mode
# they are related and every path between them, scan_en's included, is
# timed as an ordinary 10 ns path.
# Drop only the hold checks between the clocks. Their trees are balanced
# apart, and what crosses is either a synchronizer's first stage or data
# that the request and acknowledge handshake holds stable, so an early
# capture changes nothing. scan_en keeps its hold check on each clock
# through its delay on that clock.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
