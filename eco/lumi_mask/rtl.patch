Luminosity partition mask, RTL

--- a/rtl/top/pcc_lumi_adder.sv
+++ b/rtl/top/pcc_lumi_adder.sv
@@ -7,6 +7,7 @@
   input        [7:0][5:0] xcnt_clusters,
   input        [7:0]      xcnt_truncated,
   input        [11:0]     crossing,
+  input        [7:0]      lumi_mask,
   output logic            lumi_valid,
   output logic [11:0]     lumi_bx,
   output logic [8:0]      lumi_clusters,
@@ -16,6 +17,7 @@
   localparam logic [11:0] CROSSINGS = 12'd3564;
   localparam logic [11:0] REPORT_DISTANCE = 12'd16;
 
+  logic [7:0]      counted;
   logic [7:0]      count_valid;
   logic [7:0][5:0] count_clusters;
   logic [7:0]      count_truncated;
@@ -25,6 +27,9 @@
   logic [8:0]      cluster_sum;
 
   // Count registers
+  // Mask the counts and not their valid, so that every crossing is still reported.
+  assign counted = xcnt_valid & lumi_mask;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       count_valid <= '0;
@@ -32,10 +37,10 @@
       count_truncated <= '0;
     end else begin
       count_valid <= xcnt_valid;
-      count_truncated <= xcnt_valid & xcnt_truncated;
+      count_truncated <= counted & xcnt_truncated;
 
       for (int p = 0; p < 8; p++) begin
-        count_clusters[p] <= xcnt_valid[p] ? xcnt_clusters[p] : 6'd0;
+        count_clusters[p] <= counted[p] ? xcnt_clusters[p] : 6'd0;
       end
     end
   end
--- a/rtl/top/pcc_top.sv
+++ b/rtl/top/pcc_top.sv
@@ -55,6 +55,7 @@
   logic             readout_early_end;
   logic [7:0]       chip_id;
   logic [11:0]      nibble_orbits_m1;
+  logic [7:0]       lumi_mask;
 
   logic [7:0]       partition_hit_valid;
   logic [7:0][63:0] partition_hit_data;
@@ -364,6 +365,7 @@
     .xcnt_clusters  (xcnt_clusters),
     .xcnt_truncated (xcnt_truncated),
     .crossing       (crossing),
+    .lumi_mask      (lumi_mask),
     .lumi_valid     (lumi_valid),
     .lumi_bx        (lumi_bx),
     .lumi_clusters  (lumi_clusters),
@@ -443,7 +445,8 @@
     .sync_error       (sync_error),
     .nibble           (nibble),
     .chip_id          (chip_id),
-    .nibble_orbits_m1 (nibble_orbits_m1)
+    .nibble_orbits_m1 (nibble_orbits_m1),
+    .lumi_mask        (lumi_mask)
   );
 
 
--- a/rtl/top/pcc_top_regs.sv
+++ b/rtl/top/pcc_top_regs.sv
@@ -14,11 +14,13 @@
   input               sync_error,
   input        [15:0] nibble,
   output logic [7:0]  chip_id,
-  output logic [11:0] nibble_orbits_m1
+  output logic [11:0] nibble_orbits_m1,
+  output logic [7:0]  lumi_mask
 );
 
   localparam logic [31:0] ID_VALUE = 32'h50434300;
   localparam logic [11:0] NIBBLE_ORBITS_M1_RESET = 12'd4095;
+  localparam logic [7:0] LUMI_MASK_RESET = 8'hFF;
 
   localparam logic [15:0] ADDRESS_ID = 16'h0000;
   localparam logic [15:0] ADDRESS_SCRATCH = 16'h0001;
@@ -27,6 +29,7 @@
   localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
   localparam logic [15:0] ADDRESS_SYNC_ERRORS = 16'h0005;
   localparam logic [15:0] ADDRESS_NIBBLE = 16'h0006;
+  localparam logic [15:0] ADDRESS_LUMI_MASK = 16'h0007;
 
   localparam logic [1:0] STATUS_DONE = 2'd0;
   localparam logic [1:0] STATUS_ERROR = 2'd1;
@@ -61,6 +64,10 @@
       ADDRESS_STATUS: read_value = {31'd0, timebase_running};
       ADDRESS_SYNC_ERRORS: read_value = sync_errors;
       ADDRESS_NIBBLE: read_value = {16'd0, nibble};
+      ADDRESS_LUMI_MASK: begin
+        read_value = {24'd0, lumi_mask};
+        writable = 1'b1;
+      end
       default: readable = 1'b0;
     endcase
   end
@@ -73,6 +80,7 @@
       scratch <= 32'd0;
       chip_id <= 8'd0;
       nibble_orbits_m1 <= NIBBLE_ORBITS_M1_RESET;
+      lumi_mask <= LUMI_MASK_RESET;
     end else begin
       if (write_strobe && (reg_address == ADDRESS_SCRATCH)) begin
         scratch <= reg_write_data;
@@ -85,6 +93,10 @@
       if (write_strobe && (reg_address == ADDRESS_NIBBLE_ORBITS_M1)) begin
         nibble_orbits_m1 <= reg_write_data[11:0];
       end
+
+      if (write_strobe && (reg_address == ADDRESS_LUMI_MASK)) begin
+        lumi_mask <= reg_write_data[7:0];
+      end
     end
   end
 
