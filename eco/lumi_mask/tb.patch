Luminosity partition mask, top testbench

--- a/tb/pcc_top_tb.sv
+++ b/tb/pcc_top_tb.sv
@@ -247,8 +247,10 @@
 
   initial begin
     string path;
+    string cases;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    path = {"tests/cases/top/", test_name, ".hex"};
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/top";
+    path = {cases, "/", test_name, ".hex"};
     for (int i = 0; i < EVENT_SLOTS; i++) event_words[i] = '1;
     $readmemh(path, event_words);
     event_count = 0;
@@ -304,6 +306,17 @@
   int unsigned hit_cycle [8][HIT_HISTORY];
   int unsigned hit_clusters [8][HIT_HISTORY];
 
+  // Mask timing
+  bit          bc0_storm = 1'b0;
+  int unsigned storm_pulses;
+  int unsigned storm_cycle [STORM_PULSES];
+  int unsigned lumi_reports;
+  int unsigned lumi_report_cycle [LUMI_HISTORY];
+  int unsigned lumi_report_clusters [LUMI_HISTORY];
+  int unsigned core_resets;
+  int unsigned mask_timing_runs = 0;
+  logic [4:1]  mask_offsets_tested = '0;
+
   // Figures
   int unsigned last_hit_crossing [8];
   bit          last_hit_known [8];
@@ -451,6 +464,14 @@
       end
   endtask
 
+  // Keep the recent luminosity reports
+  task automatic watch_lumi();
+    if (!lumi_valid) return;
+    lumi_reports++;
+    lumi_report_cycle[lumi_reports % LUMI_HISTORY] = cycle;
+    lumi_report_clusters[lumi_reports % LUMI_HISTORY] = 32'(lumi_clusters);
+  endtask
+
   // Follow the readout packets
   task automatic watch_readout();
     if (!ro_valid) return;
@@ -556,6 +577,7 @@
           core_release_cycle = cycle;
           $display("cycle %0d: core reset released", cycle);
         end else begin
+          core_resets++;
           timebase_running = 1'b0;
           timebase_generation++;
           for (int p = 0; p < 8; p++) last_hit_known[p] = 1'b0;
@@ -566,7 +588,7 @@
         rst_ring_schedule_n <= e.a[0];
         $display("cycle %0d: ring reset %s", cycle, e.a[0] ? "released" : "asserted");
       end
-      OP_RING, OP_TIMEOUT, OP_SWEEP, OP_HELD, OP_LIMIT: begin
+      OP_RING, OP_TIMEOUT, OP_SWEEP, OP_HELD, OP_LIMIT, OP_MASK: begin
         ring_request_t r;
         r.kind = e.op;
         r.write = e.c[8];
@@ -646,6 +668,9 @@
       OP_END: begin
         if (ring_busy || ring_queue.size() != 0) fail($sformatf("cycle %0d: ring requests still open at the end", cycle));
         if (packet_open) fail($sformatf("cycle %0d: packet still open at the end", cycle));
