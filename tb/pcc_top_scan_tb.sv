// Citadel-PCC top scan path testbench
`timescale 1ns/1ps

module pcc_top_scan_tb;

  import pcc_top_tb_pkg::*;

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
  // partition's RTL ties scan_out low. These names exist only in the RTL, and
  // this bench is kept apart from the design's own so that no netlist run
  // meets them.
  logic [7:0][7:0] launched = '0;
  wire  [7:0][7:0] received;

  initial begin
    force dut.u_partition_0.scan_out = launched[0];
    force dut.u_partition_1.scan_out = launched[1];
    force dut.u_partition_2.scan_out = launched[2];
    force dut.u_partition_3.scan_out = launched[3];
    force dut.u_partition_4.scan_out = launched[4];
    force dut.u_partition_5.scan_out = launched[5];
    force dut.u_partition_6.scan_out = launched[6];
    force dut.u_partition_7.scan_out = launched[7];
  end

  assign received[0] = dut.u_partition_0.scan_in;
  assign received[1] = dut.u_partition_1.scan_in;
  assign received[2] = dut.u_partition_2.scan_in;
  assign received[3] = dut.u_partition_3.scan_in;
  assign received[4] = dut.u_partition_4.scan_in;
  assign received[5] = dut.u_partition_5.scan_in;
  assign received[6] = dut.u_partition_6.scan_in;
  assign received[7] = dut.u_partition_7.scan_in;

  string       test_name;
  int unsigned compares;
  int unsigned failures;

  task automatic fail(input string text);
    failures++;
    if (failures <= SCAN_REPORT_LIMIT) $display("FAIL %s", text);
  endtask

  // Read each latch where the next copy or scan_out sees it
  function automatic logic [7:0][7:0] latched();
    for (int partition = 0; partition < SCAN_PARTITIONS - 1; partition++)
      latched[partition] = received[partition + 1];
    latched[SCAN_PARTITIONS - 1] = scan_out;
  endfunction

  // Name the place where a latch is read
  function automatic string reader(input int partition);
    return (partition == SCAN_PARTITIONS - 1) ? "scan_out" : $sformatf("partition %0d scan_in", partition + 1);
  endfunction

  // Compare the masked chains of every latch
  task automatic expect_latches(input string step, input logic [7:0][7:0] expected, input logic [7:0] mask);
    logic [7:0][7:0] seen = latched();
    for (int partition = 0; partition < SCAN_PARTITIONS; partition++)
      for (int chain = 0; chain < SCAN_CHAINS; chain++)
        if (mask[chain]) begin
          compares++;
          if (seen[partition][chain] !== expected[partition][chain])
            fail($sformatf("%s: scan_lockup_%0d.u_chain_%0d gives %b at %s[%0d], expected %b",
                           step, partition, chain, seen[partition][chain], reader(partition), chain,
                           expected[partition][chain]));
        end
  endtask

  // Make 64 bits from a seed
  function automatic logic [7:0][7:0] pattern(input logic [31:0] seed);
    return {mix32(seed), mix32(seed ^ 32'h5A5A_5A5A)};
  endfunction

  // Check that scan_in reaches partition 0 bit for bit
  task automatic check_first_segment();
    $display("scan_path: scan_in to partition 0, walking one and walking zero");
    for (int step = 0; step < 2 * SCAN_CHAINS; step++) begin
      logic [7:0] value = 8'(1) << (step % SCAN_CHAINS);
      scan_in = (step < SCAN_CHAINS) ? value : ~value;
      #1;
      compares++;
      if (received[0] !== scan_in)
        fail($sformatf("scan_in %08b reaches partition 0 as %08b", scan_in, received[0]));
    end
    scan_in = '0;
  endtask

  // Open every latch with both clocks low
  task automatic check_transparent();
    logic [7:0][7:0] value;
    $display("scan_path: both clocks low, walking one and walking zero over the 64 latches");
    for (int bit_index = 0; bit_index < 2 * SCAN_CHAINS * SCAN_PARTITIONS; bit_index++) begin
      value = 64'(1) << (bit_index % (SCAN_CHAINS * SCAN_PARTITIONS));
      if (bit_index >= SCAN_CHAINS * SCAN_PARTITIONS) value = ~value;
      launched = value;
      #1;
      expect_latches($sformatf("open, bit %0d", bit_index), value, 8'hFF);
    end
  endtask

  // Raise one clock or both and change every input
  task automatic check_hold(input bit core_high, input bit ring_high, input logic [31:0] seed);
    logic [7:0][7:0] first = pattern(seed);
    logic [7:0]      closed = (core_high ? ~RING_CHAINS : 8'h00) | (ring_high ? RING_CHAINS : 8'h00);
    string           step = $sformatf("clk_core %0d clk_ring %0d", core_high, ring_high);
    $display("scan_path: %s, latches of chains %08b hold", step, closed);
    launched = first;
    #1;
    expect_latches({step, ", before"}, first, 8'hFF);
    clk_core = core_high;
    clk_ring = ring_high;
    #1;
    expect_latches({step, ", at the rising edge"}, first, 8'hFF);
    launched = ~first;
    #1;
    expect_latches({step, ", held"}, first, closed);
    expect_latches({step, ", open"}, ~first, ~closed);
    clk_core = 1'b0;
    clk_ring = 1'b0;
    #1;
    expect_latches({step, ", after the falling edge"}, ~first, 8'hFF);
  endtask

  // Shift the chains of one clock, with the bench as each copy's last flip-flop
  // A latch must hold the previous bit while its clock is high and show the
  // bit launched at the rising edge only once the clock is low.
  task automatic shift_chains(input bit ring, input logic [31:0] seed);
    logic [7:0]      mask = ring ? RING_CHAINS : ~RING_CHAINS;
    string           clock = ring ? "clk_ring" : "clk_core";
    logic [7:0][7:0] previous;
    logic [7:0][7:0] current = launched;
    logic [31:0]     state = seed;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      if (ring) @(posedge clk_ring);
      else @(posedge clk_core);
      #(SHIFT_LAUNCH_NS);
      previous = current;
      for (int partition = 0; partition < SCAN_PARTITIONS; partition++) begin
        state = mix32(state);
        for (int chain = 0; chain < SCAN_CHAINS; chain++)
          if (mask[chain]) begin
            current[partition][chain] = state[chain];
            launched[partition][chain] = state[chain];
          end
      end
      #(SHIFT_HALF_NS / 2 - SHIFT_LAUNCH_NS);
      expect_latches($sformatf("%s cycle %0d, clock high", clock, cycle), previous, mask);
      if (ring) @(negedge clk_ring);
      else @(negedge clk_core);
      #(SHIFT_HALF_NS / 2);
      expect_latches($sformatf("%s cycle %0d, clock low", clock, cycle), current, mask);
    end
  endtask

  // Drive both shift clocks at 100 MHz, clk_ring offset from clk_core
  bit shifting = 1'b0;
  int unsigned shifted = 0;

  initial begin
    wait (shifting);
    repeat (SHIFT_CYCLES + 1) begin
      clk_core = 1'b1;
      #(SHIFT_HALF_NS);
      clk_core = 1'b0;
      #(SHIFT_HALF_NS);
    end
  end

  initial begin
    wait (shifting);
    #(RING_SHIFT_OFFSET_NS);
    repeat (SHIFT_CYCLES + 1) begin
      clk_ring = 1'b1;
      #(SHIFT_HALF_NS);
      clk_ring = 1'b0;
      #(SHIFT_HALF_NS);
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
    #(SCAN_WATCHDOG_NS);
    $display("FAIL watchdog at %0t", $time);
    $display("BENCH FAIL");
    $finish(0);
  end

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "scan_path";
    if (test_name != "scan_path") begin
      $display("FAIL no test %s in this bench", test_name);
      $display("BENCH FAIL");
      $finish(0);
    end
    $display("run %s: chain k through partitions 0 to 7, a lockup latch after each copy", test_name);
    $display("scan_path: RTL only, the bench drives and reads the partition copies' scan ports by name");
    #1;
    check_first_segment();
    check_transparent();
    check_hold(1'b1, 1'b0, 32'h0000_0101);
    check_hold(1'b0, 1'b1, 32'h0000_0102);
    check_hold(1'b1, 1'b1, 32'h0000_0103);
    $display("scan_path: %0d shift cycles on each clock at 100 MHz", SHIFT_CYCLES);
    shifting = 1'b1;
    wait (shifted == 2);
    $display("run %s ends at %0d ns: %0d compares, %0d failures", test_name, $time, compares, failures);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish(0);
  end

endmodule
