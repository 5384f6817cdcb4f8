// Citadel-PCC top testbench package
`timescale 1ns/100fs

package pcc_top_tb_pkg;

  // Schedule
  localparam int EVENT_SLOTS = 65536;
  localparam real WATCHDOG_NS = 3.0e6;
  localparam int RESET_CYCLES = 71;
  localparam int PACKET_WORDS = 1 + 3564 * 8 + 1;
  localparam logic [31:0] SIGNATURE_BASIS = 32'h811C9DC5;

  // Ring
  localparam int RING_WAIT = 3000;
  localparam int RING_BOUND = 2000;
  localparam int RING_SETTLE = 12;
  localparam int RESET_GRACE_EDGES = 3;
  localparam int TIMEOUT_SLACK = 16;
  localparam int TIMEOUT_POLLS = 60;
  localparam int HELD_CYCLES = 30;
  localparam int HELD_POLLS = 8;
  localparam int unsigned NO_RESET = 32'hFFFFFFFF;
  localparam real RING_PERIOD_NS = 20.0;
  localparam logic [31:0] TOP_SCRATCH = 32'h5C0A_0000;
  localparam logic [31:0] PARTITION3_SCRATCH = 32'h5C03_3333;
  localparam logic [31:0] PARTITION5_SCRATCH = 32'h5C05_5555;
  localparam logic [3:0] STATUS_DONE_OR_ERROR = 4'h4;
  localparam logic [3:0] STATUS_DONE_OR_BUSY = 4'h5;
  localparam logic [3:0] STATUS_ANY = 4'hF;

  // A read still carries its write data round the ring. This value looks like
  // a done word, so any part of the frame that a node lets through comes back
  // to the master and must not stop the time-out.
  localparam logic [31:0] TIMEOUT_READ_DATA = 32'h4000_5A5A;

  // Module counter busy limit
  localparam int LIMIT_WAIT_CYCLES = 64;
  localparam logic [5:0] LIMIT_MODULE = 6'd40;
  localparam int LIMIT_SETTLE_CROSSINGS = 18;
  localparam int LIMIT_PLAN_EDGES = 40;
  localparam int LIMIT_CALIBRATION_READS = 6;
  localparam int LIMIT_PASSES = 2;
  localparam int LIMIT_DROP_WORDS = 8;
  localparam int HIT_HISTORY = 4096;

  // Times in units of 0.1 ps, the bench's time precision
  localparam real UNITS_PER_NS = 10000.0;
  localparam longint RING_PERIOD_UNITS = 200000;

  // Scan shift at 100 MHz
  localparam int SHIFT_CYCLES = 1024;
  localparam int SHIFT_SETTLE_CYCLES = 2;
  localparam int SHIFT_TAIL_CYCLES = 256;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam logic [7:0] RTL_SCAN_OUT = 8'h00;

  // Event codes
  localparam logic [7:0] OP_TRAFFIC = 8'h01;
  localparam logic [7:0] OP_BC0 = 8'h02;
  localparam logic [7:0] OP_OC0 = 8'h03;
  localparam logic [7:0] OP_HIT = 8'h04;
  localparam logic [7:0] OP_CORE_RESET = 8'h05;
  localparam logic [7:0] OP_RING_RESET = 8'h06;
  localparam logic [7:0] OP_RING = 8'h07;
  localparam logic [7:0] OP_CHECK = 8'h08;
  localparam logic [7:0] OP_CARE = 8'h09;
  localparam logic [7:0] OP_BURST = 8'h0A;
  localparam logic [7:0] OP_PACKET = 8'h0B;
  localparam logic [7:0] OP_BIN = 8'h0C;
  localparam logic [7:0] OP_LUMI = 8'h0D;
  localparam logic [7:0] OP_WINDOW = 8'h0E;
  localparam logic [7:0] OP_SAME_START = 8'h0F;
  localparam logic [7:0] OP_EPOCH = 8'h10;
  localparam logic [7:0] OP_TIMEOUT = 8'h11;
  localparam logic [7:0] OP_SWEEP = 8'h12;
  localparam logic [7:0] OP_END = 8'h13;
  localparam logic [7:0] OP_HELD = 8'h14;
  localparam logic [7:0] OP_LIMIT = 8'h15;

  // Traffic modes
  localparam logic [7:0] MODE_STREAM = 8'd1;
  localparam logic [7:0] MODE_RANDOM = 8'd2;
  localparam logic [7:0] MODE_PAIRS = 8'd3;
  localparam int SLOT_HITS = 32;

  typedef struct packed {
    logic [31:0] cycle;
    logic [7:0]  op;
    logic [7:0]  unit;
    logic [15:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [63:0] d;
  } event_t;

  typedef struct packed {
    logic [7:0]  mode;
    logic [31:0] seed;
    logic [7:0]  module_base;
    logic [7:0]  module_mask;
    logic [9:0]  rowcol_mask;
    logic [7:0]  lag;
    logic [4:0]  valid_level;
  } traffic_t;

  typedef struct {
    logic [7:0]  kind;
    bit          write;
    logic [3:0]  node;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [3:0]  expect_status;
    logic [31:0] expect_data;
    logic [31:0] mask;
    int unsigned request_cycle;
    int unsigned epoch;
  } ring_request_t;

  // Integer hash, repeated in the model
  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB352D;
    x = x ^ (x >> 15);
    x = x * 32'h846CA68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] fold32(input logic [31:0] signature, input logic [31:0] value);
    return (signature ^ value) * 32'h01000193;
  endfunction

  // Reflected CRC-32, one word least significant byte first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [31:0] word);
    logic [31:0] c = crc;
    for (int i = 0; i < 32; i++)
      c = (c >> 1) ^ ((c[0] ^ word[i]) ? 32'hEDB88320 : 32'h0);
    return c;
  endfunction

  function automatic logic [63:0] hit_word(input int unsigned crossing, input logic [31:0] h, input traffic_t t,
                                           input int p, input int unsigned count);
    logic [5:0]  module_number = 6'((t.module_base + (h[7:0] & t.module_mask)) & 8'h3F);
    logic [9:0]  row = h[17:8] & t.rowcol_mask;
    logic [9:0]  column = h[27:18] & t.rowcol_mask;
    logic [25:0] flags = {3'(p), 23'(count)};
    return {12'(crossing), module_number, row, column, flags};
  endfunction

endpackage
