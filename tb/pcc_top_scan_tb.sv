// Top scan path bench

`timescale 1ns / 1ps

module pcc_top_scan_tb;

  localparam int CHAINS = 8;
  localparam int PARTITIONS = 8;
  localparam int LATCHES = CHAINS * PARTITIONS;
  localparam logic [7:0] RING_CHAINS = 8'h80;

  // Tester clocks at 100 MHz, clk_ring offset so that no check meets an edge
  localparam real HALF_NS = 5.0;
  localparam real LAUNCH_NS = 0.2;
  localparam real RING_OFFSET_NS = 3.3;
  localparam real SETTLE_NS = 1.0;
  localparam int SHIFT_CYCLES = 40;
  localparam real WATCHDOG_NS = 5000.0;
  localparam int REPORT_LIMIT = 20;

  // Compares that a full run makes, so that a skipped step cannot pass
  localparam int HOLD_STATES = 3;
  localparam int EXPECTED_COMPARES = 2 * CHAINS + 2 * LATCHES * LATCHES + HOLD_STATES * 4 * LATCHES
                                     + 2 * SHIFT_CYCLES * LATCHES;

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

  // Partition boundary
  // Force each copy's scan_out and read its scan_in by name, because the
  // partition's RTL ties scan_out low. The names are the RTL's, so this bench
  // runs on the RTL only. Icarus evaluates a forced expression once, so the
  // forces are issued again at every change.
  logic [63:0] launched = '0;
  wire  [63:0] received;

  initial forever begin
    force dut.u_partition_0.scan_out = launched[7:0];
    force dut.u_partition_1.scan_out = launched[15:8];
    force dut.u_partition_2.scan_out = launched[23:16];
    force dut.u_partition_3.scan_out = launched[31:24];
    force dut.u_partition_4.scan_out = launched[39:32];
    force dut.u_partition_5.scan_out = launched[47:40];
    force dut.u_partition_6.scan_out = launched[55:48];
    force dut.u_partition_7.scan_out = launched[63:56];
    @(launched);
  end

  assign received[7:0] = dut.u_partition_0.scan_in;
  assign received[15:8] = dut.u_partition_1.scan_in;
  assign received[23:16] = dut.u_partition_2.scan_in;
  assign received[31:24] = dut.u_partition_3.scan_in;
  assign received[39:32] = dut.u_partition_4.scan_in;
  assign received[47:40] = dut.u_partition_5.scan_in;
  assign received[55:48] = dut.u_partition_6.scan_in;
  assign received[63:56] = dut.u_partition_7.scan_in;

  int compares = 0;
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $display("scan_path_tb: FAIL %s", text);
  endtask

  // Read each latch where the next copy or scan_out sees it
  function automatic logic [63:0] latched();
    return {scan_out, received[63:8]};
  endfunction

  // Name the place where a latch is read
  function automatic string reader(input int partition, input int chain);
    if (partition == PARTITIONS - 1) return $sformatf("scan_out[%0d]", chain);
    return $sformatf("partition %0d scan_in[%0d]", partition + 1, chain);
  endfunction

  // Compare the masked chains of every latch
  task automatic expect_latches(input string step, input logic [63:0] expected, input logic [7:0] mask);
    logic [63:0] seen;
    seen = latched();
    for (int partition = 0; partition < PARTITIONS; partition++)
      for (int chain = 0; chain < CHAINS; chain++)
        if (mask[chain]) begin
          compares++;
          if (seen[CHAINS * partition + chain] !== expected[CHAINS * partition + chain])
            fail($sformatf("%s: scan_lockup_%0d.u_chain_%0d gives %b at %s, expected %b", step, partition, chain,
                           seen[CHAINS * partition + chain], reader(partition, chain), expected[CHAINS * partition + chain]));
        end
  endtask

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  // Make 64 bits from a seed
  function automatic logic [63:0] pattern(input logic [31:0] seed);
    logic [31:0] high;
    high = next_state(seed);
    return {high, next_state(high)};
  endfunction

  // Check that scan_in reaches partition 0 bit for bit
  task automatic check_first_segment();
    logic [7:0] value;
    $display("scan_path_tb: scan_in to partition 0, walking one and walking zero");
    for (int step = 0; step < 2 * CHAINS; step++) begin
      value = 8'd1 << (step % CHAINS);
      scan_in = (step < CHAINS) ? value : ~value;
      #(SETTLE_NS);
      compares++;
      if (received[7:0] !== scan_in) fail($sformatf("scan_in %b reaches partition 0 as %b", scan_in, received[7:0]));
    end
    scan_in = '0;
  endtask

  // Open every latch with both clocks low
  task automatic check_transparent();
    logic [63:0] value;
    $display("scan_path_tb: both clocks low, walking one and walking zero over the %0d latches", LATCHES);
    for (int step = 0; step < 2 * LATCHES; step++) begin
      value = 64'd1 << (step % LATCHES);
      if (step >= LATCHES) value = ~value;
      launched = value;
      #(SETTLE_NS);
      expect_latches($sformatf("open, step %0d", step), value, 8'hFF);
    end
  endtask

  // Raise one clock or both and change every input
  task automatic check_hold(input bit core_high, input bit ring_high, input logic [31:0] seed);
    logic [63:0] first;
    logic [7:0]      closed;
    string           step;
    first = pattern(seed);
    closed = (core_high ? ~RING_CHAINS : 8'h00) | (ring_high ? RING_CHAINS : 8'h00);
    step = $sformatf("clk_core %0d clk_ring %0d", core_high, ring_high);
    $display("scan_path_tb: %s, the latches of chains %b hold", step, closed);
    launched = first;
    #(SETTLE_NS);
    expect_latches({step, ", before"}, first, 8'hFF);
    clk_core = core_high;
    clk_ring = ring_high;
    #(SETTLE_NS);
    expect_latches({step, ", at the rising edge"}, first, 8'hFF);
    launched = ~first;
    #(SETTLE_NS);
    expect_latches({step, ", held"}, first, closed);
    expect_latches({step, ", open"}, ~first, ~closed);
    clk_core = 1'b0;
    clk_ring = 1'b0;
    #(SETTLE_NS);
    expect_latches({step, ", after the falling edge"}, ~first, 8'hFF);
  endtask

  // Shift the chains of one clock, with the bench as each copy's last flip-flop
  // A latch must hold the previous bit while its clock is high and show the
  // bit launched at the rising edge only once the clock is low.
  task automatic shift_chains(input bit ring, input logic [31:0] seed);
    logic [7:0]      mask;
    string           clock;
    logic [63:0] previous;
    logic [63:0] current;
    logic [31:0]     state;
    mask = ring ? RING_CHAINS : ~RING_CHAINS;
    clock = ring ? "clk_ring" : "clk_core";
    current = launched;
    state = seed;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (ring) @(posedge clk_ring);
      else @(posedge clk_core);
      #(LAUNCH_NS);
      previous = current;
      for (int partition = 0; partition < PARTITIONS; partition++) begin
        state = next_state(state);
        for (int chain = 0; chain < CHAINS; chain++)
          if (mask[chain]) begin
            current[CHAINS * partition + chain] = state[chain];
            launched[CHAINS * partition + chain] = state[chain];
          end
      end
      #(HALF_NS / 2 - LAUNCH_NS);
      expect_latches($sformatf("%s cycle %0d, clock high", clock, cycle), previous, mask);
      if (ring) @(negedge clk_ring);
      else @(negedge clk_core);
      #(HALF_NS / 2);
      expect_latches($sformatf("%s cycle %0d, clock low", clock, cycle), current, mask);
    end
  endtask

  // Drive both shift clocks and shift every chain
  bit shifting = 1'b0;
  int shifted = 0;

  initial begin
    wait (shifting);
    repeat (SHIFT_CYCLES + 1) begin
      clk_core = 1'b1;
      #(HALF_NS);
      clk_core = 1'b0;
      #(HALF_NS);
    end
  end

  initial begin
    wait (shifting);
    #(RING_OFFSET_NS);
    repeat (SHIFT_CYCLES + 1) begin
      clk_ring = 1'b1;
      #(HALF_NS);
      clk_ring = 1'b0;
      #(HALF_NS);
    end
  end

  initial begin
    wait (shifting);
    shift_chains(1'b0, 32'hC0DE_0001);
    shifted++;
  end

  initial begin
    wait (shifting);
    shift_chains(1'b1, 32'hC0DE_0002);
    shifted++;
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS);
    $display("scan_path_tb: FAIL watchdog at %0t", $time);
    $display("SCAN_PATH FAIL");
    $finish(0);
  end

  // Run the steps
  initial begin
    $display("scan_path_tb: RTL of pcc_top, chain k through partitions 0 to 7 with a lockup latch after each copy");
    #(SETTLE_NS);
    check_first_segment();
    check_transparent();
    check_hold(1'b1, 1'b0, 32'h0000_0101);
    check_hold(1'b0, 1'b1, 32'h0000_0102);
    check_hold(1'b1, 1'b1, 32'h0000_0103);
    $display("scan_path_tb: %0d shift cycles on each clock at 100 MHz", SHIFT_CYCLES);
    shifting = 1'b1;
    wait (shifted == 2);
    if (compares != EXPECTED_COMPARES) fail($sformatf("%0d compares made, not %0d", compares, EXPECTED_COMPARES));
    $display("scan_path_tb: summary compares %0d failures %0d", compares, failures);
    if (failures == 0) $display("SCAN_PATH PASS");
    else $display("SCAN_PATH FAIL");
    $finish(0);
  end

endmodule
