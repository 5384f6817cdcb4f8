// Top scan shift bench

`timescale 1ns / 1ps

module pcc_top_shift_tb;

  localparam int CHAINS = 8;
  localparam real HALF_NS = 5.0;
  localparam int SHIFT_CYCLES = 200;
  localparam int REPORT_EVERY = 50;
  localparam real WATCHDOG_NS = 5000.0;
  localparam int REPORT_LIMIT = 20;
  localparam int EXPECTED_COMPARES = 2 * SHIFT_CYCLES * CHAINS;

  // Both tester clocks start low, so every lockup latch is open from time zero
  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  pcc_top dut (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (1'b0),
    .rst_ring_n            (1'b0),
    .hit_in_valid          (8'd0),
    .hit_in_data           (512'd0),
    .ttc_bc0               (1'b0),
    .ttc_oc0               (1'b0),
    .hit_out_valid         (),
    .hit_out_data          (),
    .hit_out_cluster_start (),
    .lumi_valid            (),
    .lumi_bx               (),
    .lumi_clusters         (),
    .lumi_truncated        (),
    .ro_valid              (),
    .ro_sop                (),
    .ro_eop                (),
    .ro_data               (),
    .ring_req_valid        (1'b0),
    .ring_req_ready        (),
    .ring_req_write        (1'b0),
    .ring_req_node         (4'd0),
    .ring_req_addr         (16'd0),
    .ring_req_wdata        (32'd0),
    .ring_rsp_valid        (),
    .ring_rsp_status       (),
    .ring_rsp_rdata        (),
    .scan_en               (1'b1),
    .scan_mode             (1'b1),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Tester clocks at 100 MHz
  initial forever #(HALF_NS) clk_core = ~clk_core;
  initial forever #(HALF_NS) clk_ring = ~clk_ring;

  wire [7:0] chain_clock = {clk_ring, {7{clk_core}}};

  // Expected scan_out
  // Model the end of each chain as the RTL builds it: partition 7 drives 0,
  // and the latch after it passes that value while its clock is low. The
  // latch's start value is unknown, so a chain is compared only once its
  // latch has been open. A separate mask stands for the unknown bits,
  // because the simulator turns X into a random value.
  localparam logic [7:0] PARTITION_SCAN_OUT = 8'd0;

  logic [7:0] expected = '0;
  logic [7:0] known = '0;

  int compares = 0;
  int failures = 0;
  int ones_shifted = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("shift_tb: FAIL %s", text);
  endtask

  // Compare every chain in the middle of each half period, away from the edges
  task automatic sample();
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!chain_clock[chain]) begin
        expected[chain] = PARTITION_SCAN_OUT[chain];
        known[chain] = 1'b1;
      end

      if (known[chain]) begin
        compares++;
        if (scan_out[chain] !== expected[chain])
          fail($sformatf("%0.1f ns: scan_out[%0d] = %b with its clock %0d, expected %b", $realtime, chain,
                         scan_out[chain], chain_clock[chain], expected[chain]));
      end
    end
  endtask

  // Drive a new pattern bit into every chain after each falling edge
  initial begin
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);
      scan_in = 8'($urandom);
      ones_shifted += $countones(scan_in);
    end
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("shift_tb: FAIL watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish(0);
  end

  // Run the shift
  initial begin
    $display("shift_tb: scan_mode = scan_en = 1, %0d shift cycles on both clocks at 100 MHz from time zero",
             SHIFT_CYCLES);
    #(HALF_NS / 2.0);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      sample();
      #(HALF_NS);
      sample();
      #(HALF_NS);
      if ((cycle + 1) % REPORT_EVERY == 0)
        $display("shift_tb: cycle %0d, %0d compares, %0d ones shifted in, %0d failures", cycle + 1, compares,
                 ones_shifted, failures);
    end

    if (compares != EXPECTED_COMPARES) fail($sformatf("%0d compares made, not %0d", compares, EXPECTED_COMPARES));
    $display("shift_tb: summary compares %0d failures %0d", compares, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
