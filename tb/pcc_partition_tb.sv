// Citadel-PCC partition testbench

`timescale 1ns / 1ps

module pcc_partition_tb;

  // Case files
  localparam string CASE_PATH = "tests/cases/partition/";
  localparam int STIM_DEPTH = 65536;
  localparam int OUT_DEPTH = 32768;
  localparam int SMALL_DEPTH = 8192;
  localparam logic [31:0] END_CYCLE = 32'hFFFF_FFFF;

  localparam logic [7:0] STIM_VALID = 8'h01;
  localparam logic [7:0] STIM_BX_START = 8'h02;
  localparam logic [7:0] STIM_FIRST_ORBIT = 8'h04;
  localparam logic [7:0] STIM_RESET_N = 8'h08;
  localparam logic [7:0] STIM_END = 8'h10;
  localparam logic [7:0] STIM_MARK = 8'h20;

  localparam int READ_QUIET = 0;
  localparam int READ_TIMED_FIRST = 1;

  // Transfers of the reset_transfer case: a write and reads of SCRATCH, ID and an unmapped address
  localparam int TRANSFER_KINDS = 4;
  localparam logic [15:0] ADDRESS_UNMAPPED = 16'h0003;

  // Interface numbers
  localparam int OPEN_SLOTS = 15;
  localparam int FIRST_HIT_CYCLES = 3;
  localparam int MAX_LAG = 3;
  localparam int SLOT_HITS = 32;
  localparam int XCNT_CYCLES = 38;
  localparam int HIST_CYCLES = 40;
  localparam int COUNT_SETTLE_CYCLES = 6;
  localparam int LOAD_GUARD_CYCLES = 50;

  // Modules of the counters_load case
  localparam int FREQUENT = 5;
  localparam int RARE = 17;
  localparam int ABSENT = 63;

  // Registers
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_SCRATCH = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_STORED = 16'h0010;
  localparam logic [15:0] ADDRESS_TRUNCATED_HITS = 16'h0015;
  localparam logic [15:0] ADDRESS_TRUNCATED_CROSSINGS = 16'h0016;
  localparam logic [15:0] ADDRESS_MODULE = 16'h0100;
  localparam logic [31:0] PARTITION_ID = 32'h5043_4301;

  localparam int STATUS_DONE = 0;
  localparam int STATUS_ERROR = 1;
  localparam int STATUS_BUSY = 2;
  localparam int NO_ANSWER = -1;

  // Clocks, with clk_ring unrelated to clk_core
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 0.37;
  localparam int RING_TIMEOUT = 400;
  localparam int RING_RESET_CYCLES = 4;
  localparam real START_NS = 0.1;
  localparam real WATCHDOG_NS = 1.5e6;

  // Ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic hit_in_valid = 1'b0;
  logic [63:0] hit_in_data = '0;
  logic bx_start = 1'b0;
  logic [11:0] bx_number = '0;
  logic bx_first_orbit = 1'b0;
  logic hit_out_valid;
  logic [63:0] hit_out_data;
  logic hit_out_cluster_start;
  logic xcnt_valid;
  logic [5:0] xcnt_clusters;
  logic xcnt_truncated;
  logic hist_valid;
  logic [31:0] hist_data;
  logic ring_in_frame = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic ring_out_frame;
  logic [15:0] ring_out_data;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  pcc_partition dut (
    .clk_core              (clk_core),
    .clk_ring              (clk_ring),
    .rst_core_n            (rst_core_n),
    .rst_ring_n            (rst_ring_n),
    .hit_in_valid          (hit_in_valid),
    .hit_in_data           (hit_in_data),
    .bx_start              (bx_start),
    .bx_number             (bx_number),
    .bx_first_orbit        (bx_first_orbit),
    .hit_out_valid         (hit_out_valid),
    .hit_out_data          (hit_out_data),
    .hit_out_cluster_start (hit_out_cluster_start),
    .xcnt_valid            (xcnt_valid),
    .xcnt_clusters         (xcnt_clusters),
    .xcnt_truncated        (xcnt_truncated),
    .hist_valid            (hist_valid),
    .hist_data             (hist_data),
    .ring_in_frame         (ring_in_frame),
    .ring_in_data          (ring_in_data),
    .ring_out_frame        (ring_out_frame),
    .ring_out_data         (ring_out_data),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  real core_period_ns = 1.134;
  real core_per_ring;
  longint core_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    core_per_ring = RING_PERIOD_NS / core_period_ns;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    $display("BENCH FAIL watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $finish;
  end

  // Failures
  string test_name;
  bit random_start;
  string case_name;
  int failures = 0;
  longint case_now = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL %s: case %s cycle %0d: %s", test_name, case_name, case_now, message);
  endfunction

  // Case data
  logic [115:0] stim_lines [STIM_DEPTH];
  logic [99:0] out_lines [OUT_DEPTH];
  logic [43:0] xcnt_lines [SMALL_DEPTH];
  logic [63:0] hist_lines [SMALL_DEPTH];
  logic [87:0] regs_lines [SMALL_DEPTH];

  int stim_index;
  int out_index;
  int xcnt_index;
  int hist_index;
  longint stim_end;
  bit stim_done;
  bit ring_done;
  longint reset_starts [$];
  longint reset_ends [$];
  longint first_boundary;

  function automatic longint stim_cycle(int index);
    return longint'(stim_lines[index][115:84]);
  endfunction

  function automatic logic [7:0] stim_flags(int index);
    return stim_lines[index][83:76];
  endfunction

  task automatic load_case(string name);
    string kinds [5] = '{"stim", "out", "xcnt", "hist", "regs"};
    string path;
    int handle;
    bit reset_n;
    case_name = name;

    // Read the five files, none of which may be missing
    foreach (kinds[index]) begin
      path = {CASE_PATH, name, ".", kinds[index], ".hex"};
      handle = $fopen(path, "r");
      if (handle == 0) fail($sformatf("cannot open %s", path));
      else $fclose(handle);
    end
    foreach (stim_lines[index]) stim_lines[index] = {END_CYCLE, STIM_END, 76'h0};
    $readmemh({CASE_PATH, name, ".stim.hex"}, stim_lines);
    $readmemh({CASE_PATH, name, ".out.hex"}, out_lines);
    $readmemh({CASE_PATH, name, ".xcnt.hex"}, xcnt_lines);
    $readmemh({CASE_PATH, name, ".hist.hex"}, hist_lines);
    $readmemh({CASE_PATH, name, ".regs.hex"}, regs_lines);

    // Find the resets, boundaries and end of the stimulus
    reset_starts.delete();
    reset_ends.delete();
    first_boundary = -1;
    reset_n = 1'b1;
    stim_end = -1;
    for (int index = 0; index < STIM_DEPTH; index++) begin
      if (stim_flags(index) & STIM_END) begin
        stim_end = stim_cycle(index);
        break;
      end
      if (reset_n && !(stim_flags(index) & STIM_RESET_N)) reset_starts.push_back(stim_cycle(index));
      if (!reset_n && (stim_flags(index) & STIM_RESET_N)) reset_ends.push_back(stim_cycle(index));
      reset_n = |(stim_flags(index) & STIM_RESET_N);
      if (first_boundary < 0 && (stim_flags(index) & STIM_BX_START))
        first_boundary = stim_cycle(index) + 1;
    end
    if (stim_end < 0) fail("stimulus file has no end line");
    stim_index = 0;
    out_index = 0;
    xcnt_index = 0;
    hist_index = 0;
    stim_done = 1'b0;
    ring_done = 1'b0;
    $display("case %s: %0d cycles, %0d core resets", name, stim_end, reset_starts.size());
  endtask

  // Own view of the partition, from the inputs it was given
  bit reset_cycle_1 = 1'b0;
  bit reset_cycle_2 = 1'b0;
  logic [11:0] recent [$];
  longint deadline_of [4096];
  bit first_orbit_of [4096];
  int clusters_of [4096];
  typedef struct {
    longint cycle;
    int crossing;
  } due_t;
  due_t xcnt_due [$];
  due_t hist_due [$];
  logic [63:0] driven [65536];
  bit driven_known [65536];
  int out_crossing;
  longint out_deadline;
  logic [15:0] out_tag;
  int worst_latency;
  longint taken_words;
  longint hits_out;
  longint truncated_pulses;
  longint module_hit_cycles [64][$];
  longint module_cluster_cycles [64][$];
  bit measuring;
  longint measure_cycles;
  longint measure_hits;
  longint measure_total_cycles = 0;
  longint measure_total_hits = 0;

  bit own_clean = 1'b0;

  function automatic void own_reset();
    if (own_clean) return;
    own_clean = 1'b1;
    recent.delete();
    for (int number = 0; number < 4096; number++) deadline_of[number] = -1;
    xcnt_due.delete();
    hist_due.delete();
    out_crossing = -1;
    out_deadline = -1;
    taken_words = 0;
    hits_out = 0;
    truncated_pulses = 0;
    for (int module_number = 0; module_number < 64; module_number++) begin
      module_hit_cycles[module_number].delete();
      module_cluster_cycles[module_number].delete();
    end
  endfunction

  function automatic void own_boundary(longint cycle, logic [11:0] number, bit first_orbit);
    int closing;
    own_clean = 1'b0;
    recent.push_back(number);
    deadline_of[number] = -1;
    first_orbit_of[number] = first_orbit;
    clusters_of[number] = 0;
    if (recent.size() > OPEN_SLOTS) begin
      closing = int'(recent.pop_front());
      deadline_of[closing] = cycle;
      xcnt_due.push_back('{cycle + XCNT_CYCLES, closing});
      hist_due.push_back('{cycle + HIST_CYCLES, closing});
    end
  endfunction

  function automatic longint count_until(int module_number, bit clusters, longint last);
    longint count = 0;
    if (clusters) begin
      for (int index = 0; index < module_cluster_cycles[module_number].size(); index++)
        if (module_cluster_cycles[module_number][index] <= last) count++;
    end else begin
      for (int index = 0; index < module_hit_cycles[module_number].size(); index++)
        if (module_hit_cycles[module_number][index] <= last) count++;
    end
    return count;
  endfunction

  // Back-door loads of the module counter memory
  // The memory's model takes +backdoor_load_K=CYCLE,WORD,DATA and writes DATA into WORD at the falling edge after
  // clk_core edge CYCLE, counted from the start. The bench reads the same plusargs, so every count of module WORD
  // read after that edge must be DATA plus the module's hits since.
  typedef struct {
    longint cycle;
    int module_number;
    logic [63:0] data;
  } load_t;
  load_t loads [$];

  function automatic void read_loads();
    string text;
    string scope;
    load_t load;
    for (int number = 0; $value$plusargs($sformatf("backdoor_load_%0d=%%s", number), text); number++) begin
      if ($sscanf(text, "%d,%d,%h", load.cycle, load.module_number, load.data) != 3
          || load.module_number < 0 || load.module_number > 63) begin
        fail($sformatf("back-door load %0d unreadable: %s", number, text));
        continue;
      end
      loads.push_back(load);
      $display("back-door load %0d: module %0d, hits %h and clusters %h after clk_core edge %0d", number,
               load.module_number, load.data[31:0], load.data[63:32], load.cycle);
    end
    if (loads.size() > 0 && !$value$plusargs("backdoor_scope=%s", scope))
      fail("back-door loads given without +backdoor_scope, so the memory model loads nothing");
  endfunction

  function automatic longint load_at(int index);
    return loads[index].cycle - case_base;
  endfunction

  // Expected count of a module counter read, from the model's count that starts at 0
  function automatic logic [31:0] loaded_count(logic [15:0] address, logic [31:0] count);
    int module_number;
    bit clusters;
    logic [31:0] value;
    module_number = int'((address - ADDRESS_MODULE) >> 1);
    clusters = address[0];
    value = count;
    foreach (loads[index]) begin
      if (loads[index].module_number != module_number) continue;
      if (load_at(index) >= ring_sent_cycle && load_at(index) <= ring_answer_cycle)
        fail($sformatf("read of %h sent at %0d and answered at %0d spans back-door load %0d", address,
                       ring_sent_cycle, ring_answer_cycle, index));
      if (load_at(index) < ring_sent_cycle)
        value = (clusters ? loads[index].data[63:32] : loads[index].data[31:0]) + count
                - 32'(count_until(module_number, clusters, load_at(index)));
    end
    return value;
  endfunction

  // Keep hits away from the loads, and report how far the hits carried each loaded count
  function automatic void check_loads();
    int module_number;
    longint segment_end;
    longint hits;
    longint low_bits;
    logic [31:0] start;
    logic [32:0] total;
    bit wrapped;
    string kind;
    string notes;
    wrapped = 1'b0;
    foreach (loads[index]) begin
      module_number = loads[index].module_number;
      foreach (module_hit_cycles[module_number][hit])
        if (module_hit_cycles[module_number][hit] >= load_at(index) - LOAD_GUARD_CYCLES
            && module_hit_cycles[module_number][hit] <= load_at(index) + LOAD_GUARD_CYCLES)
          fail($sformatf("hit of module %0d at cycle %0d, within %0d cycles of back-door load %0d at %0d",
                         module_number, module_hit_cycles[module_number][hit], LOAD_GUARD_CYCLES, index,
                         load_at(index)));

      // Hits from this load up to the next load of the same word
      segment_end = case_now;
      for (int later = index + 1; later < loads.size(); later++)
        if (loads[later].module_number == module_number) begin
          segment_end = load_at(later);
          break;
        end
      for (int clusters = 0; clusters < 2; clusters++) begin
        start = clusters ? loads[index].data[63:32] : loads[index].data[31:0];
        hits = count_until(module_number, 1'(clusters), segment_end)
               - count_until(module_number, 1'(clusters), load_at(index));
        total = 33'(start) + 33'(hits);
        low_bits = longint'(start[25:0]) + hits;
        wrapped |= total[32];
        if (clusters) kind = "clusters";
        else kind = "hits";
        notes = "";
        if (low_bits >= 64'd1 << 26) notes = {notes, ", carried into bit 26"};
        if (total[32]) notes = {notes, ", wrapped"};
        $display("back-door load %0d at cycle %0d: module %0d %s %h + %0d = %h%s", index, load_at(index),
                 module_number, kind, start, hits, total[31:0], notes);
        if (test_name == "counter_wrap" && low_bits < 64'd1 << 26)
          fail($sformatf("module %0d %s loaded with %h took %0d hits and never carried into bit 26",
                         module_number, kind, start, hits));
      end
    end
    if (test_name == "counter_wrap" && !wrapped) fail("no loaded count wrapped at 2^32");
  endfunction

  // Expected outputs
  function automatic void check_hit_out(longint now);
    logic [99:0] line;
    bit expected;
    line = out_lines[out_index];
    expected = longint'(line[99:68]) == now;
    if (expected) begin
      if (hit_out_valid !== 1'b1)
        fail($sformatf("hit_out missing, expected %h", line[63:0]));
      else if (hit_out_data !== line[63:0] || hit_out_cluster_start !== line[64])
        fail($sformatf("hit_out %h start %b, expected %h start %b", hit_out_data,
                       hit_out_cluster_start, line[63:0], line[64]));
      out_index++;
    end else if (hit_out_valid !== 1'b0) begin
      fail($sformatf("unexpected hit_out %h", hit_out_data));
    end
    if (hit_out_valid === 1'b1) own_hit(now);
  endfunction

  function automatic void own_hit(longint now);
    logic [15:0] tag;
    int crossing;
    int module_number;
    longint latency;
    tag = hit_out_data[15:0];
    crossing = int'(hit_out_data[63:52]);
    module_number = int'(hit_out_data[51:46]);
    if (!driven_known[tag] || driven[tag] !== hit_out_data)
      fail($sformatf("hit_out %h was never driven", hit_out_data));
    if (deadline_of[crossing] < 0) begin
      fail($sformatf("hit of crossing %0d before its deadline", crossing));
      return;
    end

    // First hit of a crossing, then storage order inside it
    latency = now - deadline_of[crossing];
    if (crossing != out_crossing || deadline_of[crossing] != out_deadline) begin
      if (latency < FIRST_HIT_CYCLES || latency > FIRST_HIT_CYCLES + MAX_LAG)
        fail($sformatf("first hit of crossing %0d %0d cycles after its deadline", crossing, latency));
      if (deadline_of[crossing] <= out_deadline)
        fail($sformatf("crossing %0d drained out of deadline order", crossing));
      if (int'(latency) > worst_latency) worst_latency = int'(latency);
      out_crossing = crossing;
      out_deadline = deadline_of[crossing];
    end else if (tag - out_tag == 16'd0 || tag - out_tag > 16'h7FFF) begin
      fail($sformatf("hit %h of crossing %0d out of storage order", hit_out_data, crossing));
    end
    if (latency > FIRST_HIT_CYCLES + MAX_LAG + SLOT_HITS)
      fail($sformatf("hit of crossing %0d %0d cycles after its deadline", crossing, latency));
    out_tag = tag;

    clusters_of[crossing] += int'(hit_out_cluster_start);
    module_hit_cycles[module_number].push_back(now);
    if (hit_out_cluster_start) module_cluster_cycles[module_number].push_back(now);
    hits_out++;
  endfunction

  function automatic void check_xcnt(longint now);
    logic [43:0] line;
    line = xcnt_lines[xcnt_index];
    if (longint'(line[43:12]) == now) begin
      if (xcnt_valid !== 1'b1)
        fail("xcnt_valid missing");
      else if (xcnt_clusters !== line[5:0] || xcnt_truncated !== line[8])
        fail($sformatf("xcnt %0d truncated %b, expected %0d truncated %b", xcnt_clusters,
                       xcnt_truncated, line[5:0], line[8]));
      xcnt_index++;
    end else if (xcnt_valid !== 1'b0) begin
      fail("unexpected xcnt_valid");
    end

    // Own view: one count per closed crossing, equal to its cluster starts
    if (xcnt_due.size() > 0 && xcnt_due[0].cycle == now) begin
      if (xcnt_valid === 1'b1 && int'(xcnt_clusters) != clusters_of[xcnt_due[0].crossing])
        fail($sformatf("xcnt_clusters %0d, but crossing %0d sent %0d cluster starts",
                       xcnt_clusters, xcnt_due[0].crossing, clusters_of[xcnt_due[0].crossing]));
      void'(xcnt_due.pop_front());
    end else if (xcnt_valid === 1'b1) begin
      fail("xcnt_valid in a cycle that is no deadline plus 38");
    end
    if (xcnt_valid === 1'b1 && xcnt_truncated === 1'b1) truncated_pulses++;
  endfunction

  function automatic void check_hist(longint now);
    logic [63:0] line;
    line = hist_lines[hist_index];
    if (longint'(line[63:32]) == now) begin
      if (hist_valid !== 1'b1)
        fail("hist_valid missing");
      else if (hist_data !== line[31:0])
        fail($sformatf("hist_data %0d, expected %0d", hist_data, line[31:0]));
      hist_index++;
    end else if (hist_valid !== 1'b0) begin
      fail("unexpected hist_valid");
    end

    // Own view: a readout only for slots opened in a first orbit
    if (hist_due.size() > 0 && hist_due[0].cycle == now) begin
      if (hist_valid !== first_orbit_of[hist_due[0].crossing])
        fail($sformatf("hist_valid %b for crossing %0d opened with bx_first_orbit %b", hist_valid,
                       hist_due[0].crossing, first_orbit_of[hist_due[0].crossing]));
      void'(hist_due.pop_front());
    end else if (hist_valid === 1'b1) begin
      fail("hist_valid in a cycle that is no deadline plus 40");
    end
  endfunction

  // Outputs between pulses
  logic [5:0] held_clusters;
  logic held_truncated;
  logic [31:0] held_bin;

  function automatic void check_between(bit in_reset);
    if (hit_out_valid === 1'b0 && (hit_out_data !== '0 || hit_out_cluster_start !== 1'b0))
      fail($sformatf("hit_out_data %h start %b with hit_out_valid 0", hit_out_data, hit_out_cluster_start));

    // Held values, 0 after a reset
    if (in_reset) begin
      held_clusters = '0;
      held_truncated = 1'b0;
      held_bin = '0;
    end
    if (xcnt_valid === 1'b1) begin
      held_clusters = xcnt_clusters;
      held_truncated = xcnt_truncated;
    end else if (xcnt_clusters !== held_clusters || xcnt_truncated !== held_truncated) begin
      fail($sformatf("xcnt %0d truncated %b between pulses, held %0d truncated %b", xcnt_clusters,
                     xcnt_truncated, held_clusters, held_truncated));
    end
    if (hist_valid === 1'b1) held_bin = hist_data;
    else if (hist_data !== held_bin) fail($sformatf("hist_data %0d between pulses, held %0d", hist_data, held_bin));
  endfunction

  // One clk_core cycle: outputs of the cycle, then its inputs
  function automatic void core_step();
    logic [115:0] line;
    logic [7:0] flags;
    bit reset_n;
    longint now;
    now = core_cycle - case_base;
    case_now = now;

    // Outputs, judged once the case's first reset has acted
    if (now >= 2) begin
      if (!reset_cycle_2 && (hit_out_valid !== 1'b0 || hit_out_data !== '0 || hit_out_cluster_start !== 1'b0
                             || xcnt_valid !== 1'b0 || xcnt_clusters !== '0 || xcnt_truncated !== 1'b0
                             || hist_valid !== 1'b0 || hist_data !== '0))
        fail("core outputs not 0 in core reset");
      check_hit_out(now);
      check_xcnt(now);
      check_hist(now);
      check_between(!reset_cycle_2);
    end

    // Inputs from the sparse stimulus, idle between its lines
    line = '0;
    flags = 8'h00;
    if (!stim_done && stim_cycle(stim_index) == now) begin
      if (stim_flags(stim_index) & STIM_END) begin
        stim_done = 1'b1;
      end else begin
        line = stim_lines[stim_index];
        flags = stim_flags(stim_index);
        driven_reset_n = |(flags & STIM_RESET_N);
        stim_index++;
      end
    end
    reset_n = driven_reset_n;
    rst_core_n <= reset_n;
    hit_in_valid <= |(flags & STIM_VALID);
    hit_in_data <= line[63:0];
    bx_start <= |(flags & STIM_BX_START);
    bx_number <= line[75:64];
    bx_first_orbit <= |(flags & STIM_FIRST_ORBIT);

    // Sustained-load window between the two marks
    if (flags & STIM_MARK) begin
      measuring = !measuring;
      if (!measuring) begin
        measure_total_cycles += measure_cycles;
        measure_total_hits += measure_hits;
      end
      measure_cycles = 0;
      measure_hits = 0;
    end
    if (measuring) begin
      measure_cycles++;
      if (hit_out_valid === 1'b1)
        measure_hits++;
      else
        fail("idle hit_out cycle under sustained load");
    end

    // Own view: the edge after this cycle works only if reset was high a cycle earlier
    if (!reset_cycle_1) begin
      own_reset();
    end else begin
      if (flags & STIM_BX_START) own_boundary(now + 1, line[75:64], |(flags & STIM_FIRST_ORBIT));
      if (flags & STIM_VALID) begin
        own_clean = 1'b0;
        taken_words++;
        driven[line[15:0]] = line[63:0];
        driven_known[line[15:0]] = 1'b1;
      end
    end
    reset_cycle_2 = reset_cycle_1;
    reset_cycle_1 = reset_n;
  endfunction

  longint case_base;
  bit driven_reset_n = 1'b0;

  // Ring frames seen on ring_out
  typedef struct {
    logic [63:0] frame;
    longint cycle;
  } received_t;
  received_t ring_received [$];
  logic [15:0] receive_words [4];
  int receive_count = 0;
  bit ring_reset_1 = 1'b0;
  longint ring_monitor_cycles = 0;

  always @(negedge clk_ring) begin
    ring_monitor_cycles++;

    // Judge nothing before the first ring reset has acted, at the second clk_ring edge
    if (ring_monitor_cycles > 1) begin
      if (!ring_reset_1) begin
        if (ring_out_frame !== 1'b0 || ring_out_data !== '0)
          fail($sformatf("ring outputs frame %b data %h in ring reset", ring_out_frame, ring_out_data));
        receive_count = 0;
      end else if (ring_out_frame === 1'b1) begin
        receive_words[receive_count] = ring_out_data;
        receive_count++;
        if (receive_count == 4) begin
          ring_received.push_back('{{receive_words[0], receive_words[1], receive_words[2],
                                     receive_words[3]}, case_now});
          receive_count = 0;
        end
      end else if (receive_count != 0) begin
        // A frame cut by the bench at a ring reset still passes its first words
        if (rst_ring_n === 1'b1)
          fail($sformatf("ring frame of %0d words", receive_count));
        receive_count = 0;
      end
    end
  end

  // Track the ring reset as the partition samples it
  // Sampling at the rising edge keeps the check clear of the driver's race at the falling edge.
  bit ring_reset_sampled = 1'b0;

  always @(posedge clk_ring) begin
    ring_reset_sampled <= rst_ring_n;
    ring_reset_1 <= ring_reset_sampled;
  end

  // Ring master
  longint ring_sent_cycle;
  longint ring_answer_cycle;

  function automatic logic [15:0] frame_head(bit write, bit done, int status, int hop);
    return {write, done, 2'(status), 4'(hop), 8'h00};
  endfunction

  // Drive a frame, with an optional ring reset starting reset_at ring cycles after its first word
  task automatic ring_drive(logic [63:0] frame, int reset_at = -1);
    int last;
    last = reset_at < 0 ? 4 : (reset_at + RING_RESET_CYCLES > 4 ? reset_at + RING_RESET_CYCLES : 4);
    for (int index = 0; index <= last; index++) begin
      @(negedge clk_ring);
      if (index == 0) ring_sent_cycle = case_now;
      if (reset_at >= 0 && index >= reset_at && index < reset_at + RING_RESET_CYCLES) begin
        rst_ring_n <= 1'b0;
        ring_in_frame <= 1'b0;
        ring_in_data <= '0;
      end else begin
        rst_ring_n <= 1'b1;
        ring_in_frame <= index < 4 && (reset_at < 0 || index < reset_at);
        ring_in_data <= index < 4 && (reset_at < 0 || index < reset_at) ? frame[63 - 16 * index -: 16] : '0;
      end
    end
  endtask

  task automatic ring_wait(output bit answered, output logic [63:0] answer);
    answered = 1'b0;
    answer = '0;
    for (int index = 0; index < RING_TIMEOUT && !answered; index++) begin
      if (ring_received.size() > 0) begin
        answered = 1'b1;
        answer = ring_received[0].frame;
        ring_answer_cycle = ring_received[0].cycle;
        void'(ring_received.pop_front());
      end else begin
        @(negedge clk_ring);
      end
    end
  endtask

  task automatic ring_flush(string when);
    while (ring_received.size() > 0) begin
      fail($sformatf("ring frame %h with no request %s", ring_received[0].frame, when));
      void'(ring_received.pop_front());
    end
  endtask

  // Send one frame and check what comes back; status is NO_ANSWER for frames passed on
  task automatic ring_frame(bit write, bit done, int status_in, int hop, logic [15:0] address,
                            logic [31:0] data, output int status, output logic [31:0] value);
    logic [63:0] frame;
    logic [63:0] answer;
    logic [63:0] passed;
    bit answered;
    ring_flush("before a request");
    frame = {frame_head(write, done, status_in, hop), address, data};
    ring_drive(frame);
    ring_wait(answered, answer);
    status = NO_ANSWER;
    value = '0;
    if (!answered) begin
      fail($sformatf("no ring frame back for %h", frame));
      return;
    end
    if (done || hop > 0) begin
      passed = frame;
      if (!done) passed[59:56] = 4'(hop - 1);
      if (answer !== passed) fail($sformatf("ring frame %h passed on as %h, expected %h", frame, answer, passed));
      return;
    end
    if (answer[63] !== write || answer[62] !== 1'b1 || answer[59:48] !== 12'h000 || answer[47:32] !== address)
      fail($sformatf("answer %h to request %h", answer, frame));
    status = int'(answer[61:60]);
    value = answer[31:0];
  endtask

  task automatic ring_read(logic [15:0] address, output int status, output logic [31:0] value);
    ring_frame(1'b0, 1'b0, 0, 0, address, '0, status, value);
  endtask

  task automatic ring_write(logic [15:0] address, logic [31:0] data, output int status);
    logic [31:0] unused;
    ring_frame(1'b1, 1'b0, 0, 0, address, data, status, unused);
  endtask

  task automatic expect_read(logic [15:0] address, int status, logic [31:0] value, string what);
    int got_status;
    logic [31:0] got;
    ring_read(address, got_status, got);
    if (got_status != status || (status == STATUS_DONE && got !== value))
      fail($sformatf("%s: read of %h gave status %0d data %h, expected status %0d data %h", what,
                     address, got_status, got, status, value));
  endtask

  task automatic expect_write(logic [15:0] address, logic [31:0] data, int status, string what);
    int got_status;
    ring_write(address, data, got_status);
    if (got_status != status)
      fail($sformatf("%s: write of %h to %h gave status %0d, expected %0d", what, data, address,
                     got_status, status));
  endtask

  task automatic wait_case(longint cycle);
    while (case_now < cycle) @(negedge clk_core);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge clk_ring);
  endtask

  function automatic bit mapped(logic [15:0] address);
    return address <= 16'h0002 || (address >= 16'h0010 && address <= 16'h0016)
           || (address >= ADDRESS_MODULE && address < ADDRESS_MODULE + 16'd128);
  endfunction

  function automatic bit module_address(logic [15:0] address);
    return address >= ADDRESS_MODULE && address < ADDRESS_MODULE + 16'd128;
  endfunction

  // Expected register reads from the case file
  task automatic file_reads();
    logic [87:0] line;
    longint cycle;
    int kind;
    int status;
    int got_status;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] got;
    longint totals [logic [15:0]];
    bit group_open;
    bit group_served;
    int group_busy;
    int groups_served;
    int groups;
    groups = 0;
    groups_served = 0;
    group_open = 1'b0;
    group_served = 1'b0;
    group_busy = 0;
    for (int index = 0; index < SMALL_DEPTH; index++) begin
      line = regs_lines[index];
      cycle = longint'(line[87:56]);
      if (line[87:56] == END_CYCLE) break;
      kind = int'(line[55:52]);
      status = int'(line[51:48]);
      address = line[47:32];
      value = line[31:0];
      wait_case(cycle);

      // Timed reads of a counter while its module_number's last hit drains
      if (kind != READ_QUIET) begin
        if (case_now > cycle + 20) fail($sformatf("timed read of %h sent late", address));
        if (kind == READ_TIMED_FIRST) begin
          if (group_open) begin
            groups++;
            groups_served += group_served;
          end
          group_open = 1'b1;
          group_served = 1'b0;
          group_busy = 0;
        end
        ring_read(address, got_status, got);
        if (got_status == STATUS_BUSY) begin
          if (group_served) fail($sformatf("read of %h busy after an earlier read was served", address));
          group_busy++;
        end else if (got_status != STATUS_DONE) begin
          fail($sformatf("timed read of %h gave status %0d", address, got_status));
        end else if (!group_served) begin
          if (group_busy == 0) fail($sformatf("first timed read of %h was served, expected busy", address));
          if (got !== value) fail($sformatf("read of %h in the first free cycle gave %0d, expected %0d",
                                            address, got, value));
          group_served = 1'b1;
        end else if (got !== value && got !== value - 1) begin
          fail($sformatf("late timed read of %h gave %0d, expected %0d", address, got, value));
        end
        continue;
      end

      ring_read(address, got_status, got);
      if (module_address(address) && loads.size() > 0) begin
        value = loaded_count(address, value);
        $display("read of %h at cycle %0d: status %0d data %h, expected %h", address, ring_sent_cycle, got_status,
                 got, value);
      end
      if (got_status != status || (status == STATUS_DONE && got !== value))
        fail($sformatf("read of %h gave status %0d data %h, model %0d data %h", address, got_status,
                       got, status, value));

      // Own tallies at the end of the case, when nothing moves
      if (cycle >= stim_end && got_status == STATUS_DONE) begin
        totals[address] = longint'(got);
        if (module_address(address)) begin
          if (address[0] && got !== loaded_count(address, 32'(module_cluster_cycles[(address - ADDRESS_MODULE) >> 1].size())))
            fail($sformatf("MODULE_CLUSTERS %h differs from the cluster starts seen", address));
          if (!address[0] && got !== loaded_count(address, 32'(module_hit_cycles[(address - ADDRESS_MODULE) >> 1].size())))
            fail($sformatf("MODULE_HITS %h differs from the hits seen", address));
        end
      end
    end
    if (group_open) begin
      groups++;
      groups_served += group_served;
      if (groups_served != groups) fail($sformatf("%0d of %0d timed read groups never served", groups - groups_served, groups));
      $display("timed counter reads: %0d groups served in the first free cycle", groups_served);
    end

    // Counters against each other and the outputs seen
    if (totals.exists(ADDRESS_STORED) && totals.exists(16'h0014)) begin
      if (totals[16'h0010] + totals[16'h0011] + totals[16'h0012] + totals[16'h0013] + totals[16'h0014] != taken_words)
        fail($sformatf("stored and dropped hits do not add up to the %0d words taken", taken_words));
    end
    if (totals.exists(ADDRESS_STORED) && totals.exists(ADDRESS_TRUNCATED_HITS)
        && totals[ADDRESS_STORED] - totals[ADDRESS_TRUNCATED_HITS] != hits_out)
      fail($sformatf("stored less truncated hits differ from the %0d hits sent", hits_out));
    if (totals.exists(ADDRESS_TRUNCATED_CROSSINGS) && totals[ADDRESS_TRUNCATED_CROSSINGS] != truncated_pulses)
      fail($sformatf("TRUNCATED_CROSSINGS differs from the %0d truncated counts sent", truncated_pulses));
  endtask

  // Counter reads under sustained load
  task automatic counters_load_script();
    int modules [6] = '{FREQUENT, ABSENT, FREQUENT, RARE, ABSENT, RARE};
    int status;
    int module_number;
    int served;
    int busy;
    logic [31:0] value;
    logic [15:0] address;
    longint sent;
    longint low;
    longint high;
    longint gap;
    longint previous;
    longint hit_cycle;
    served = 0;
    busy = 0;
    while (!measuring) @(negedge clk_core);
    wait_case(case_now + 60);
    for (int round = 0; measuring; round++) begin
      module_number = modules[round % 6];
      address = ADDRESS_MODULE + 16'(2 * module_number + (round / 2) % 2);
      ring_read(address, status, value);
      if (!measuring) break;
      sent = ring_sent_cycle;

      // Read served: its count lies between the hits before sending and at the answer
      if (status == STATUS_DONE) begin
        served++;
        low = count_until(module_number, address[0], sent - COUNT_SETTLE_CYCLES);
        high = count_until(module_number, address[0], ring_answer_cycle);
        if (longint'(value) < low || longint'(value) > high)
          fail($sformatf("read of %h under load gave %0d, outside %0d to %0d", address, value, low, high));
        if (module_number == ABSENT)
          fail($sformatf("read of %h served under full load with no hit of its module", address));
      end else if (status == STATUS_BUSY) begin
        busy++;

        // A module_number with a hit every few cycles must be served
        gap = 0;
        previous = sent - 10;
        for (int index = 0; index < module_hit_cycles[module_number].size(); index++) begin
          hit_cycle = module_hit_cycles[module_number][index];
          if (hit_cycle >= sent - 10 && hit_cycle <= ring_answer_cycle) begin
            if (hit_cycle - previous > gap) gap = hit_cycle - previous;
            previous = hit_cycle;
          end
        end
        if (ring_answer_cycle - previous > gap) gap = ring_answer_cycle - previous;
        if (gap <= 20) fail($sformatf("read of %h busy though its module had a hit every %0d cycles", address, gap));
      end else begin
        fail($sformatf("read of %h under load gave status %0d", address, status));
      end
    end
    $display("counter reads under load: %0d served, %0d busy", served, busy);
    if (served == 0 || busy == 0) fail("reads under load were not both served and busy");
  endtask

  // Both resets at their minimum length from the start state, with a read in the first ring cycle after
  task automatic reset_start_script();
    int status;
    logic [31:0] value;
    if (reset_starts.size() < 1 || reset_starts[0] != 0) begin
      fail("case needs a core reset from its first cycle");
      return;
    end
    wait_ring_cycles(RING_RESET_CYCLES);
    ring_read(ADDRESS_ID, status, value);
    if (!(status == STATUS_ERROR || (status == STATUS_DONE && value === PARTITION_ID)))
      fail($sformatf("read of ID in the first ring cycle after the start gave status %0d data %h", status, value));
    $display("read of ID sent in the first ring cycle after the start: status %0d data %h", status, value);
  endtask

  // Outputs before either reset has acted show the start state
  function automatic void check_start_state();
    logic [123:0] outputs;
    outputs = {hit_out_valid, hit_out_data, hit_out_cluster_start, xcnt_valid, xcnt_clusters, xcnt_truncated,
               hist_valid, hist_data, ring_out_frame, ring_out_data};
    $display("start state: hit_out %b %h %b, xcnt %b %h %b, hist %b %h, ring_out %b %h", hit_out_valid,
             hit_out_data, hit_out_cluster_start, xcnt_valid, xcnt_clusters, xcnt_truncated, hist_valid,
             hist_data, ring_out_frame, ring_out_data);
    if (random_start && outputs === '0)
      fail("every output is 0 before the resets acted, so the run did not start from a random state");
  endfunction

  // Core reset at min length alone, ring reset alone, then both together
  task automatic reset_traffic_script();
    int status;
    logic [31:0] value;
    bit answered;
    logic [63:0] answer;
    if (reset_starts.size() < 3) begin
      fail("case needs two core resets after the first");
      return;
    end
    wait_case(reset_starts[1] - 800);
    expect_write(ADDRESS_SCRATCH, 32'h3333_3333, STATUS_DONE, "before core reset");
    wait_case(reset_ends[1] + 200);
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h0, "after core reset");
    expect_write(ADDRESS_SCRATCH, 32'h1111_1111, STATUS_DONE, "before ring reset");

    // Ring reset alone, two words into a write
    wait_case((reset_ends[1] + reset_starts[2]) / 2);
    $display("ring reset alone at cycle %0d", case_now);
    ring_flush("before the ring reset");
    ring_drive({frame_head(1'b1, 1'b0, 0, 0), ADDRESS_SCRATCH, 32'h2222_2222}, 2);
    ring_read(ADDRESS_SCRATCH, status, value);
    if (status != STATUS_DONE || (value !== 32'h1111_1111 && value !== 32'h2222_2222))
      fail($sformatf("read after the ring reset gave status %0d data %h", status, value));

    // Both resets together
    wait_case(reset_starts[2]);
    $display("ring and core reset together at cycle %0d", case_now);
    ring_drive('0, 0);
    wait_case(reset_ends[2] + 200);
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h0, "after both resets");
    expect_read(ADDRESS_ID, STATUS_DONE, PARTITION_ID, "after both resets");
  endtask

  // Core reset falling in each clk_ring cycle of a transfer
  task automatic reset_transfer_script();
    int status;
    int cut_status;
    int offset;
    int kind;
    bit write;
    logic [15:0] address;
    logic [31:0] held;
    logic [31:0] written;
    logic [31:0] marker;
    logic [31:0] value;
    int errors [TRANSFER_KINDS];
    int done_reads;
    errors = '{default: 0};
    done_reads = 0;
    for (int index = 1; index < reset_starts.size(); index++) begin
      offset = (index - 1) / TRANSFER_KINDS - 2;
      kind = (index - 1) % TRANSFER_KINDS;
      write = kind == 0;
      address = kind < 2 ? ADDRESS_SCRATCH : (kind == 2 ? ADDRESS_ID : ADDRESS_UNMAPPED);
      held = 32'hA000_0000 | 32'(index);
      written = 32'hB000_0000 | 32'(index);
      marker = 32'hE000_0000 | 32'(index);
      wait_case(reset_starts[index] - 1000);
      expect_write(ADDRESS_SCRATCH, held, STATUS_DONE, "before core reset");

      // Launch so that the reset falls offset ring cycles after the first word
      // A read carries a marker in its data words, which no done answer may give back.
      wait_case(reset_starts[index] - longint'($rtoi(offset * core_per_ring)) - 1);
      if (write) ring_write(ADDRESS_SCRATCH, written, status);
      else ring_frame(1'b0, 1'b0, 0, 0, address, marker, status, value);
      if (status != STATUS_DONE && status != STATUS_ERROR)
        fail($sformatf("transfer cut by a core reset %0d ring cycles in gave status %0d", offset, status));
      if (address == ADDRESS_UNMAPPED && status != STATUS_ERROR)
        fail($sformatf("read of an unmapped address cut by a core reset %0d ring cycles in gave status %0d",
                       offset, status));

      // Check done reads of SCRATCH against its value before and after the reset, and of ID
      if (!write && status == STATUS_DONE) begin
        done_reads++;
        if (address == ADDRESS_ID && value !== PARTITION_ID)
          fail($sformatf("read of ID cut by a core reset %0d ring cycles in gave %h", offset, value));
        if (address == ADDRESS_SCRATCH && value !== held && value !== 32'h0)
          fail($sformatf("read of SCRATCH cut by a core reset %0d ring cycles in gave %h", offset, value));
      end
      errors[kind] += status == STATUS_ERROR;
      cut_status = status;
      $display("transfer %0d: %s of %h, reset %0d cycles after the first word, status %0d data %h", index,
               write ? "write" : "read", address, reset_starts[index] - ring_sent_cycle, status,
               write ? written : value);

      // The reset clears SCRATCH, and the handshake works again
      wait_case(reset_ends[index] + 150);
      ring_read(ADDRESS_SCRATCH, status, value);
      if (status != STATUS_DONE || (value !== 32'h0 && !(write && cut_status == STATUS_DONE && value === written)))
        fail($sformatf("SCRATCH after a core reset %0d ring cycles into a transfer: status %0d data %h",
                       offset, status, value));
      expect_read(ADDRESS_ID, STATUS_DONE, PARTITION_ID, "after a core reset in a transfer");
    end
    $display("transfers cut by a core reset and answered with an error, of %0d each: %0d writes, %0d SCRATCH reads, %0d ID reads, %0d unmapped reads",
             (reset_starts.size() - 1) / TRANSFER_KINDS, errors[0], errors[1], errors[2], errors[3]);
    $display("reads cut by a core reset and answered done: %0d", done_reads);
  endtask

  // Ring reset falling in each clk_ring cycle of a transfer
  task automatic reset_ring_script();
    int status;
    logic [31:0] value;
    logic [31:0] held;
    logic [31:0] written;
    logic [63:0] frame;
    bit pass;
    int reset_at;
    int answered;
    answered = 0;
    wait_case(300);
    for (int item = 0; item < 17; item++) begin
      pass = item >= 13;
      reset_at = pass ? 2 * (item - 13) + 1 : item;
      held = 32'hC000_0000 | 32'(item);
      written = 32'hD000_0000 | 32'(item);
      expect_write(ADDRESS_SCRATCH, held, STATUS_DONE, "before ring reset");
      frame = pass ? {frame_head(1'b0, 1'b0, 0, 3), ADDRESS_SCRATCH, 32'h0}
                   : {frame_head(1'b1, 1'b0, 0, 0), ADDRESS_SCRATCH, written};
      ring_flush("before a ring reset");
      ring_drive(frame, reset_at);

      // Only an answer completed before the reset acted may come out
      if (ring_received.size() > 0) begin
        answered++;
        if (pass ? ring_received[0].frame !== {frame_head(1'b0, 1'b0, 0, 2), ADDRESS_SCRATCH, 32'h0}
                 : ring_received[0].frame !== {frame_head(1'b1, 1'b1, 0, 0), ADDRESS_SCRATCH, written})
          fail($sformatf("frame %h came out of a transfer cut by a ring reset", ring_received[0].frame));
        void'(ring_received.pop_front());
        if (!pass) held = written;
      end

      // A read in the first cycle after the reset ends
      ring_read(ADDRESS_SCRATCH, status, value);
      if (status != STATUS_DONE || (value !== held && (pass || value !== written)))
        fail($sformatf("read after a ring reset %0d ring cycles into a transfer: status %0d data %h",
                       reset_at, status, value));
      wait_ring_cycles(30);
      ring_flush("after a ring reset");
    end
    $display("transfers cut by a ring reset: %0d answered before the reset", answered);
  endtask

  // Ring reset in each clk_ring cycle of a module-counter read that waits under sustained load
  task automatic reset_counter_script();
    int status;
    int answered;
    logic [31:0] value;
    logic [15:0] address;
    logic [63:0] answer;
    address = ADDRESS_MODULE + 16'(2 * ABSENT);
    answer = {frame_head(1'b0, 1'b1, STATUS_BUSY, 0), address, 32'h0};
    answered = 0;
    while (!measuring) @(negedge clk_core);
    expect_write(ADDRESS_SCRATCH, 32'h6666_0001, STATUS_DONE, "before the ring resets");
    expect_read(address, STATUS_BUSY, '0, "under load, with no ring reset");
    for (int reset_at = 0; reset_at < 22; reset_at++) begin
      ring_flush("before a ring reset");
      ring_drive({frame_head(1'b0, 1'b0, 0, 0), address, 32'h0}, reset_at);

      // Only the busy answer, and only if it left before the reset acted
      if (ring_received.size() > 0) begin
        answered++;
        if (ring_received[0].frame !== answer)
          fail($sformatf("frame %h came out of a counter read cut by a ring reset", ring_received[0].frame));
        void'(ring_received.pop_front());
      end

      // A read in the first cycle after the reset ends
      ring_read(ADDRESS_SCRATCH, status, value);
      if (status != STATUS_DONE || value !== 32'h6666_0001)
        fail($sformatf("read of SCRATCH after a ring reset %0d ring cycles into a counter read: status %0d data %h",
                       reset_at, status, value));
      wait_ring_cycles(20);
      ring_flush("after a ring reset");
    end
    if (!measuring) fail("the load ended before the last ring reset");
    $display("counter reads cut by a ring reset: %0d answered busy before the reset", answered);
  endtask

  // Requests during a long core reset and right after it
  task automatic reset_long_script();
    int status;
    logic [31:0] value;
    wait_case(400);
    expect_write(ADDRESS_SCRATCH, 32'h5A5A_0001, STATUS_DONE, "before core reset");
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h5A5A_0001, "before core reset");
    wait_case(reset_starts[1] + 90);
    expect_read(ADDRESS_ID, STATUS_ERROR, '0, "in core reset");
    expect_write(ADDRESS_SCRATCH, 32'h1234_5678, STATUS_ERROR, "in core reset");
    expect_read(ADDRESS_MODULE, STATUS_ERROR, '0, "in core reset");
    expect_read(ADDRESS_STORED, STATUS_ERROR, '0, "in core reset");
    expect_read(16'h0003, STATUS_ERROR, '0, "in core reset");
    ring_frame(1'b0, 1'b0, 0, 2, ADDRESS_ID, 32'h0, status, value);
    ring_frame(1'b1, 1'b1, 0, 0, ADDRESS_SCRATCH, 32'h7777_7777, status, value);
    if (case_now >= reset_ends[1]) fail("core reset ended before its requests");

    // First ring cycle after the reset ends
    wait_case(reset_ends[1]);
    ring_read(ADDRESS_ID, status, value);
    if (!(status == STATUS_ERROR || (status == STATUS_DONE && value === PARTITION_ID)))
      fail($sformatf("read of ID right after core reset gave status %0d data %h", status, value));
    wait_case(reset_ends[1] + 200);
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h0, "after core reset");
    ring_read(ADDRESS_STATUS, status, value);
    if (status != STATUS_DONE || value[0] !== 1'b1 || value[31:2] !== '0)
      fail($sformatf("STATUS after core reset: status %0d data %h", status, value));
  endtask

  // Reads around the end of a core reset, sorted by when they were sent
  typedef struct {
    longint offset;
    int rank;
    bit counter;
  } sweep_t;

  task automatic reset_sweep_script();
    sweep_t results [$];
    int status;
    int rank;
    int busy;
    int not_ended;
    bit counter;
    longint offset;
    logic [31:0] value;
    busy = 0;
    not_ended = 0;
    for (int index = 1; index < reset_starts.size(); index++) begin
      counter = index % 2;
      offset = -60 + 6 * ((index - 1) / 2);
      wait_case(reset_ends[index] + offset);
      if (counter) ring_read(ADDRESS_MODULE + 16'd14, status, value);
      else ring_read(ADDRESS_STATUS, status, value);

      // Rank 0: core in reset, 1: sweep running, 2: sweep ended
      rank = 0;
      if (status == STATUS_ERROR) rank = 0;
      else if (counter && status == STATUS_BUSY) rank = 1;
      else if (counter && status == STATUS_DONE && value === 32'h0) rank = 2;
      else if (!counter && status == STATUS_DONE && value[31:1] === '0) rank = value[0] ? 2 : 1;
      else fail($sformatf("read %0d cycles after a core reset gave status %0d data %h", offset, status, value));
      busy += counter && rank == 1;
      not_ended += !counter && rank == 1;
      results.push_back('{ring_sent_cycle - reset_ends[index], rank, counter});
    end
    foreach (results[first])
      foreach (results[second])
        if (results[first].offset + 4 < results[second].offset && results[first].rank > results[second].rank)
          fail($sformatf("read sent %0d cycles after a core reset ranks %0d, one sent at %0d ranks %0d",
                         results[first].offset, results[first].rank, results[second].offset, results[second].rank));
    $display("reads after core reset: %0d counter reads busy, %0d STATUS reads before the sweep ended",
             busy, not_ended);
  endtask

  // Every register, its access and the frames that only pass
  task automatic registers_script();
    logic [15:0] read_only [11] = '{16'h0000, 16'h0002, 16'h0010, 16'h0011, 16'h0012, 16'h0013, 16'h0014,
                                    16'h0015, 16'h0016, 16'h0100, 16'h017F};
    logic [31:0] patterns [6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h1234_5678,
                                  32'h8000_0001};
    logic [15:0] bases [6] = '{16'h0000, 16'h0001, 16'h0002, 16'h0016, 16'h0100, 16'h017F};
    logic [15:0] extra [8] = '{16'h0003, 16'h000F, 16'h0017, 16'h00FF, 16'h0180, 16'h01FF, 16'hFFFF, 16'h8001};
    logic [15:0] address;
    logic [31:0] value;
    int status;
    int unmapped;

    // Values after the first reset, before and after the first boundary
    wait_case(200);
    expect_read(ADDRESS_STATUS, STATUS_DONE, 32'h1, "after reset");
    expect_read(ADDRESS_ID, STATUS_DONE, PARTITION_ID, "after reset");
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h0, "after reset");
    for (int index = 2; index < 9; index++) expect_read(read_only[index], STATUS_DONE, 32'h0, "after reset");
    wait_case(first_boundary + 10);
    expect_read(ADDRESS_STATUS, STATUS_DONE, 32'h3, "after the first boundary");
    expect_write(ADDRESS_SCRATCH, 32'hCAFE_F00D, STATUS_DONE, "before core reset");
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'hCAFE_F00D, "before core reset");
    if (reset_starts.size() < 2 || case_now >= reset_starts[1]) fail("case needs a core reset after the first accesses");

    // Everything again after a core reset
    wait_case(reset_ends[1] + 150);
    $display("register values after core reset");
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, 32'h0, "after core reset");
    expect_read(ADDRESS_STATUS, STATUS_DONE, 32'h1, "after core reset");
    expect_read(ADDRESS_ID, STATUS_DONE, PARTITION_ID, "after core reset");
    for (int index = 2; index < 9; index++) expect_read(read_only[index], STATUS_DONE, 32'h0, "after core reset");
    for (int index = 0; index < 128; index++)
      expect_read(ADDRESS_MODULE + 16'(index), STATUS_DONE, 32'h0, "after core reset");

    // SCRATCH holds what is written
    $display("SCRATCH patterns");
    foreach (patterns[index]) begin
      expect_write(ADDRESS_SCRATCH, patterns[index], STATUS_DONE, "SCRATCH");
      expect_read(ADDRESS_SCRATCH, STATUS_DONE, patterns[index], "SCRATCH");
    end

    // Writes to read-only registers fail and change nothing
    $display("writes to read-only registers");
    foreach (read_only[index]) begin
      expect_write(read_only[index], 32'hFFFF_FFFF, STATUS_ERROR, "read-only");
      expect_read(read_only[index], STATUS_DONE,
                  read_only[index] == ADDRESS_ID ? PARTITION_ID : (read_only[index] == ADDRESS_STATUS ? 32'h1 : 32'h0),
                  "after a write to a read-only register");
    end

    // Unmapped addresses, one bit away from mapped ones
    $display("unmapped addresses");
    unmapped = 0;
    foreach (bases[base])
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        address = bases[base] ^ (16'h1 << bit_index);
        if (mapped(address)) continue;
        unmapped++;
        expect_read(address, STATUS_ERROR, '0, "unmapped");
        expect_write(address, 32'h0BAD_F00D, STATUS_ERROR, "unmapped");
      end
    foreach (extra[index]) begin
      unmapped++;
      expect_read(extra[index], STATUS_ERROR, '0, "unmapped");
      expect_write(extra[index], 32'h0BAD_F00D, STATUS_ERROR, "unmapped");
    end
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, patterns[5], "after writes to unmapped addresses");
    $display("%0d unmapped addresses answered", unmapped);

    // Frames for other nodes, and frames already done, pass without an access
    $display("frames passed on");
    for (int hop = 1; hop < 16; hop++)
      ring_frame(1'(hop % 2), 1'b0, 0, hop, hop % 3 == 0 ? ADDRESS_SCRATCH : 16'(hop * 16'h1111),
                 32'h0F0F_0000 | 32'(hop), status, value);
    for (int code = 0; code < 4; code++) begin
      ring_frame(1'b1, 1'b1, code, 0, ADDRESS_SCRATCH, 32'hDEAD_0000 | 32'(code), status, value);
      ring_frame(1'b0, 1'b1, code, code, ADDRESS_ID, 32'h1357_9BDF, status, value);
    end
    expect_read(ADDRESS_SCRATCH, STATUS_DONE, patterns[5], "after frames passed on");
  endtask

  task automatic ring_script();
    case (case_name)
      "counters_load": counters_load_script();
      "reset_start": reset_start_script();
      "reset_traffic": reset_traffic_script();
      "reset_transfer": reset_transfer_script();
      "reset_ring": reset_ring_script();
      "reset_counter": reset_counter_script();
      "reset_long": reset_long_script();
      "reset_sweep": reset_sweep_script();
      "registers": registers_script();
      default: ;
    endcase
  endtask

  // One case: core stimulus and checks, ring script and reads, side by side
  task automatic run_case(string name);
    load_case(name);
    measuring = 1'b0;
    foreach (driven_known[index]) driven_known[index] = 1'b0;
    own_reset();
    worst_latency = -1;

    // A case from the start state drives its first cycle before the first clk_core edge
    if (name == "reset_start") begin
      #(START_NS);
      check_start_state();
    end else begin
      @(negedge clk_core);
    end
    case_base = core_cycle;
    fork
      begin
        core_step();
        while (!(stim_done && ring_done)) begin
          @(negedge clk_core);
          core_step();
        end
      end
      begin
        ring_script();
        file_reads();
        wait_case(stim_end);
        ring_done = 1'b1;
      end
    join

    // Every expected event seen
    if (out_lines[out_index][99:68] != END_CYCLE) fail($sformatf("hit_out event %0d never seen", out_index));
    if (xcnt_lines[xcnt_index][43:12] != END_CYCLE) fail($sformatf("xcnt event %0d never seen", xcnt_index));
    if (hist_lines[hist_index][63:32] != END_CYCLE) fail($sformatf("hist event %0d never seen", hist_index));
    ring_flush("at the end of the case");
    if (loads.size() > 0) check_loads();
    $display("case %s done at cycle %0d: %0d hits, %0d crossing counts, %0d bins checked, %0d failures",
             name, case_now, out_index, xcnt_index, hist_index, failures);
  endtask

  // Runs
  string cases [$];

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";

    // Give +start=random together with the simulator's random start (+verilator+rand+reset+2 in Verilator).
    // The run then holds only the case that starts from that state.
    random_start = $test$plusargs("start=random");
    case (test_name)
      "workload": cases = '{"workload"};
      "window": cases = '{"window"};
      "deadline": cases = '{"deadline"};
      "counters": cases = '{"counters_load", "counters_last"};
      "drops": cases = '{"drops"};
      "clusters": cases = '{"clusters"};
      "histogram": cases = '{"histogram"};
      "resets": begin
        if (random_start) cases = '{"reset_start"};
        else cases = '{"reset_start", "reset_traffic", "reset_transfer", "reset_ring", "reset_counter",
                       "reset_long", "reset_sweep"};
      end
      "registers": cases = '{"registers"};
      "counter_wrap": cases = '{"counter_wrap"};
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase

    // Give counter_wrap the back-door loads that carry its counts across bit 26 and 2^32
    read_loads();
    if (test_name == "counter_wrap" && loads.size() == 0)
      fail("counter_wrap needs back-door loads of the module counter memory (+backdoor_scope, +backdoor_load_0)");
    $display("test %s: clk_core %0.3f ns, clk_ring %0.1f ns, %0d cases", test_name, core_period_ns,
             RING_PERIOD_NS, cases.size());

    // Release the ring reset after its minimum length when the first case starts from the start state
    if (cases[0] == "reset_start") begin
      fork
        begin
          repeat (RING_RESET_CYCLES) @(negedge clk_ring);
          rst_ring_n <= 1'b1;
        end
      join_none
    end else begin
      repeat (5) @(negedge clk_ring);
      rst_ring_n <= 1'b1;
    end

    foreach (cases[index]) run_case(cases[index]);

    // Figures
    if (measure_total_cycles > 0) begin
      $display("FIGURE hit_throughput_permille %0d", measure_total_hits * 1000 / measure_total_cycles);
      $display("sustained load: %0d hits in %0d cycles", measure_total_hits, measure_total_cycles);
    end
    if (test_name == "workload") begin
      $display("window latency counted at the top's east pins, one register after hit_out");
      $display("FIGURE window_latency_cycles %0d", worst_latency + 1);
    end

    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d checks failed", failures);
    end
    $finish;
  end

endmodule
