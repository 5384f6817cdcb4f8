// Scan lockup latches

module pcc_scan_lockup (
  input        clk_core,
  input        clk_ring,
  input  [7:0] d,
  output [7:0] q
);

  // Chains 0 to 6 shift on clk_core and chain 7 on clk_ring. Each latch is
  // transparent while its clock is low, so the next segment samples a value
  // that the previous one launched half a cycle earlier.
  (* keep *) DLLx1_ASAP7_75t_L u_chain_0 (.CLK(clk_core), .D(d[0]), .Q(q[0]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_1 (.CLK(clk_core), .D(d[1]), .Q(q[1]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_2 (.CLK(clk_core), .D(d[2]), .Q(q[2]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_3 (.CLK(clk_core), .D(d[3]), .Q(q[3]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_4 (.CLK(clk_core), .D(d[4]), .Q(q[4]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_5 (.CLK(clk_core), .D(d[5]), .Q(q[5]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_6 (.CLK(clk_core), .D(d[6]), .Q(q[6]));
  (* keep *) DLLx1_ASAP7_75t_L u_chain_7 (.CLK(clk_ring), .D(d[7]), .Q(q[7]));

endmodule
