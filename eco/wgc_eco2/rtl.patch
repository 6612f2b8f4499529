--- a/rtl/wgc_regs.sv
+++ b/rtl/wgc_regs.sv
@@ -1,5 +1,11 @@
 // Registers and core control
-module wgc_regs import wgc_pkg::*; (
+module wgc_regs import wgc_pkg::*; #(
+  parameter int LANES = 2,
+  parameter int BAND_ROWS = 4,
+  parameter int COLUMNS = 128,
+  parameter int SLOT_BANKS = 8,
+  parameter int BUCKET_PIXELS = 32
+) (
   input  logic clk_core,
   input  logic clk_reg,
   input  logic core_rst_n,
@@ -46,11 +52,26 @@
   localparam logic [9:0] ADDRESS_CHORD_TOL = 10'h5;
   localparam logic [9:0] ADDRESS_FACING_TOL = 10'h6;
   localparam logic [9:0] ADDRESS_VERSION = 10'h7;
+  localparam logic [9:0] ADDRESS_CONFIG = 10'h10;
 
-  localparam logic [31:0] VERSION = 32'h5747_0002;
+  localparam logic [31:0] VERSION = 32'h5747_0003;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
+  // Sizes the block was built with
+  localparam logic [31:0] CONFIG = {8'(BUCKET_PIXELS), 8'(SLOT_BANKS), 8'(COLUMNS), 4'(BAND_ROWS),
+                                    4'(LANES)};
+
+  // Check that every size fits its field, and that the two-lane build reads as documented
+  if (LANES > 15 || BAND_ROWS > 15 || COLUMNS > 255 || SLOT_BANKS > 255 || BUCKET_PIXELS > 255)
+  begin : g_config_range
+    $error("a size does not fit its CONFIG field: %0d %0d %0d %0d %0d", LANES, BAND_ROWS,
+           COLUMNS, SLOT_BANKS, BUCKET_PIXELS);
+  end
+  if (LANES == 2 && CONFIG != 32'h2008_8042) begin : g_config_value
+    $error("CONFIG is %08h with two lanes, not 20088042", CONFIG);
+  end
+
   localparam rules_t RULES_RESET = '{
     width_min: 8'd16,
     gap_min: 8'd16,
@@ -186,6 +207,7 @@
       ADDRESS_CHORD_TOL: read_word = {24'd0, rules.chord_tol};
       ADDRESS_FACING_TOL: read_word = {24'd0, rules.facing_tol};
       ADDRESS_VERSION: read_word = VERSION;
+      ADDRESS_CONFIG: read_word = CONFIG;
       default: begin
         if (ar_word[9:3] == 7'd1) begin
           read_word = counter_next[ar_word[2:0]];
--- a/rtl/wgc.sv
+++ b/rtl/wgc.sv
@@ -73,44 +73,6 @@
   logic core_run;
   logic core_start;
 
-  wgc_regs u_regs (
-    .clk_core(clk_core),
-    .clk_reg(clk_reg),
-    .core_rst_n(core_rst_n),
-    .reg_rst_n(reg_rst_n),
-    .s_axi_awvalid(s_axi_awvalid),
-    .s_axi_awready(s_axi_awready),
-    .s_axi_awaddr(s_axi_awaddr),
-    .s_axi_awprot(s_axi_awprot),
-    .s_axi_wvalid(s_axi_wvalid),
-    .s_axi_wready(s_axi_wready),
-    .s_axi_wdata(s_axi_wdata),
-    .s_axi_wstrb(s_axi_wstrb),
-    .s_axi_bvalid(s_axi_bvalid),
-    .s_axi_bready(s_axi_bready),
-    .s_axi_bresp(s_axi_bresp),
-    .s_axi_arvalid(s_axi_arvalid),
-    .s_axi_arready(s_axi_arready),
-    .s_axi_araddr(s_axi_araddr),
-    .s_axi_arprot(s_axi_arprot),
-    .s_axi_rvalid(s_axi_rvalid),
-    .s_axi_rready(s_axi_rready),
-    .s_axi_rdata(s_axi_rdata),
-    .s_axi_rresp(s_axi_rresp),
-    .core_idle(core_idle),
-    .point_count(point_count),
-    .segment_count(segment_count),
-    .candidate_count(candidate_count),
-    .width_count(width_count),
-    .gap_count(gap_count),
-    .refused_count(refused_count),
-    .out_of_band_count(out_of_band_count),
-    .stall_count(stall_count),
-    .core_rules(core_rules),
-    .core_run(core_run),
-    .core_start(core_start)
-  );
-
   // Fitter
   logic seg_valid;
   logic seg_ready;
@@ -274,6 +236,58 @@
     .idle(reporter_idle)
   );
 
+  // Register block, told the sizes the units above are built with
+  // A point's x is in 1/8 pixel. Its low bits, as a record holds them, place it in its bucket,
+  // the bits above give the column, and a slot bank address is the row slot over the column.
+  localparam int EighthBits = 3;
+  localparam int BucketBits = $bits(pair.filed.ax);
+  localparam int ColumnBits = $bits(seg.ax) - BucketBits;
+  localparam int SlotBits = $bits(ram_addr) - ColumnBits;
+
+  wgc_regs #(
+    .LANES(LANES),
+    .BAND_ROWS(2 ** SlotBits),
+    .COLUMNS(2 ** ColumnBits),
+    .SLOT_BANKS($bits(bank_write)),
+    .BUCKET_PIXELS(2 ** (BucketBits - EighthBits))
+  ) u_regs (
+    .clk_core(clk_core),
+    .clk_reg(clk_reg),
+    .core_rst_n(core_rst_n),
+    .reg_rst_n(reg_rst_n),
+    .s_axi_awvalid(s_axi_awvalid),
+    .s_axi_awready(s_axi_awready),
+    .s_axi_awaddr(s_axi_awaddr),
+    .s_axi_awprot(s_axi_awprot),
+    .s_axi_wvalid(s_axi_wvalid),
+    .s_axi_wready(s_axi_wready),
+    .s_axi_wdata(s_axi_wdata),
+    .s_axi_wstrb(s_axi_wstrb),
+    .s_axi_bvalid(s_axi_bvalid),
+    .s_axi_bready(s_axi_bready),
+    .s_axi_bresp(s_axi_bresp),
+    .s_axi_arvalid(s_axi_arvalid),
+    .s_axi_arready(s_axi_arready),
+    .s_axi_araddr(s_axi_araddr),
+    .s_axi_arprot(s_axi_arprot),
+    .s_axi_rvalid(s_axi_rvalid),
+    .s_axi_rready(s_axi_rready),
+    .s_axi_rdata(s_axi_rdata),
+    .s_axi_rresp(s_axi_rresp),
+    .core_idle(core_idle),
+    .point_count(point_count),
+    .segment_count(segment_count),
+    .candidate_count(candidate_count),
+    .width_count(width_count),
+    .gap_count(gap_count),
+    .refused_count(refused_count),
+    .out_of_band_count(out_of_band_count),
+    .stall_count(stall_count),
+    .core_rules(core_rules),
+    .core_run(core_run),
+    .core_start(core_start)
+  );
+
   assign core_idle = fitter_idle && writer_idle && query_idle && (&lane_idle) && reporter_idle;
 
   // Scan chains are stitched after synthesis
