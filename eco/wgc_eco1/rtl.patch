--- a/rtl/wgc_regs.sv
+++ b/rtl/wgc_regs.sv
@@ -47,7 +47,7 @@
   localparam logic [9:0] ADDRESS_FACING_TOL = 10'h6;
   localparam logic [9:0] ADDRESS_VERSION = 10'h7;
 
-  localparam logic [31:0] VERSION = 32'h5747_0001;
+  localparam logic [31:0] VERSION = 32'h5747_0002;
   localparam logic [1:0] RESP_OKAY = 2'd0;
   localparam logic [1:0] RESP_SLVERR = 2'd2;
 
@@ -272,6 +272,12 @@
   core_state_t core_state;
   logic [1:0] wait_count;
 
+  // The start: the last cycle of the wait, with the enable still high.
+  // At its end the core runs (below) and the counters clear.
+  logic starting;
+
+  assign starting = core_state == CORE_WAIT && wait_count == 2'd3 && enable_sync;
+
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       core_state <= CORE_STOPPED;
@@ -326,11 +332,18 @@
   assign counter_next[6] = counter[6] + 32'(out_of_band_count);
   assign counter_next[7] = counter[7] + 32'(stall_count);
 
+  // Each start clears the counters, so that they count one image. No count
+  // falls in the cycle of the start: the core has taken no point since it was
+  // last idle, and is not yet running.
   always_ff @(posedge clk_core or negedge core_rst_n) begin
     if (!core_rst_n) begin
       for (int index = 0; index < 8; index++) begin
         counter[index] <= 32'd0;
       end
+    end else if (starting) begin
+      for (int index = 0; index < 8; index++) begin
+        counter[index] <= 32'd0;
+      end
     end else begin
       for (int index = 0; index < 8; index++) begin
         counter[index] <= counter_next[index];
