// Citadel-PCC top testbench
`timescale 1ns/100fs

module pcc_top_tb;

  import pcc_top_tb_pkg::*;

  // Clocks
  real  core_period_ns;
  real  ring_offset_ns;
  int   core_per_ring;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  bit   core_clock_enable = 1'b1;
  bit   clocks_running = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.134;

    // Lock the core clock to a whole number of cycles in each ring cycle when a run asks for it
    if (!$value$plusargs("core_per_ring=%d", core_per_ring)) core_per_ring = 0;
    if (core_per_ring > 0) begin
      core_period_ns = RING_PERIOD_NS / core_per_ring;
      $display("clk_core at %0.4f ns, %0d cycles in each clk_ring cycle", core_period_ns, core_per_ring);
    end
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      if (core_clock_enable || clk_core) clk_core = ~clk_core;
    end
  end

  // Start the ring clock off the core grid so that no two edges ever meet. An offset that is not a whole
  // picosecond keeps every ring edge off the 1.134 ns and 1.25 ns grids for good.
  initial begin
    if (!$value$plusargs("ring_offset_ns=%f", ring_offset_ns)) ring_offset_ns = 0.3171;
    wait (clocks_running);
    #(ring_offset_ns);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  // Pins
  logic         rst_core_schedule_n = 1'b0;
  logic         rst_core_sweep_n = 1'b1;
  logic         rst_ring_schedule_n = 1'b0;
  logic         rst_ring_sweep_n = 1'b1;
  wire          rst_core_n = rst_core_schedule_n & rst_core_sweep_n;
  wire          rst_ring_n = rst_ring_schedule_n & rst_ring_sweep_n;
  logic [7:0]   hit_in_valid = '0;
  logic [511:0] hit_in_data = '0;
  logic         ttc_bc0 = 1'b0;
  logic         ttc_oc0 = 1'b0;
  logic [7:0]   hit_out_valid;
  logic [511:0] hit_out_data;
  logic [7:0]   hit_out_cluster_start;
  logic         lumi_valid;
  logic [11:0]  lumi_bx;
  logic [8:0]   lumi_clusters;
  logic         lumi_truncated;
  logic         ro_valid;
  logic         ro_sop;
  logic         ro_eop;
  logic [31:0]  ro_data;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [3:0]   ring_req_node = '0;
  logic [15:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0;
  logic         ring_rsp_valid;
  logic [1:0]   ring_rsp_status;
  logic [31:0]  ring_rsp_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  pcc_top dut (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (rst_core_n),
    .rst_ring_n            (rst_ring_n),
    .hit_in_valid          (hit_in_valid),
    .hit_in_data           (hit_in_data),
    .ttc_bc0               (ttc_bc0),
    .ttc_oc0               (ttc_oc0),
    .hit_out_valid         (hit_out_valid),
    .hit_out_data          (hit_out_data),
    .hit_out_cluster_start (hit_out_cluster_start),
    .lumi_valid            (lumi_valid),
    .lumi_bx               (lumi_bx),
    .lumi_clusters         (lumi_clusters),
    .lumi_truncated        (lumi_truncated),
    .ro_valid              (ro_valid),
    .ro_sop                (ro_sop),
    .ro_eop                (ro_eop),
    .ro_data               (ro_data),
    .ring_req_valid        (ring_req_valid),
    .ring_req_ready        (ring_req_ready),
    .ring_req_write        (ring_req_write),
    .ring_req_node         (ring_req_node),
    .ring_req_addr         (ring_req_addr),
    .ring_req_wdata        (ring_req_wdata),
    .ring_rsp_valid        (ring_rsp_valid),
    .ring_rsp_status       (ring_rsp_status),
    .ring_rsp_rdata        (ring_rsp_rdata),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // Scan shift
  // With +scan_shift the run first shifts every chain on both clocks at 100 MHz from time zero, both clocks
  // starting low so that every lockup latch is open before the first sample. In the RTL each chain ends in
  // the latch after partition 7, which passes that partition's constant 0, so scan_out must read 0 from
  // the first sample on. The latches after partitions 0 to 6 drive only the next partition's scan_in,
  // which the partition's RTL does not read, so no port shows them.
  // A stitched netlist ends each chain in the top's own flip-flops, whose contents keep scan_out changing
  // while they shift out. No RTL latch can change its output once it has been open, so a change after the
  // first cycles marks a stitched netlist, and only what a netlist can show is checked there.
  bit         scan_phase = 1'b0;
  logic [7:0] shift_in [SHIFT_CYCLES];
  logic [7:0] shift_high [SHIFT_CYCLES];
  logic [7:0] shift_low [SHIFT_CYCLES];
  logic [7:0] shift_start;

  initial begin
    if ($test$plusargs("scan_shift")) begin
      scan_phase = 1'b1;
      scan_mode = 1'b1;
      scan_en = 1'b1;
      scan_shift_test();
      scan_mode = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      #(SHIFT_PERIOD_NS / 4.0);
      scan_phase = 1'b0;
    end
    clocks_running = 1'b1;
  end

  task automatic scan_shift_test();
    logic [7:0] changed = '0;
    int unsigned samples = 0;
    int unsigned wrong = 0;

    // Shift a random pattern into every chain, sampling scan_out in the middle of each half period
    $display("scan shift: scan_mode = scan_en = 1, %0d cycles on both clocks at 100 MHz from time zero", SHIFT_CYCLES);
    shift_in[0] = 8'($urandom);
    scan_in = shift_in[0];
    #(SHIFT_PERIOD_NS / 4.0);
    shift_start = scan_out;
    for (int n = 0; n < SHIFT_CYCLES; n++) begin
      #(SHIFT_PERIOD_NS / 4.0);
      clk_core = 1'b1;
      clk_ring = 1'b1;
      #(SHIFT_PERIOD_NS / 4.0);
      shift_high[n] = scan_out;
      #(SHIFT_PERIOD_NS / 4.0);
      clk_core = 1'b0;
      clk_ring = 1'b0;
      #(SHIFT_PERIOD_NS / 10.0);
      if (n + 1 < SHIFT_CYCLES) begin
        shift_in[n + 1] = 8'($urandom);
        scan_in = shift_in[n + 1];
      end
      #(SHIFT_PERIOD_NS * 0.15);
      shift_low[n] = scan_out;
    end

    // Decide whether the chains are stitched
    for (int n = SHIFT_SETTLE_CYCLES; n < SHIFT_CYCLES; n++)
      changed |= (shift_high[n] ^ shift_low[n - 1]) | (shift_low[n] ^ shift_high[n]);

    // Compare the RTL's chains with 0 from time zero
    if (changed == 0) begin
      for (int n = -1; n < SHIFT_CYCLES; n++)
        for (int half = 0; half < 2; half++) begin
          logic [7:0] value;
          real        at;
          if (n < 0 && half == 1) continue;
          value = (n < 0) ? shift_start : (half == 0) ? shift_high[n] : shift_low[n];
          at = (n < 0) ? SHIFT_PERIOD_NS / 4.0 : SHIFT_PERIOD_NS * (n + 0.75 + 0.5 * half);
          samples++;
          for (int k = 0; k < 8; k++)
            if (value[k] !== RTL_SCAN_OUT[k]) begin
              wrong++;
              fail($sformatf("scan shift %0.1f ns: scan_out[%0d] = %b with its clock %0d, the RTL's chain ends in %b",
                             at, k, value[k], (n >= 0 && half == 0), RTL_SCAN_OUT[k]));
            end
        end
      $display("scan shift: scan_out never changed after cycle %0d, so the chains are the RTL's; %0d of %0d samples of 8 chains differ from it",
               SHIFT_SETTLE_CYCLES, wrong, samples);
      return;
    end

    // Check that each stitched chain shifts, then settles or carries scan_in
    $display("scan shift: scan_out changes after cycle %0d, so the chains are stitched", SHIFT_SETTLE_CYCLES);
    for (int k = 0; k < 8; k++) begin
      int last_change = 0;
      int delay = -1;
      bit inverted = 1'b0;
      if (!changed[k]) begin
        fail($sformatf("scan shift: chain %0d stays at %b while the other chains shift", k, shift_high[0][k]));
        continue;
      end
      for (int n = 1; n < SHIFT_CYCLES; n++)
        if (shift_high[n][k] != shift_high[n - 1][k]) last_change = n;
      if (SHIFT_CYCLES - last_change >= SHIFT_TAIL_CYCLES) begin
        $display("scan shift: chain %0d settles at %b after %0d cycles; scan_in does not reach scan_out, so its length and polarity are not checked",
                 k, shift_high[SHIFT_CYCLES - 1][k], last_change);
        continue;
      end

      // Look for scan_in at scan_out with one fixed delay and polarity
      for (int d = 0; d <= SHIFT_CYCLES - SHIFT_TAIL_CYCLES && delay < 0; d++) begin
        bit flip = shift_high[d][k] ^ shift_in[0][k];
        bit same = 1'b1;
        for (int n = d; n < SHIFT_CYCLES && same; n++)
          same = (shift_high[n][k] == (shift_in[n - d][k] ^ flip));
        if (same) begin
          delay = d;
          inverted = flip;
        end
      end
      if (delay < 0)
        fail($sformatf("scan shift: chain %0d still changes in cycle %0d of %0d and does not carry scan_in", k, last_change,
                       SHIFT_CYCLES));
      else
        $display("scan shift: chain %0d carries scan_in through %0d flip-flops, %s", k, delay + 1,
                 inverted ? "inverted" : "not inverted");
    end
  endtask

  // Run selection
  string test_name;
  logic [191:0] event_words [EVENT_SLOTS];
  int unsigned event_count;
  int unsigned event_index;
  int unsigned failures;

  task automatic fail(input string text);
    failures++;
    if (failures <= 40) $display("FAIL %s", text);
  endtask

  initial begin
    string path;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    path = {"tests/cases/top/", test_name, ".hex"};
    for (int i = 0; i < EVENT_SLOTS; i++) event_words[i] = '1;
    $readmemh(path, event_words);
    event_count = 0;
    while (event_count < EVENT_SLOTS && event_words[event_count] != '1) event_count++;
    if (event_count == 0) begin
      $display("FAIL no events read from %s", path);
      $display("BENCH FAIL");
      $finish(0);
    end
    $display("run %s: %0d events from %s", test_name, event_count, path);
  end

  // Watchdog
  initial begin
    #(WATCHDOG_NS * 1.0);
    $display("FAIL watchdog at %0t, event %0d of %0d", $time, event_index, event_count);
    $display("BENCH FAIL");
    $finish(0);
  end

  // Core state
  int unsigned cycle;
  int unsigned core_edges_in_reset;
  int unsigned epoch;
  bit          care;
  bit          epoch_pending;
  int unsigned epoch_hold;
  logic [31:0] hit_signature;
  logic [31:0] lumi_signature;
  logic [31:0] readout_signature;

  // Timebase as the bench expects it
  bit          timebase_running;
  int unsigned core_release_cycle;
  int unsigned phase;
  int unsigned crossing;
  int unsigned timebase_generation;
  int unsigned phase0_cycle [3564];
  int unsigned phase0_generation [3564];

  // Traffic per partition
  traffic_t    traffic [8];
  int unsigned word_count [8];
  bit          burst_active [8];
  int unsigned burst_crossing [8];
  int unsigned burst_extra [8];
  int unsigned drop_crossing [8];
  int unsigned drop_words [8];

  // Hits of LIMIT_MODULE at the pins, with the cycle and the cluster count of each
  int unsigned module_hits [8];
  int unsigned module_clusters [8];
  int unsigned hit_cycle [8][HIT_HISTORY];
  int unsigned hit_clusters [8][HIT_HISTORY];

  // Figures
  int unsigned last_hit_crossing [8];
  bit          last_hit_known [8];
  int unsigned first_hit_cycle [8];
  bit          first_hit_seen [8];
  int          latency_max;
  int unsigned latency_count;
  bit          window_open;
  int unsigned window_start;
  int unsigned window_hits [8];

  // Readout packet
  bit          packet_open;
  int unsigned packet_words;
  logic [31:0] packet_crc;
  logic [31:0] packet_header;
  int unsigned packet_count;
  logic [31:0] expected_crc;
  bit          expected_crc_known;

  // Ring requests from the schedule
  ring_request_t ring_queue [$];
  bit            ring_busy;

  function automatic event_t event_at(input int unsigned index);
    return event_t'(event_words[index]);
  endfunction

  function automatic int unsigned crossing_back(input int unsigned c, input int unsigned back);
    return (c >= back) ? c - back : c + 3564 - back;
  endfunction

  // Advance the bench timebase by one cycle
  task automatic advance_timebase();
    if (!timebase_running) return;
    phase++;
    if (phase == 22) begin
      phase = 0;
      crossing = (crossing == 3563) ? 0 : crossing + 1;
    end
    if (phase == 0) begin
      phase0_cycle[crossing] = cycle;
      phase0_generation[crossing] = timebase_generation;
    end
  endtask

  // Build one partition's word for this cycle
  task automatic drive_traffic(input int p, output logic valid, output logic [63:0] word);
    traffic_t    t = traffic[p];
    int unsigned c = timebase_running ? crossing : 0;
    int unsigned x;
    int unsigned position;
    logic [31:0] h;
    logic [31:0] h2;
    valid = 1'b0;
    word = '0;
    case (t.mode)
      MODE_STREAM: begin
        x = crossing_back(c, t.lag);
        if (burst_active[p] && timebase_running && c == (burst_crossing[p] + t.lag - 1) % 3564
            && phase >= 22 - burst_extra[p])
          x = burst_crossing[p];
        h = mix32(t.seed ^ (32'(p) << 28) ^ word_count[p]);
        word = hit_word(x, h, t, p, word_count[p]);
        valid = 1'b1;
        if (drop_words[p] != 0 && timebase_running && x == drop_crossing[p] && phase >= 22 - drop_words[p])
          valid = 1'b0;
        word_count[p]++;
      end
      MODE_RANDOM: begin
        h = mix32(t.seed ^ (32'(p) << 28) ^ word_count[p]);
        h2 = mix32(h);
        if (h[27:24] == 4'h0) x = 3564 + h2[31:24];
        else x = crossing_back(c, h[23:20] & t.lag[3:0]);
        word = hit_word(x, h2, t, p, word_count[p]);
        valid = (h[31:28] < t.valid_level);
        word_count[p]++;
      end
      MODE_PAIRS: if (timebase_running) begin
        // Fill each even crossing, then give the odd one after it the other 12 words
        position = (c % 2) * 22 + phase;
        x = crossing_back(c - c % 2, (position < SLOT_HITS) ? t.lag : t.lag - 1);
        h = mix32(t.seed ^ (32'(p) << 28) ^ word_count[p]);
        word = hit_word(x, h, t, p, word_count[p]);
        valid = 1'b1;
        word_count[p]++;
      end
      default: ;
    endcase
  endtask

  // Fold the outputs of this cycle into the signatures
  task automatic fold_outputs();
    hit_signature = fold32(hit_signature, {16'h0, hit_out_valid, hit_out_cluster_start & hit_out_valid});
    for (int p = 0; p < 8; p++)
      if (hit_out_valid[p]) begin
        hit_signature = fold32(hit_signature, hit_out_data[64*p+32 +: 32]);
        hit_signature = fold32(hit_signature, hit_out_data[64*p +: 32]);
      end
    lumi_signature = fold32(lumi_signature,
                            lumi_valid ? {9'h1, lumi_truncated, lumi_clusters, lumi_bx} : 32'h0);
    readout_signature = fold32(readout_signature, ro_valid ? {29'h1, ro_sop, ro_eop} : 32'h0);
    if (ro_valid) readout_signature = fold32(readout_signature, ro_data);
  endtask

  // Check the first hit of every crossing against its deadline
  task automatic watch_hits();
    for (int p = 0; p < 8; p++) begin
      int unsigned x;
      int unsigned deadline;
      int          latency;
      if (!hit_out_valid[p]) continue;
      x = 32'(hit_out_data[64*p+52 +: 12]);
      if (window_open) window_hits[p]++;
      if (!first_hit_seen[p] && care) begin
        first_hit_seen[p] = 1'b1;
        first_hit_cycle[p] = cycle;
      end
      if (last_hit_known[p] && last_hit_crossing[p] == x) continue;
      last_hit_known[p] = 1'b1;
      last_hit_crossing[p] = x;
      if (x >= 3564) begin
        fail($sformatf("cycle %0d: partition %0d sends a hit of crossing %0d", cycle, p, x));
        continue;
      end
      deadline = (x + 15) % 3564;
      if (phase0_generation[deadline] != timebase_generation || !care) continue;
      latency = int'(cycle) - int'(phase0_cycle[deadline]);
      latency_count++;
      if (latency > latency_max) latency_max = latency;
      if (latency < 4 || latency > 7)
        fail($sformatf("cycle %0d: partition %0d crossing %0d first hit %0d cycles after its deadline",
                       cycle, p, x, latency));
    end
  endtask

  // Note each hit of LIMIT_MODULE
  task automatic watch_module();
    for (int p = 0; p < 8; p++)
      if (hit_out_valid[p] && hit_out_data[64*p+46 +: 6] == LIMIT_MODULE) begin
        module_hits[p]++;
        if (hit_out_cluster_start[p]) module_clusters[p]++;
        hit_cycle[p][module_hits[p] % HIT_HISTORY] = cycle;
        hit_clusters[p][module_hits[p] % HIT_HISTORY] = module_clusters[p];
      end
  endtask

  // Follow the readout packets
  task automatic watch_readout();
    if (!ro_valid) return;
    if (ro_sop) begin
      if (packet_open) fail($sformatf("cycle %0d: new packet after %0d words of the last", cycle, packet_words));
      if (ro_eop) fail($sformatf("cycle %0d: ro_sop and ro_eop together", cycle));
      packet_open = 1'b1;
      packet_words = 1;
      packet_header = ro_data;
      packet_crc = crc32_word(32'hFFFFFFFF, ro_data);
      $display("cycle %0d: packet header %08h (chip %02h, flags %02h, nibble %0d)",
               cycle, ro_data, ro_data[31:24], ro_data[23:16], ro_data[15:0]);
      return;
    end
    if (!packet_open) begin
      fail($sformatf("cycle %0d: ro_valid outside a packet", cycle));
      return;
    end
    if (ro_eop) begin
      packet_open = 1'b0;
      packet_count++;
      if (packet_words != PACKET_WORDS - 1)
        fail($sformatf("cycle %0d: packet %08h has %0d bins, not %0d",
                       cycle, packet_header, packet_words - 1, PACKET_WORDS - 2));
      if (ro_data != ~packet_crc)
        fail($sformatf("cycle %0d: packet %08h carries CRC %08h, its words give %08h",
                       cycle, packet_header, ro_data, ~packet_crc));
      if (expected_crc_known && ro_data != expected_crc)
        fail($sformatf("cycle %0d: packet %08h CRC %08h, model %08h", cycle, packet_header, ro_data, expected_crc));
      expected_crc_known = 1'b0;
      $display("cycle %0d: packet %08h ends, %0d bins, CRC %08h", cycle, packet_header, packet_words - 1, ro_data);
      return;
    end
    packet_words++;
    packet_crc = crc32_word(packet_crc, ro_data);
  endtask

  // Start a new epoch after both resets
  task automatic begin_epoch();
    epoch++;
    cycle = 0;
    care = 1'b1;
    hit_signature = SIGNATURE_BASIS;
    lumi_signature = SIGNATURE_BASIS;
    readout_signature = SIGNATURE_BASIS;
    core_release_cycle = 0;
    timebase_running = 1'b0;
    timebase_generation++;
    packet_open = 1'b0;
    for (int p = 0; p < 8; p++) begin
      traffic[p] = '0;
      word_count[p] = 0;
      burst_active[p] = 1'b0;
      drop_words[p] = 0;
      module_hits[p] = 0;
      module_clusters[p] = 0;
      last_hit_known[p] = 1'b0;
      first_hit_seen[p] = 1'b0;
    end
    $display("epoch %0d begins at %0t", epoch, $time);
  endtask

  // Apply one scheduled event
  task automatic apply_event(input event_t e, inout logic [7:0] valid_override, inout logic [511:0] data_override);
    case (e.op)
      OP_TRAFFIC: begin
        for (int p = 0; p < 8; p++)
          if (e.unit == 8'hFF || e.unit == 8'(p)) begin
            traffic[p].mode = e.a[7:0];
            traffic[p].seed = e.b;
            traffic[p].module_base = e.c[31:24];
            traffic[p].module_mask = e.c[23:16];
            traffic[p].rowcol_mask = e.c[9:0];
            traffic[p].lag = e.d[7:0];
            traffic[p].valid_level = e.d[12:8];
            word_count[p] = 0;
          end
      end
      OP_BURST: begin
        burst_active[e.unit] = 1'b1;
        burst_crossing[e.unit] = e.b;
        burst_extra[e.unit] = 32'(e.a);
      end
      OP_BC0: begin
        ttc_bc0 <= 1'b1;
        if (!timebase_running && rst_core_n && cycle >= core_release_cycle + 4) begin
          timebase_running = 1'b1;
          phase = 0;
          crossing = 0;
          phase0_cycle[0] = cycle;
          phase0_generation[0] = timebase_generation;
          $display("cycle %0d: timebase starts", cycle);
        end
      end
      OP_OC0: ttc_oc0 <= 1'b1;
      OP_HIT: begin
        valid_override[e.unit] = 1'b1;
        data_override[64*e.unit +: 64] = e.d;
      end
      OP_CORE_RESET: begin
        rst_core_schedule_n <= e.a[0];
        if (e.a[0]) begin
          core_release_cycle = cycle;
          $display("cycle %0d: core reset released", cycle);
        end else begin
          timebase_running = 1'b0;
          timebase_generation++;
          for (int p = 0; p < 8; p++) last_hit_known[p] = 1'b0;
          $display("cycle %0d: core reset asserted", cycle);
        end
      end
      OP_RING_RESET: begin
        rst_ring_schedule_n <= e.a[0];
        $display("cycle %0d: ring reset %s", cycle, e.a[0] ? "released" : "asserted");
      end
      OP_RING, OP_TIMEOUT, OP_SWEEP, OP_HELD, OP_LIMIT: begin
        ring_request_t r;
        r.kind = e.op;
        r.write = e.c[8];
        r.node = e.unit[3:0];
        r.addr = e.a;
        r.wdata = e.b;
        r.expect_status = e.c[3:0];
        r.expect_data = e.d[31:0];
        r.mask = e.d[63:32];
        r.request_cycle = cycle;
        r.epoch = epoch;
        ring_queue.push_back(r);
      end
      OP_CHECK: begin
        if (hit_signature != e.b)
          fail($sformatf("cycle %0d: hit_out signature %08h, model %08h (cycles %0d to %0d)",
                         cycle, hit_signature, e.b, e.d[31:0], cycle));
        if (lumi_signature != e.c)
          fail($sformatf("cycle %0d: lumi signature %08h, model %08h (cycles %0d to %0d)",
                         cycle, lumi_signature, e.c, e.d[31:0], cycle));
        if (readout_signature != e.d[63:32])
          fail($sformatf("cycle %0d: readout signature %08h, model %08h (cycles %0d to %0d)",
                         cycle, readout_signature, e.d[63:32], e.d[31:0], cycle));
        hit_signature = SIGNATURE_BASIS;
        lumi_signature = SIGNATURE_BASIS;
        readout_signature = SIGNATURE_BASIS;
        if (cycle % 20000 < 256)
          $display("cycle %0d: outputs compared with the model, %0d failures so far", cycle, failures);
      end
      OP_PACKET: begin
        if (!(ro_valid && ro_sop && ro_data == e.b))
          fail($sformatf("cycle %0d: packet header %08h expected, ro_valid %0d ro_sop %0d ro_data %08h",
                         cycle, e.b, ro_valid, ro_sop, ro_data));
        expected_crc = e.c;
        expected_crc_known = 1'b1;
      end
      OP_BIN: begin
        if (!(ro_valid && !ro_sop && !ro_eop && ro_data == e.b))
          fail($sformatf("cycle %0d: bin %08h expected, ro_valid %0d ro_data %08h", cycle, e.b, ro_valid, ro_data));
      end
      OP_LUMI: begin
        if (!(lumi_valid && {lumi_truncated, lumi_clusters, lumi_bx} == e.b[21:0]))
          fail($sformatf("cycle %0d: lumi bx %0d clusters %0d truncated %0d expected, valid %0d bx %0d clusters %0d truncated %0d",
                         cycle, e.b[11:0], e.b[20:12], e.b[21], lumi_valid, lumi_bx, lumi_clusters, lumi_truncated));
      end
      OP_WINDOW: begin
        if (e.a == 1) begin
          window_open = 1'b1;
          window_start = cycle;
          for (int p = 0; p < 8; p++) window_hits[p] = 0;
        end else begin
          int unsigned lowest = 32'hFFFFFFFF;
          int unsigned span = cycle - window_start;
          window_open = 1'b0;
          for (int p = 0; p < 8; p++) begin
            int unsigned permille = window_hits[p] * 1000 / span;
            $display("partition %0d: %0d hits in %0d cycles", p, window_hits[p], span);
            if (permille < lowest) lowest = permille;
          end
          $display("FIGURE hit_throughput_permille %0d", lowest);
          $display("FIGURE window_latency_cycles %0d", latency_max);
          $display("%0d crossings timed, the latest first hit came %0d cycles after its deadline",
                   latency_count, latency_max);
        end
      end
      OP_SAME_START: begin
        for (int p = 1; p < 8; p++)
          if (!first_hit_seen[p] || !first_hit_seen[0] || first_hit_cycle[p] != first_hit_cycle[0])
            fail($sformatf("cycle %0d: partition %0d first hit in cycle %0d, partition 0 in cycle %0d",
                           cycle, p, first_hit_cycle[p], first_hit_cycle[0]));
        $display("cycle %0d: every partition sent its first hit in cycle %0d", cycle, first_hit_cycle[0]);
      end
      OP_EPOCH: begin
        epoch_pending = 1'b1;
        care = 1'b0;
      end
      OP_END: begin
        if (ring_busy || ring_queue.size() != 0) fail($sformatf("cycle %0d: ring requests still open at the end", cycle));
        if (packet_open) fail($sformatf("cycle %0d: packet still open at the end", cycle));
        $display("run %s ends at cycle %0d of epoch %0d, %0d packets, %0d failures",
                 test_name, cycle, epoch, packet_count, failures);
        if (failures == 0) $display("BENCH PASS");
        else $display("BENCH FAIL");
        $finish(0);
      end
      default: fail($sformatf("cycle %0d: unknown event %02h", cycle, e.op));
    endcase
  endtask

  // Outputs marked valid only must be 0 without their valid
  task automatic check_valid_only();
    if (!lumi_valid && (lumi_bx != 0 || lumi_clusters != 0 || lumi_truncated))
      fail($sformatf("cycle %0d: lumi_bx %0d lumi_clusters %0d lumi_truncated %0d without lumi_valid",
                     cycle, lumi_bx, lumi_clusters, lumi_truncated));
    if (!ro_valid && (ro_sop || ro_eop || ro_data != 0))
      fail($sformatf("cycle %0d: ro_sop %0d ro_eop %0d ro_data %08h without ro_valid", cycle, ro_sop, ro_eop, ro_data));
    for (int p = 0; p < 8; p++)
      if (!hit_out_valid[p] && (hit_out_data[64*p +: 64] != 0 || hit_out_cluster_start[p]))
        fail($sformatf("cycle %0d: partition %0d hit_out_data %016h cluster_start %0d without hit_out_valid",
                       cycle, p, hit_out_data[64*p +: 64], hit_out_cluster_start[p]));
  endtask

  // Core cycle
  always @(negedge clk_core) begin
    logic [7:0]   valid_override;
    logic [511:0] data_override;
    int unsigned  last;

    core_fall_units = now_units();
    if (event_count != 0 && !scan_phase) begin
      // Hold both resets once the ring is idle, then start the next epoch
      if (epoch_pending) begin
        ttc_bc0 <= 1'b0;
        ttc_oc0 <= 1'b0;
        hit_in_valid <= '0;
        if (epoch_hold == 0 && !ring_busy && ring_queue.size() == 0) begin
          rst_core_schedule_n <= 1'b0;
          rst_ring_schedule_n <= 1'b0;
          epoch_hold = 1;
        end else if (epoch_hold != 0 && epoch_hold < RESET_CYCLES) begin
          epoch_hold++;
        end else if (epoch_hold == RESET_CYCLES) begin
          rst_core_schedule_n <= 1'b1;
          rst_ring_schedule_n <= 1'b1;
          epoch_hold = 0;
          epoch_pending = 1'b0;
          begin_epoch();
        end
      end else begin
        cycle++;
        advance_timebase();

        // Find this cycle's events
        last = event_index;
        while (last < event_count && event_at(last).cycle == cycle) last++;
        for (int i = event_index; i < last; i++)
          if (event_at(i).op == OP_CARE) care = event_at(i).a[0];

        // Compare the outputs. Until the third edge after rst_core_n falls the pipelines run on, and the
        // signatures hold those cycles too.
        if (rst_core_n) core_edges_in_reset = 0;
        else core_edges_in_reset++;
        if (core_edges_in_reset >= RESET_GRACE_EDGES
            && (hit_out_valid != 0 || hit_out_data != 0 || hit_out_cluster_start != 0 || lumi_valid || lumi_bx != 0
                || lumi_clusters != 0 || lumi_truncated || ro_valid || ro_sop || ro_eop || ro_data != 0))
          fail($sformatf("cycle %0d: a core output is not 0 in a core reset", cycle));
        if (core_edges_in_reset == RESET_GRACE_EDGES) begin
          if (packet_open)
            $display("cycle %0d: packet %08h cut by the core reset after %0d words", cycle, packet_header, packet_words);
          packet_open = 1'b0;
          for (int p = 0; p < 8; p++) begin
            last_hit_known[p] = 1'b0;
            first_hit_seen[p] = 1'b0;
          end
        end
        check_valid_only();
        if (care) fold_outputs();
        watch_hits();
        watch_module();
        watch_readout();

        // Drive the inputs
        ttc_bc0 <= 1'b0;
        ttc_oc0 <= 1'b0;
        valid_override = '0;
        data_override = '0;
        for (int i = event_index; i < last; i++) begin
          if (event_at(i).op == OP_CARE) continue;
          apply_event(event_at(i), valid_override, data_override);
          if (event_at(i).op == OP_EPOCH) begin
            last = i + 1;
            break;
          end
        end
        event_index = last;
        begin
          logic [7:0]   valid;
          logic [511:0] data;
          for (int p = 0; p < 8; p++) begin
            logic        v;
            logic [63:0] w;
            drive_traffic(p, v, w);
            valid[p] = valid_override[p] | v;
            data[64*p +: 64] = valid_override[p] ? data_override[64*p +: 64] : w;
          end
          hit_in_valid <= valid;
          hit_in_data <= data;
        end
        if (!epoch_pending && event_index < event_count && event_at(event_index).cycle < cycle)
          fail($sformatf("cycle %0d: event %0d for cycle %0d was missed", cycle, event_index, event_at(event_index).cycle));
      end
    end
  end

  // First epoch
  initial begin
    epoch = 0;
    epoch_pending = 1'b1;
    epoch_hold = 1;
    care = 1'b0;
  end

  // Ring monitor
  int unsigned ring_cycle;
  int unsigned ring_edges_since_release;
  int unsigned ring_edges_in_reset;
  int unsigned ring_late_answers;
  bit          ring_outstanding;
  bit          ring_answered;
  logic [1:0]  ring_answer_status;
  logic [31:0] ring_answer_data;
  int unsigned ring_answer_cycle;
  int unsigned ring_answer_core_cycle;

  always @(posedge clk_ring) begin
    ring_cycle <= ring_cycle + 1;
    if (!rst_ring_n) ring_edges_since_release <= 0;
    else if (ring_edges_since_release < 1000) ring_edges_since_release <= ring_edges_since_release + 1;
    if (rst_ring_n || scan_phase) ring_edges_in_reset <= 0;
    else if (ring_edges_in_reset < 1000) ring_edges_in_reset <= ring_edges_in_reset + 1;
  end

  // Core cycle and time at each ring edge, and the core cycle of each take
  int unsigned ring_edge_cycle;
  int unsigned ring_edge_count;
  int unsigned ring_take_cycle;
  int unsigned ring_take_edge;
  real         ring_take_phase;
  bit          ring_take_seen;
  longint      core_fall_units;
  longint      ring_edge_units;
  longint      ring_edge_fall_units;

  // Take $realtime into a real first. Scaled in one expression, Verilator 5.046 gave it in whole nanoseconds.
  function automatic longint now_units();
    real now = $realtime;
    return longint'(now * UNITS_PER_NS);
  endfunction

  always @(posedge clk_ring) begin
    ring_edge_cycle = cycle;
    ring_edge_count++;
    ring_edge_units = now_units();
    ring_edge_fall_units = core_fall_units;
    ring_take_seen = ring_req_valid && ring_req_ready;
    if (ring_take_seen) begin
      ring_take_cycle = cycle;
      ring_take_edge = ring_edge_count;
      ring_take_phase = real'(ring_edge_units - ring_edge_fall_units) / real'(core_period_units());
    end
  end

  // Master handshake
  // ring_req_ready falls at the take of a request that sends a frame and rises at the edge that launches
  // its answer. A request taken while a late frame is out is answered at the next edge with status 1 and
  // leaves ready at 1. A core reset changes none of this, so it is checked in every ring cycle outside a
  // ring reset, from the cycle before the fifth edge after its release.
  bit ring_frame_out;
  bit ring_judged = 1'b0;

  always @(negedge clk_ring) begin
    if (!ring_judged || !rst_ring_n || ring_edges_since_release < 4) begin
      ring_frame_out = 1'b0;
    end else begin
      if (!ring_rsp_valid && (ring_rsp_status != 0 || ring_rsp_rdata != 0))
        fail($sformatf("ring cycle %0d: ring_rsp_status %0d ring_rsp_rdata %08h without ring_rsp_valid",
                       ring_cycle, ring_rsp_status, ring_rsp_rdata));
      if (ring_take_seen) begin
        if (ring_req_ready && !(ring_rsp_valid && ring_rsp_status == 2'd1))
          fail($sformatf("ring cycle %0d: ring_req_ready still 1 after a take with no answer", ring_cycle));
        ring_frame_out = !ring_req_ready;
      end else if (ring_frame_out) begin
        if (ring_rsp_valid) begin
          ring_frame_out = 1'b0;
          if (!ring_req_ready) fail($sformatf("ring cycle %0d: ring_req_ready still 0 with the answer", ring_cycle));
        end else if (ring_req_ready) begin
          fail($sformatf("ring cycle %0d: ring_req_ready rose before the answer", ring_cycle));
        end
      end else if (!ring_req_ready) begin
        fail($sformatf("ring cycle %0d: ring_req_ready is 0 with no request out%s", ring_cycle,
                       rst_core_n ? "" : " in a core reset"));
      end
    end
  end

  // Ring answers
  // Judge them only once a ring reset has acted, because a netlist leaves the shift's data in the
  // master's registers, as a random start does, until the third edge of the reset.
  always @(negedge clk_ring) begin
    if (scan_phase) ring_judged = 1'b0;
    else if (!rst_ring_n && ring_edges_in_reset >= RESET_GRACE_EDGES) ring_judged = 1'b1;
    if (ring_judged) begin
      if (ring_req_ready && !rst_ring_n)
        fail($sformatf("ring cycle %0d: ring_req_ready during a ring reset", ring_cycle));
      if (ring_req_ready && rst_ring_n && ring_edges_since_release < 4)
        fail($sformatf("ring cycle %0d: ring_req_ready before the fifth edge after the ring reset", ring_cycle));
      if (ring_rsp_valid) begin
        if (!ring_outstanding) begin
          fail($sformatf("ring cycle %0d: answer with status %0d data %08h to no request",
                         ring_cycle, ring_rsp_status, ring_rsp_rdata));
        end else begin
          ring_outstanding = 1'b0;
          ring_answered = 1'b1;
          ring_answer_status = ring_rsp_status;
          ring_answer_data = ring_rsp_rdata;
          ring_answer_cycle = ring_cycle;
          ring_answer_core_cycle = cycle;
          if (!rst_ring_n) begin
            ring_late_answers++;
            $display("ring cycle %0d: answer %0d edges after the ring reset pin fell", ring_cycle, ring_edges_in_reset);
          end
        end
      end

      if (!rst_ring_n && ring_edges_in_reset >= RESET_GRACE_EDGES
          && (ring_rsp_valid || ring_rsp_status != 0 || ring_rsp_rdata != 0))
        fail($sformatf("ring cycle %0d: a ring output is not 0 in a ring reset", ring_cycle));

      // Take no answer from the third edge of a ring reset on
      if (!rst_ring_n && ring_edges_in_reset >= RESET_GRACE_EDGES) ring_outstanding = 1'b0;
    end
  end

  // Send one request and wait for its answer, pulsing a reset some cycles after the take
  task automatic ring_transfer(input bit write, input logic [3:0] node, input logic [15:0] addr,
                               input logic [31:0] wdata, input int unsigned reset_after, input bit reset_core,
                               output bit answered, output logic [1:0] status, output logic [31:0] rdata,
                               output int unsigned answer_delay);
    int unsigned waited = 0;
    int unsigned take_cycle;
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_node = node;
    ring_req_addr = addr;
    ring_req_wdata = wdata;
    while (!ring_req_ready) begin
      @(negedge clk_ring);
      waited++;
      if (waited > RING_WAIT) begin
        fail($sformatf("ring cycle %0d: ring_req_ready stays 0", ring_cycle));
        break;
      end
    end
    take_cycle = ring_cycle + 1;
    if (ring_edges_since_release < 20)
      $display("ring cycle %0d: request taken at edge %0d after the ring reset", ring_cycle, ring_edges_since_release + 1);
    ring_answered = 1'b0;
    @(negedge clk_ring);
    ring_req_valid = 1'b0;
    ring_req_write = 1'b0;
    ring_req_wdata = '0;
    ring_outstanding = 1'b1;

    // Hold the reset for four ring cycles, then wait out the answer
    waited = 0;
    while (waited < RING_WAIT) begin
      // Restart a stopped core clock with a ring reset, which needs both clocks
      if (reset_after != NO_RESET && waited == reset_after) begin
        if (reset_core) rst_core_sweep_n = 1'b0;
        else rst_ring_sweep_n = 1'b0;
        core_clock_enable = 1'b1;
      end
      if (reset_after != NO_RESET && waited == reset_after + 4) begin
        rst_core_sweep_n = 1'b1;
        rst_ring_sweep_n = 1'b1;
        if (!reset_core) break;
      end
      if (ring_answered && (reset_after == NO_RESET || waited > reset_after + 4)) break;
      @(negedge clk_ring);
      waited++;
    end
    answered = ring_answered;
    status = ring_answer_status;
    rdata = ring_answer_data;
    answer_delay = ring_answer_cycle - take_cycle;
    ring_outstanding = 1'b0;
  endtask

  function automatic bit status_ok(input logic [3:0] expect_status, input logic [1:0] status);
    case (expect_status)
      STATUS_DONE_OR_ERROR: return status == 2'd0 || status == 2'd1;
      STATUS_DONE_OR_BUSY:  return status == 2'd0 || status == 2'd2;
      STATUS_ANY:           return 1'b1;
      default:              return status == expect_status[1:0];
    endcase
  endfunction

  // Check one scheduled request
  task automatic ring_scheduled(input ring_request_t r);
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;
    ring_transfer(r.write, r.node, r.addr, r.wdata, NO_RESET, 1'b0, answered, status, rdata, delay);
    if (!answered) begin
      fail($sformatf("ring cycle %0d: no answer to %s of node %0d address %04h",
                     ring_cycle, r.write ? "write" : "read", r.node, r.addr));
      return;
    end
    if (!status_ok(r.expect_status, status))
      fail($sformatf("ring cycle %0d: %s node %0d address %04h status %0d, model %0d",
                     ring_cycle, r.write ? "write" : "read", r.node, r.addr, status, r.expect_status));
    if ((status != 0 || r.write) && rdata != 0)
      fail($sformatf("ring cycle %0d: answer with status %0d carries data %08h", ring_cycle, status, rdata));
    if (status == 0 && !r.write && ((rdata ^ r.expect_data) & r.mask) != 0)
      fail($sformatf("ring cycle %0d: read node %0d address %04h gives %08h, model %08h under mask %08h",
                     ring_cycle, r.node, r.addr, rdata, r.expect_data, r.mask));
    if (epoch == r.epoch && ring_answer_core_cycle > r.request_cycle + RING_BOUND)
      fail($sformatf("cycle %0d: answer to the request of cycle %0d came after the %0d cycles the model allows",
                     ring_answer_core_cycle, r.request_cycle, RING_BOUND));
    if (r.expect_status != STATUS_ANY || status != 0)
      $display("ring cycle %0d: %s node %0d address %04h: status %0d data %08h after %0d cycles",
               ring_cycle, r.write ? "write" : "read", r.node, r.addr, status, rdata, delay);
  endtask

  // Time-out and late frame
  task automatic ring_timeout_test();
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;
    int unsigned errors = 0;
    bit recovered = 1'b0;

    // Stop the core clock and read partition 3
    core_clock_enable = 1'b0;
    repeat (4) @(negedge clk_ring);
    $display("ring cycle %0d: clk_core stopped, reading partition 3", ring_cycle);
    ring_transfer(1'b0, 4'd4, 16'h0001, TIMEOUT_READ_DATA, NO_RESET, 1'b0, answered, status, rdata, delay);
    if (!answered || status != 2'd3 || delay < 1024 || delay > 1024 + TIMEOUT_SLACK)
      fail($sformatf("ring cycle %0d: time-out read of partition 3 answered %0d status %0d after %0d cycles",
                     ring_cycle, answered, status, delay));
    else $display("ring cycle %0d: time-out after %0d cycles", ring_cycle, delay);

    // Requests while the late frame is held
    for (int i = 0; i < 3; i++) begin
      logic [3:0] node;
      node = (i == 0) ? 4'd6 : (i == 1) ? 4'd0 : 4'd2;
      repeat (2) @(negedge clk_ring);
      ring_transfer(i == 2, node, 16'h0001, 32'h0BAD0000, NO_RESET, 1'b0, answered, status, rdata, delay);
      if (!answered || status != 2'd1 || delay > 4 || rdata != 0)
        fail($sformatf("ring cycle %0d: request to node %0d after the time-out answered %0d status %0d after %0d cycles",
                       ring_cycle, node, answered, status, delay));
    end

    // Restart the core clock and poll partition 5 until the late frame is gone
    core_clock_enable = 1'b1;
    $display("ring cycle %0d: clk_core restarted", ring_cycle);
    for (int i = 0; i < TIMEOUT_POLLS; i++) begin
      logic [3:0]  node;
      logic [31:0] value;
      node = (i % 3 == 2) ? 4'd0 : 4'd6;
      value = (node == 4'd0) ? TOP_SCRATCH : PARTITION5_SCRATCH;
      repeat (2) @(negedge clk_ring);
      ring_transfer(1'b0, node, 16'h0001, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
      if (!answered) begin
        fail($sformatf("ring cycle %0d: no answer after the time-out", ring_cycle));
        break;
      end
      if (rdata == PARTITION3_SCRATCH)
        fail($sformatf("ring cycle %0d: the late frame of partition 3 was taken as the answer", ring_cycle));
      if (!recovered && status == 2'd1) begin
        errors++;
        if (delay > 4) fail($sformatf("ring cycle %0d: error answer after %0d cycles, not within 4", ring_cycle, delay));
        if (rdata != 0) fail($sformatf("ring cycle %0d: error answer carries %08h", ring_cycle, rdata));
        continue;
      end
      if (status != 2'd0 || rdata != value)
        fail($sformatf("ring cycle %0d: read of node %0d gives status %0d data %08h, expected 0 and %08h",
                       ring_cycle, node, status, rdata, value));
      if (!recovered) $display("ring cycle %0d: ring answers again after %0d error answers", ring_cycle, errors);
      recovered = 1'b1;
    end
    if (!recovered) fail($sformatf("ring cycle %0d: still errors %0d polls after the core clock restarted", ring_cycle, TIMEOUT_POLLS));

    // Partition 3 has its value
    ring_transfer(1'b0, 4'd4, 16'h0001, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
    if (!answered || status != 0 || rdata != PARTITION3_SCRATCH)
      fail($sformatf("ring cycle %0d: partition 3 SCRATCH reads status %0d data %08h", ring_cycle, status, rdata));
  endtask

  // Ring reset while partition 0 holds a frame for its stopped core
  task automatic ring_held_reset();
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;

    // Stop the core clock and read partition 0
    core_clock_enable = 1'b0;
    repeat (4) @(negedge clk_ring);
    $display("ring cycle %0d: clk_core stopped, reading partition 0 and resetting the ring", ring_cycle);
    ring_transfer(1'b0, 4'd1, 16'h0001, 32'h0, HELD_CYCLES, 1'b0, answered, status, rdata, delay);
    if (answered)
      fail($sformatf("ring cycle %0d: read held across a ring reset answered status %0d data %08h after %0d cycles",
                     ring_cycle, status, rdata, delay));

    // Nothing of the held frame may come back
    for (int i = 0; i < HELD_POLLS; i++) begin
      logic [3:0]  node;
      logic [31:0] value;
      node = (i % 2 == 0) ? 4'd0 : 4'd2;
      value = (node == 4'd0) ? 32'h50434300 : 32'h50434301;
      ring_transfer(1'b0, node, 16'h0000, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
      if (!answered || status != 0 || rdata != value)
        fail($sformatf("ring cycle %0d: ID of node %0d after the held frame: answered %0d status %0d data %08h",
                       ring_cycle, node, answered, status, rdata));
    end
    $display("ring cycle %0d: ring answers normally after the held frame", ring_cycle);
  endtask

  // Reset in each ring cycle of a transfer
  task automatic ring_reset_sweep(input bit reset_core);
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned span;
    int unsigned delay;
    logic [31:0] previous;
    int unsigned cut_late = 0;
    bit          answered_next;
    logic [1:0]  status_next;
    logic [31:0] rdata_next;

    // Measure one transfer to partition 7
    ring_transfer(1'b1, 4'd8, 16'h0001, 32'h7000_0000, NO_RESET, 1'b0, answered, status, rdata, span);
    if (!answered || status != 0) begin
      fail($sformatf("ring cycle %0d: sweep write answered %0d status %0d", ring_cycle, answered, status));
      return;
    end
    previous = 32'h7000_0000;
    $display("ring cycle %0d: %s reset swept over a transfer of %0d cycles", ring_cycle,
             reset_core ? "core" : "ring", span);

    for (int unsigned i = 0; i <= span + 1; i++) begin
      logic [31:0] value;
      value = 32'h7000_0000 | (i + 1);
      repeat (2) @(negedge clk_ring);
      ring_transfer(1'b1, 4'd8, 16'h0001, value, i, reset_core, answered, status, rdata, delay);

      // Read node 0 from the first cycle after a ring reset, so that a frame left in the ring shows
      if (!reset_core) begin
        ring_transfer(1'b0, 4'd0, 16'h0000, 32'h0, NO_RESET, 1'b0, answered_next, status_next, rdata_next, delay);
        if (!answered_next || status_next != 0 || rdata_next != 32'h50434300)
          fail($sformatf("ring cycle %0d: ID of node 0 after a ring reset in cycle %0d: status %0d data %08h",
                         ring_cycle, i, status_next, rdata_next));
      end
      repeat (RING_SETTLE) @(negedge clk_ring);
      if (reset_core) begin
        if (!answered || status > 2'd1)
          fail($sformatf("ring cycle %0d: write with a core reset after %0d cycles answered %0d status %0d",
                         ring_cycle, i, answered, status));
        if (answered && status == 2'd0) cut_late++;
        previous = 32'h0;
      end else begin
        if (answered) cut_late++;
      end

      // Read back after the reset
      ring_transfer(1'b0, 4'd8, 16'h0001, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
      if (!answered || status != 0 || (rdata != previous && rdata != value))
        fail($sformatf("ring cycle %0d: read back after a %s reset in cycle %0d: status %0d data %08h",
                       ring_cycle, reset_core ? "core" : "ring", i, status, rdata));
      previous = rdata;
    end
    if (reset_core)
      $display("ring cycle %0d: %0d of %0d writes done, the others answered with status 1", ring_cycle, cut_late, span + 2);
    else
      $display("ring cycle %0d: %0d of %0d writes answered, %0d of them after the pin fell",
               ring_cycle, cut_late, span + 2, ring_late_answers);
    $display("ring cycle %0d: %s reset sweep done", ring_cycle, reset_core ? "core" : "ring");
  endtask

  // Cycle at the pins of a partition's n-th hit of LIMIT_MODULE
  function automatic int unsigned cycle_of_count(input int p, input int unsigned count);
    if (count == 0 || count > module_hits[p] || module_hits[p] - count >= HIT_HISTORY) return 0;
    return hit_cycle[p][count % HIT_HISTORY];
  endfunction

  // Cluster count of LIMIT_MODULE at the pins of a partition up to a cycle
  function automatic int unsigned clusters_at(input int p, input int unsigned at);
    for (int unsigned n = module_hits[p]; n > 0 && module_hits[p] - n < HIT_HISTORY; n--)
      if (hit_cycle[p][n % HIT_HISTORY] <= at) return hit_clusters[p][n % HIT_HISTORY];
    return 0;
  endfunction

  // Read a module counter of LIMIT_MODULE and find the cycle in which it reached the counter
  task automatic limit_calibrate(input int p, output int offset, output bit ok);
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;
    int unsigned served;
    int unsigned take;
    int unsigned expected;
    int first_offset;

    // Every hit is of the read's module, so the read is served in the cycle after it arrives
    ok = 1'b0;
    offset = 0;
    ring_transfer(1'b0, 4'(p + 1), 16'h0100 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                  answered, status, rdata, delay);
    if (!answered || status != 0) begin
      fail($sformatf("ring cycle %0d: calibration read of partition %0d answered %0d status %0d",
                     ring_cycle, p, answered, status));
      return;
    end
    served = cycle_of_count(p, rdata);
    if (served == 0) begin
      fail($sformatf("ring cycle %0d: partition %0d module %0d hits %0d match no cycle at the pins",
                     ring_cycle, p, LIMIT_MODULE, rdata));
      return;
    end
    first_offset = int'(served) - 1 - int'(ring_take_cycle);

    // The cluster count must match the cycle that the offset gives
    ring_transfer(1'b0, 4'(p + 1), 16'h0101 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                  answered, status, rdata, delay);
    take = ring_take_cycle;
    expected = clusters_at(p, take + first_offset + 1);
    if (!answered || status != 0 || rdata != expected)
      fail($sformatf("ring cycle %0d: partition %0d module %0d clusters status %0d data %0d, %0d at cycle %0d",
                     ring_cycle, p, LIMIT_MODULE, status, rdata, expected, take + first_offset + 1));

    // A second hit count must give the same offset
    ring_transfer(1'b0, 4'(p + 1), 16'h0100 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                  answered, status, rdata, delay);
    served = cycle_of_count(p, rdata);
    offset = int'(served) - 1 - int'(ring_take_cycle);
    if (!answered || status != 0 || served == 0 || offset != first_offset) begin
      fail($sformatf("ring cycle %0d: partition %0d reads arrive %0d and %0d cycles after the take",
                     ring_cycle, p, first_offset, offset));
      return;
    end
    $display("ring cycle %0d: partition %0d counter reads arrive %0d core cycles after the take",
             ring_cycle, p, offset);
    ok = 1'b1;
  endtask

  // Core cycle at the ring edge m edges after the last one, and that edge's phase in its core cycle
  function automatic int cycle_at_edge(input int m);
    longint lead;
    if (core_per_ring > 0) return int'(ring_edge_cycle) + core_per_ring * m;
    lead = ring_edge_units - ring_edge_fall_units + longint'(m) * RING_PERIOD_UNITS;
    return int'(ring_edge_cycle) + int'(lead / core_period_units());
  endfunction

  function automatic real phase_at_edge(input int m);
    longint lead = ring_edge_units - ring_edge_fall_units + longint'(m) * RING_PERIOD_UNITS;
    return real'(lead % core_period_units()) / real'(core_period_units());
  endfunction

  // The clock generator waits half a period rounded to the time precision
  function automatic longint core_period_units();
    return 2 * longint'(core_period_ns / 2.0 * UNITS_PER_NS);
  endfunction

  // Present a request at the negedge before the given ring edge
  task automatic wait_for_edge(input int unsigned edge_index);
    while (ring_edge_count + 1 < edge_index) @(negedge clk_ring);
  endtask

  // Arrival of reads at each partition's counter, in core cycles after the take, by the take's phase
  real calibration_phase [8][LIMIT_CALIBRATION_READS];
  int  calibration_offset [8][LIMIT_CALIBRATION_READS];
  int  calibration_low [8];
  int  calibration_high [8];

  // The synchronizer adds one cycle from some phase on, so the reads taken at lower and higher phases
  // bound the arrival at any phase. Where the calibration saw one arrival only, the other one may lie on
  // either side of it.
  function automatic int arrival_low(input int p, input real edge_phase);
    int low = calibration_low[p] - (calibration_high[p] == calibration_low[p]);
    for (int i = 0; i < LIMIT_CALIBRATION_READS; i++)
      if (calibration_phase[p][i] <= edge_phase && calibration_offset[p][i] > low) low = calibration_offset[p][i];
    return low;
  endfunction

  function automatic int arrival_high(input int p, input real edge_phase);
    int high = calibration_high[p] + (calibration_high[p] == calibration_low[p]);
    for (int i = 0; i < LIMIT_CALIBRATION_READS; i++)
      if (calibration_phase[p][i] >= edge_phase && calibration_offset[p][i] < high) high = calibration_offset[p][i];
    return high;
  endfunction

  // Read a module counter of LIMIT_MODULE with the first free cycle at r + 64 + shift. With free-running
  // clocks r is known only within the arrival window at the take's phase, so a read free by the window's
  // first cycle + 64 must be served and one free after its last cycle + 64 must answer busy.
  task automatic limit_read(input int p, input int offset, input int shift);
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;
    int start;
    int take = -1;
    int unsigned take_edge = 0;
    int words = 0;
    int gap_crossing = 0;
    int low = offset;
    int high = offset;
    int most_words = (core_per_ring > 0) ? 2 : LIMIT_DROP_WORDS;
    bit served;
    string free_at;

    // Find a take edge whose gap falls on a crossing that has not been sent yet, at a phase with one
    // known arrival cycle if there is one
    start = int'(cycle) - int'(phase);
    for (int exact = 1; exact >= 0 && take < 0; exact--)
      for (int m = 2; m < LIMIT_PLAN_EDGES && take < 0; m++) begin
        int edge_cycle = cycle_at_edge(m);
        int target;
        if (core_per_ring == 0) begin
          low = arrival_low(p, phase_at_edge(m));
          high = arrival_high(p, phase_at_edge(m));
          if (exact && low != high) continue;
        end
        target = edge_cycle + ((shift <= 0) ? low : high) + LIMIT_WAIT_CYCLES + shift;
        for (int e = 1; e <= most_words && take < 0; e++) begin
          // The last e words of crossing x are dropped, so its hits leave a gap from d + 25 - e
          int deadline = target - 25 + e;
          int x;
          if ((deadline - start) % 22 != 0) continue;
          x = int'(crossing) + (deadline - start) / 22 - 15;
          if (start + 22 * (x + int'(traffic[p].lag) - int'(crossing)) + 22 - e <= int'(cycle) + 2) continue;
          take = edge_cycle;
          take_edge = ring_edge_count + m;
          words = e;
          gap_crossing = x;
        end
      end
    if (take < 0) begin
      fail($sformatf("ring cycle %0d: no take edge found for partition %0d", ring_cycle, p));
      return;
    end
    drop_crossing[p] = gap_crossing % 3564;
    drop_words[p] = words;

    // Take the request at the planned edge
    wait_for_edge(take_edge);
    ring_transfer(1'b0, 4'(p + 1), 16'h0100 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                  answered, status, rdata, delay);
    drop_words[p] = 0;
    if (int'(ring_take_cycle) != take) begin
      fail($sformatf("ring cycle %0d: partition %0d read taken in cycle %0d, planned %0d",
                     ring_cycle, p, ring_take_cycle, take));
      return;
    end

    // Served up to r + 64, busy after
    served = answered && status == 0 && rdata == module_hits[p];
    if (core_per_ring > 0) free_at = $sformatf("r + %0d", LIMIT_WAIT_CYCLES + shift);
    else if (low == high) free_at = $sformatf("r + %0d (r = take + %0d)", LIMIT_WAIT_CYCLES + shift, low);
    else if (shift <= 0) free_at = $sformatf("r + %0d or less (r = take + %0d to %0d)", LIMIT_WAIT_CYCLES + shift, low, high);
    else free_at = $sformatf("r + %0d or more (r = take + %0d to %0d)", LIMIT_WAIT_CYCLES + shift, low, high);
    if (shift <= 0) begin
      if (!served)
        fail($sformatf("ring cycle %0d: partition %0d read free at %s answered %0d status %0d data %0d, expected 0 and %0d",
                       ring_cycle, p, free_at, answered, status, rdata, module_hits[p]));
    end else begin
      if (!answered || status != 2 || rdata != 0)
        fail($sformatf("ring cycle %0d: partition %0d read free at %s answered %0d status %0d data %0d, expected busy",
                       ring_cycle, p, free_at, answered, status, rdata));
    end
    if (core_per_ring > 0)
      $display("ring cycle %0d: partition %0d read with its first free cycle at %s: status %0d data %0d",
               ring_cycle, p, free_at, status, rdata);
    else
      $display("ring cycle %0d: partition %0d read taken at edge phase %0.3f with its first free cycle at %s: status %0d data %0d",
               ring_cycle, p, ring_take_phase, free_at, status, rdata);
  endtask

  // Measure at which core cycle after the take reads reach a partition's counter, over the phases
  task automatic limit_window(input int p, output bit ok);
    bit answered;
    logic [1:0] status;
    logic [31:0] rdata;
    int unsigned delay;
    int unsigned served;
    int low;
    int high;

    // Every hit is of the read's module, so each read is served in the cycle after it arrives. Take the
    // reads at edges spread over the core cycle.
    ok = 1'b0;
    calibration_low[p] = 1 << 30;
    calibration_high[p] = -(1 << 30);
    for (int i = 0; i < LIMIT_CALIBRATION_READS; i++) begin
      int m = 2;
      int unsigned take_edge;
      while (m < LIMIT_PLAN_EDGES && int'($floor(phase_at_edge(m) * LIMIT_CALIBRATION_READS)) != i) m++;
      take_edge = ring_edge_count + m;
      wait_for_edge(take_edge);
      ring_transfer(1'b0, 4'(p + 1), 16'h0100 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                    answered, status, rdata, delay);
      served = cycle_of_count(p, rdata);
      if (!answered || status != 0 || served == 0 || ring_take_edge != take_edge) begin
        fail($sformatf("ring cycle %0d: calibration read of partition %0d at edge %0d, planned %0d, answered %0d status %0d data %0d",
                       ring_cycle, p, ring_take_edge, take_edge, answered, status, rdata));
        return;
      end
      calibration_phase[p][i] = ring_take_phase;
      calibration_offset[p][i] = int'(served) - 1 - int'(ring_take_cycle);
      if (calibration_offset[p][i] < calibration_low[p]) calibration_low[p] = calibration_offset[p][i];
      if (calibration_offset[p][i] > calibration_high[p]) calibration_high[p] = calibration_offset[p][i];
      $display("ring cycle %0d: partition %0d read taken at edge phase %0.3f arrives %0d core cycles after the take",
               ring_cycle, p, ring_take_phase, calibration_offset[p][i]);
    end

    // A two-stage synchronizer moves the arrival by one core cycle at most
    if (calibration_high[p] - calibration_low[p] > 1) begin
      fail($sformatf("ring cycle %0d: partition %0d reads arrive from %0d to %0d cycles after the take",
                     ring_cycle, p, calibration_low[p], calibration_high[p]));
      return;
    end
    for (int i = 0; i < LIMIT_CALIBRATION_READS; i++)
      for (int j = 0; j < LIMIT_CALIBRATION_READS; j++)
        if (calibration_phase[p][i] < calibration_phase[p][j] && calibration_offset[p][i] > calibration_offset[p][j]) begin
          fail($sformatf("ring cycle %0d: partition %0d reads arrive later at phase %0.3f than at %0.3f",
                         ring_cycle, p, calibration_phase[p][i], calibration_phase[p][j]));
          return;
        end

    // The cluster count must match a cycle of the window at the take's phase
    ring_transfer(1'b0, 4'(p + 1), 16'h0101 + 16'(2 * LIMIT_MODULE), 32'h0, NO_RESET, 1'b0,
                  answered, status, rdata, delay);
    low = arrival_low(p, ring_take_phase);
    high = arrival_high(p, ring_take_phase);
    if (!answered || status != 0 || rdata < clusters_at(p, ring_take_cycle + low + 1)
        || rdata > clusters_at(p, ring_take_cycle + high + 1))
      fail($sformatf("ring cycle %0d: partition %0d module %0d clusters status %0d data %0d, %0d to %0d in the window",
                     ring_cycle, p, LIMIT_MODULE, status, rdata, clusters_at(p, ring_take_cycle + low + 1),
                     clusters_at(p, ring_take_cycle + high + 1)));
    $display("ring cycle %0d: partition %0d counter reads arrive %0d to %0d core cycles after the take",
             ring_cycle, p, calibration_low[p], calibration_high[p]);
    ok = 1'b1;
  endtask

  // Busy limit of module counter reads under a full load
  task automatic module_limit_test();
    int offset [8];
    bit ok [8];
    int unsigned switched;

    // Calibrate each partition while every hit is of LIMIT_MODULE
    if (core_per_ring > 0) begin
      for (int p = 0; p < 8; p++) limit_calibrate(p, offset[p], ok[p]);
    end else begin
      $display("ring cycle %0d: busy limit at clk_core %0.3f ns against clk_ring %0.1f ns, ring clock offset %0.4f ns",
               ring_cycle, core_period_ns, RING_PERIOD_NS, ring_offset_ns);
      for (int p = 0; p < 8; p++) limit_window(p, ok[p]);
    end

    // Move the load to modules 0 to 31 and let LIMIT_MODULE drain
    for (int p = 0; p < 8; p++) begin
      traffic[p].module_base = 8'd0;
      traffic[p].module_mask = 8'd31;
    end
    switched = cycle;
    while (cycle < switched + 22 * LIMIT_SETTLE_CROSSINGS) @(negedge clk_ring);
    $display("ring cycle %0d: load moved off module %0d", ring_cycle, LIMIT_MODULE);

    // Put the first free cycle just before, at and just after the limit. The locked clocks of
    // +core_per_ring make r a fixed number of cycles after the take, so that run alone tests r + 63, r + 64
    // and r + 65 at every read; free-running clocks do so only where the take's phase fixes r.
    for (int pass = 0; pass < ((core_per_ring > 0) ? 1 : LIMIT_PASSES); pass++)
      for (int p = 0; p < 8; p++) begin
        if (!ok[p]) continue;
        for (int shift = -1; shift <= 1; shift++) limit_read(p, offset[p], shift);
      end
    $display("ring cycle %0d: busy limit test done", ring_cycle);
  endtask

  // Ring thread
  initial begin
    ring_request_t request;
    ring_busy = 1'b0;
    forever begin
      @(negedge clk_ring);
      if (ring_queue.size() != 0) begin
        ring_busy = 1'b1;
        request = ring_queue.pop_front();
        case (request.kind)
          OP_TIMEOUT: ring_timeout_test();
          OP_HELD:    ring_held_reset();
          OP_SWEEP:   ring_reset_sweep(request.write);
          OP_LIMIT:   module_limit_test();
          default:    ring_scheduled(request);
        endcase
        ring_busy = 1'b0;
      end
    end
  end

endmodule