+        if (mask_timing_runs != 0 && mask_offsets_tested != '1)
+          fail($sformatf("cycle %0d: mask writes reached node 0 only %b (bits 4 to 1) cycles before a report",
+                         cycle, mask_offsets_tested));
         $display("run %s ends at cycle %0d of epoch %0d, %0d packets, %0d failures",
                  test_name, cycle, epoch, packet_count, failures);
         if (failures == 0) $display("BENCH PASS");
@@ -727,10 +752,18 @@
         watch_hits();
         watch_module();
         watch_readout();
+        watch_lumi();
 
         // Drive the inputs
         ttc_bc0 <= 1'b0;
         ttc_oc0 <= 1'b0;
+        if (bc0_storm) begin
+          ttc_bc0 <= 1'b1;
+          if (timebase_running && !(phase == 0 && crossing == 0) && storm_pulses + 1 < STORM_PULSES) begin
+            storm_pulses++;
+            storm_cycle[storm_pulses] = cycle;
+          end
+        end
         valid_override = '0;
         data_override = '0;
         for (int i = event_index; i < last; i++) begin
@@ -1439,6 +1472,170 @@
     $display("ring cycle %0d: busy limit test done", ring_cycle);
   endtask
 
+  // Cycle in which a read reached node 0's registers, from the SYNC_ERRORS pulses that it counted
+  // The pulses must run on past the last one counted, or the read could have come later.
+  function automatic int storm_arrival(input int unsigned counted);
+    if (counted == 0 || counted + 1 > storm_pulses || storm_cycle[counted + 1] != storm_cycle[counted] + 1) return -1;
+    return int'(storm_cycle[counted]) + SYNC_ERROR_CYCLES;
+  endfunction
+
+  // Measure in which core cycle after the take a ring access reaches node 0's registers. With ttc_bc0 off
+  // phase in every cycle, SYNC_ERRORS grows by one a cycle and dates each read.
+  task automatic node0_arrival(output int arrival, output bit ok);
+    bit answered;
+    logic [1:0] status;
+    logic [31:0] rdata;
+    int unsigned delay;
+    logic [31:0] base;
+    int offsets [2];
+
+    ok = 1'b0;
+    arrival = 0;
+    ring_transfer(1'b0, 4'd0, SYNC_ERRORS_ADDRESS, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
+    if (!answered || status != 0) begin
+      fail($sformatf("ring cycle %0d: SYNC_ERRORS read answered %0d status %0d", ring_cycle, answered, status));
+      return;
+    end
+    base = rdata;
+
+    // Read SYNC_ERRORS twice under the storm
+    storm_pulses = 0;
+    bc0_storm = 1'b1;
+    repeat (2) @(negedge clk_ring);
+    for (int i = 0; i < 2; i++) begin
+      int reached;
+      ring_transfer(1'b0, 4'd0, SYNC_ERRORS_ADDRESS, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
+      reached = storm_arrival(rdata - base);
+      if (!answered || status != 0 || reached < 0) begin
+        bc0_storm = 1'b0;
+        fail($sformatf("ring cycle %0d: SYNC_ERRORS read under ttc_bc0 answered %0d status %0d data %0d, %0d before, %0d pulses sent",
+                       ring_cycle, answered, status, rdata, base, storm_pulses));
+        return;
+      end
+      offsets[i] = reached - int'(ring_take_cycle);
+    end
+    bc0_storm = 1'b0;
+    if (offsets[0] != offsets[1]) begin
+      fail($sformatf("ring cycle %0d: reads reached node 0 %0d and %0d core cycles after their takes", ring_cycle,
+                     offsets[0], offsets[1]));
+      return;
+    end
+    arrival = offsets[0];
+    ok = 1'b1;
+    $display("ring cycle %0d: ring accesses reach node 0's registers %0d core cycles after the take", ring_cycle, arrival);
+  endtask
+
+  // Clusters of the luminosity report in a cycle, or -1 without one
+  function automatic int lumi_report_at(input int at);
+    for (int unsigned n = lumi_reports; n > 0 && lumi_reports - n < LUMI_HISTORY; n--)
+      if (int'(lumi_report_cycle[n % LUMI_HISTORY]) == at) return int'(lumi_report_clusters[n % LUMI_HISTORY]);
+    return -1;
+  endfunction
+
+  // Write LUMI_MASK so that it reaches node 0's registers a few cycles before a report. Every partition
+  // sends one cluster a crossing, so a report holds as many clusters as the mask has bits. The takes come
+  // core_per_ring cycles apart, so in one timebase start they all meet the reports at one parity. One
+  // start tests 3 and 1 cycles before a report, the other 4 and 2, and together they must cover 1 to 4.
+  task automatic lumi_mask_timing();
+    bit answered;
+    logic [1:0] status;
+    logic [31:0] rdata;
+    int unsigned delay;
+    int arrival;
+    bit ok;
+    int unsigned resets = core_resets;
+    logic [7:0] mask = LUMI_MASK_RESET;
+    logic [7:0] values [2] = '{8'h0F, 8'h03};
+    int acting_offset = -1;
+
+    mask_timing_runs++;
+    if (core_per_ring == 0) begin
+      fail($sformatf("ring cycle %0d: the mask timing needs locked clocks (+core_per_ring)", ring_cycle));
+      return;
+    end
+
+    // Start from the reset value
+    ring_transfer(1'b0, 4'd0, LUMI_MASK_ADDRESS, 32'h0, NO_RESET, 1'b0, answered, status, rdata, delay);
+    if (!answered || status != 0 || rdata != 32'(LUMI_MASK_RESET))
+      fail($sformatf("ring cycle %0d: LUMI_MASK reads status %0d data %08h after a reset, expected 0 and %02h", ring_cycle,
+                     status, rdata, LUMI_MASK_RESET));
+    node0_arrival(arrival, ok);
+    if (!ok) return;
+
+    for (int i = 0; i < 2; i++) begin
+      int take = -1;
+      int unsigned take_edge = 0;
+      int offset = 0;
+      int reached;
+      int report;
+      int last;
+      int expected;
+      bit acts;
+      string verdict;
+
+      // Require one cluster a partition before the write
+      for (int unsigned n = lumi_reports; n > 0 && lumi_reports - n < MASK_STEADY_REPORTS; n--)
+        if (lumi_report_clusters[n % LUMI_HISTORY] != $countones(mask)) begin
+          fail($sformatf("ring cycle %0d: report of cycle %0d holds %0d clusters before the write, expected %0d", ring_cycle,
+                         lumi_report_cycle[n % LUMI_HISTORY], lumi_report_clusters[n % LUMI_HISTORY], $countones(mask)));
+          return;
+        end
+
+      // Find the take edge that puts the write 3 or 4 cycles before a report, then 1 or 2
+      last = int'(lumi_report_cycle[lumi_reports % LUMI_HISTORY]);
+      for (int m = 2; m < LIMIT_PLAN_EDGES && take < 0; m++) begin
+        reached = cycle_at_edge(m) + arrival;
+        offset = last + REPORT_CYCLES * ((reached - last) / REPORT_CYCLES + 1) - reached;
+        if (acting_offset < 0) acting_offset = MASK_ACT_CYCLES + (offset % 2 == 0);
+        if (offset == acting_offset - 2 * i) begin
+          take = cycle_at_edge(m);
+          take_edge = ring_edge_count + m;
+        end
+      end
+      if (take < 0) begin
+        fail($sformatf("ring cycle %0d: no take edge puts the write %0d cycles before a report", ring_cycle,
+                       acting_offset - 2 * i));
+        return;
+      end
+
+      // Write at the planned edge
+      wait_for_edge(take_edge);
+      ring_transfer(1'b1, 4'd0, LUMI_MASK_ADDRESS, 32'(values[i]), NO_RESET, 1'b0, answered, status, rdata, delay);
+      if (int'(ring_take_cycle) != take) begin
+        fail($sformatf("ring cycle %0d: mask write taken in cycle %0d, planned %0d", ring_cycle, ring_take_cycle, take));
+        return;
+      end
+      if (!answered || status != 0)
+        fail($sformatf("ring cycle %0d: LUMI_MASK write answered %0d status %0d", ring_cycle, answered, status));
+
+      // Check the reports before, at and after the one planned
+      reached = take + arrival;
+      report = reached + offset;
+      acts = (offset >= MASK_ACT_CYCLES);
+      expected = acts ? $countones(values[i]) : $countones(mask);
+      if (lumi_report_at(report - REPORT_CYCLES) != $countones(mask))
+        fail($sformatf("ring cycle %0d: report of cycle %0d holds %0d clusters, the old mask gives %0d", ring_cycle,
+                       report - REPORT_CYCLES, lumi_report_at(report - REPORT_CYCLES), $countones(mask)));
+      if (lumi_report_at(report) != expected)
+        fail($sformatf("ring cycle %0d: mask %02h reached node 0 in cycle %0d, and the report of cycle %0d holds %0d clusters, expected %0d",
+                       ring_cycle, values[i], reached, report, lumi_report_at(report), expected));
+      if (lumi_report_at(report + REPORT_CYCLES) != $countones(values[i]))
+        fail($sformatf("ring cycle %0d: report of cycle %0d holds %0d clusters, the new mask gives %0d", ring_cycle,
+                       report + REPORT_CYCLES, lumi_report_at(report + REPORT_CYCLES), $countones(values[i])));
+      mask_offsets_tested[offset] = 1'b1;
+      if (acts) verdict = "take";
+      else verdict = "not take";
+      $display("ring cycle %0d: LUMI_MASK %02h to %02h reached node 0 in cycle %0d, %0d cycles before the report of cycle %0d, which must %s it and holds %0d clusters; answered %0d core cycles later",
+               ring_cycle, mask, values[i], reached, offset, report, verdict, lumi_report_at(report),
+               int'(ring_answer_core_cycle) - reached);
+      mask = values[i];
+    end
+    if (core_resets != resets)
+      fail($sformatf("ring cycle %0d: a core reset fell during the mask timing", ring_cycle));
+    $display("ring cycle %0d: mask timing done, writes so far %b (bits 4 to 1) cycles before a report", ring_cycle,
+             mask_offsets_tested);
+  endtask
+
   // Ring thread
   initial begin
     ring_request_t request;
@@ -1453,6 +1650,7 @@
           OP_HELD:    ring_held_reset();
           OP_SWEEP:   ring_reset_sweep(request.write);
           OP_LIMIT:   module_limit_test();
+          OP_MASK:    lumi_mask_timing();
           default:    ring_scheduled(request);
         endcase
         ring_busy = 1'b0;
--- a/tb/pcc_top_tb_pkg.sv
+++ b/tb/pcc_top_tb_pkg.sv
@@ -43,6 +43,17 @@
   localparam int LIMIT_DROP_WORDS = 8;
   localparam int HIT_HISTORY = 4096;
 
+  // Luminosity mask timing
+  localparam logic [15:0] SYNC_ERRORS_ADDRESS = 16'h0005;
+  localparam logic [15:0] LUMI_MASK_ADDRESS = 16'h0007;
+  localparam logic [7:0] LUMI_MASK_RESET = 8'hFF;
+  localparam int REPORT_CYCLES = 22;
+  localparam int MASK_ACT_CYCLES = 3;
+  localparam int SYNC_ERROR_CYCLES = 3;
+  localparam int STORM_PULSES = 4096;
+  localparam int LUMI_HISTORY = 64;
+  localparam int MASK_STEADY_REPORTS = 3;
+
   // Times in units of 0.1 ps, the bench's time precision
   localparam real UNITS_PER_NS = 10000.0;
   localparam longint RING_PERIOD_UNITS = 200000;
@@ -76,6 +87,7 @@
   localparam logic [7:0] OP_END = 8'h13;
   localparam logic [7:0] OP_HELD = 8'h14;
   localparam logic [7:0] OP_LIMIT = 8'h15;
+  localparam logic [7:0] OP_MASK = 8'h16;
 
   // Traffic modes
   localparam logic [7:0] MODE_STREAM = 8'd1;
