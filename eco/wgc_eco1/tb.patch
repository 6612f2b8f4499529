--- a/tb/wgc_tb.sv
+++ b/tb/wgc_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDR_POINTS = 12'h020;
   localparam logic [11:0] ADDR_SEGMENTS = 12'h024;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h03C;
-  localparam logic [31:0] VERSION_VALUE = 32'h5747_0001;
+  localparam logic [31:0] VERSION_VALUE = 32'h5747_0002;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -148,6 +148,7 @@
   logic [63:0] case_points [MAX_POINTS];
   logic [63:0] case_reports [MAX_REPORTS];
   logic [63:0] case_counts [8];
+  logic [63:0] image_counts [1 + 7 * MAX_RULE_WORDS];
   int rule_sets = 0;
   int point_count = 0;
   int report_count = 0;
@@ -164,11 +165,18 @@
 
   // Stream bookkeeping, cleared by the core reset
   longint points_taken = 0;
-  longint stall_count = 0;
   longint first_point_cycle = -1;
   longint last_point_cycle = -1;
   realtime first_point_time = 0;
 
+  // Image bookkeeping, cleared by the core reset and at each start, like the counters
+  longint image_points = 0;
+  longint stall_count = 0;
+  bit core_stopped = 1'b1;
+  int starts_seen = 0;
+  realtime start_time = 0;
+  longint last_image_stalls = 0;
+
   // Cycle of the last STATUS read that matched
   longint idle_cycle = 0;
 
@@ -209,6 +217,8 @@
   longint read_taken_cycle = 0;
   longint points_at_read_taken = 0;
   longint points_at_read_data = 0;
+  longint stalls_at_read_taken = 0;
+  longint stalls_at_read_data = 0;
 
   // Segment counter samples
   longint sample_cycle [MAX_SAMPLES];
@@ -288,6 +298,7 @@
   always @(negedge clk_core) begin
     if (!rst_core_n) begin
       points_taken = 0;
+      image_points = 0;
       stall_count = 0;
       first_point_cycle = -1;
       core_release_age = 0;
@@ -295,6 +306,19 @@
       core_release_age++;
     end
 
+    // Take the first opening of pt_ready after the core stopped as a start, which clears the
+    // counters at the edge before this sample
+    if (!rst_core_n || (!enable_view && cycle > stop_cycle + STOP_GRACE && pt_ready !== 1'b1)) begin
+      core_stopped = 1'b1;
+    end else if (core_stopped && pt_ready === 1'b1) begin
+      core_stopped = 1'b0;
+      starts_seen++;
+      start_time = $realtime;
+      last_image_stalls = stall_count;
+      image_points = 0;
+      stall_count = 0;
+    end
+
     if (checks_on) begin
       if ($isunknown({pt_ready, rpt_valid, reg_phase})) begin
         fail($sformatf("unknown control output: pt_ready %b rpt_valid %b reg_phase %b",
@@ -335,6 +359,7 @@
 
       if (pt_valid && pt_ready === 1'b1) begin
         points_taken++;
+        image_points++;
         if (first_point_cycle < 0) begin
           first_point_cycle = cycle;
           first_point_time = $realtime;
@@ -701,7 +726,8 @@
     end while (s_axi_arready !== 1'b1);
     read_taken_time = $realtime;
     read_taken_cycle = cycle;
-    points_at_read_taken = points_taken;
+    points_at_read_taken = image_points;
+    stalls_at_read_taken = stall_count;
 
     delay = response_delay_max > 0 ? random_below(response_delay_max + 1) : 0;
     #(DRIVE_DELAY);
@@ -721,7 +747,8 @@
         value = s_axi_rdata;
         response = s_axi_rresp;
         completed = 1'b1;
-        points_at_read_data = points_taken;
+        points_at_read_data = image_points;
+        stalls_at_read_data = stall_count;
         return;
       end
       if (waited >= delay) begin
@@ -870,10 +897,15 @@
     return 1'b1;
   endfunction
 
+  // Cases come from tests/cases unless +cases= names another folder, such as a patched copy's
   task automatic load_case(input string name);
     string base;
+    string folder;
 
-    base = {"tests/cases/", name};
+    if (!$value$plusargs("cases=%s", folder)) begin
+      folder = "tests/cases/";
+    end
+    base = {folder, name};
     case_name = name;
     if (!readable({base, ".rules"}) || !readable({base, ".pts"}) || !readable({base, ".rpt"})
         || !readable({base, ".cnt"})) begin
@@ -889,6 +921,10 @@
     $readmemh({base, ".pts"}, case_points);
     $readmemh({base, ".rpt"}, case_reports);
     $readmemh({base, ".cnt"}, case_counts);
+    image_counts[0] = 64'd0;
+    if (readable({base, ".img"})) begin
+      $readmemh({base, ".img"}, image_counts);
+    end
     rule_sets = int'(case_rules[0]) / 5;
     point_count = int'(case_points[0]);
     report_count = int'(case_reports[0]);
@@ -1109,6 +1145,36 @@
     end
   endtask
 
+  // Compare counters with one image of a case of several, after its drain
+  task automatic check_image_counters(input int image);
+    logic [31:0] value;
+    int mismatches;
+
+    if (image_counts[0] != 64'(7 * rule_sets)) begin
+      fail($sformatf("%s: %0d image counters for %0d images", case_name, image_counts[0], rule_sets));
+      return;
+    end
+    mismatches = 0;
+    for (int c = 0; c < 7; c++) begin
+      read_value(ADDR_POINTS + 12'(4 * c), value);
+      if (value !== 32'(image_counts[1 + 7 * image + c])) begin
+        fail($sformatf("%s, image %0d: %s is %0d, expected %0d", case_name, image, COUNTER_NAME[c],
+                       value, image_counts[1 + 7 * image + c]));
+        mismatches++;
+      end
+    end
+    read_value(ADDR_STALL_CYCLES, value);
+    if (value !== 32'(stall_count)) begin
+      fail($sformatf("%s, image %0d: STALL_CYCLES is %0d, counted %0d", case_name, image, value,
+                     stall_count));
+      mismatches++;
+    end
+    if (mismatches == 0) begin
+      $display("%s, image %0d: counters match (POINTS %0d, SEGMENTS %0d)", case_name, image,
+               image_counts[1 + 7 * image], image_counts[2 + 7 * image]);
+    end
+  endtask
+
   // Queue points of the loaded case from one index and wait until all are taken
   task automatic stream_points(input int first, input bit restart_check);
     int set;
@@ -1157,6 +1223,7 @@
       return;
     end
     disable_core();
+    check_image_counters(set - 1);
     write_rules(set);
     enable_core();
     if (restart_check) begin
@@ -1357,7 +1424,7 @@
       disable_core();
       rpt_mode = 0;
       check_reports($sformatf("random, seed %0d", seed));
-      check_counters(round + 1, $sformatf("random, seed %0d", seed));
+      check_counters(1, $sformatf("random, seed %0d", seed));
       check_quiet_after_idle($sformatf("random, seed %0d", seed));
     end
   endtask
@@ -1421,7 +1488,7 @@
     stream_points(1, 1'b0);
     disable_core();
     check_reports("quiet twice");
-    check_counters(2, "quiet twice");
+    check_counters(1, "quiet twice");
   endtask
 
   // Offer one write channel alone for a number of clk_reg cycles, with a decoy payload on the
@@ -1836,7 +1903,7 @@
     stream_points(2, 1'b0);
     disable_core();
     check_reports("quiet after the register reset");
-    check_counters(2, "quiet after the register reset");
+    check_counters(1, "quiet after the register reset");
 
     // Register reset alone while idle, with an access in its first cycle after
     write_expect(ADDR_CUTOFF, 32'd99, OKAY, "rule before the register reset");
@@ -1846,7 +1913,7 @@
       write_expect(ADDR_CTRL, 32'd0, OKAY, "write in the first cycle");
     join
     read_expect(ADDR_CUTOFF, RULE_RESET[2], OKAY, "rule after the register reset");
-    check_counters(2, "counters after the register reset");
+    check_counters(1, "counters after the register reset");
   endtask
 
   // Test: each reset started in each cycle of an AXI4-Lite transfer
@@ -2159,6 +2226,275 @@
     check_quiet_after_idle("sparse");
   endtask
 
+  // Read the eight counters and expect 0
+  task automatic check_counters_clear(input string what);
+    for (int c = 0; c < 8; c++) begin
+      read_expect(ADDR_POINTS + 12'(4 * c), 32'd0, OKAY, what);
+    end
+  endtask
+
+  // Judge a counter read near a start against the last image's final count and the new image's
+  // count. A read whose data was taken by the edge of the start must return the final count, a
+  // read taken after that edge the new count, and a read across it either of the two. Once a
+  // read has given the new count, no later read may give the final count.
+  int start_reads_across = 0;
+  int start_reads_old = 0;
+  int start_reads_new = 0;
+
+  task automatic judge_start_read(input int index, input logic [31:0] value,
+                                  input int starts_before, inout bit seen_new,
+                                  input string what);
+    bit started;
+    bit after;
+    bit old_match;
+    bit new_match;
+    longint final_count;
+    longint low;
+    longint high;
+
+    started = starts_seen > starts_before;
+    after = started && read_taken_time > start_time;
+
+    // Final count of the last image
+    if (index == 7) begin
+      final_count = started ? last_image_stalls : stalls_at_read_data;
+    end else begin
+      final_count = longint'(case_counts[1 + index]);
+    end
+
+    // Range of the new image's count over the read
+    low = 0;
+    if (index == 0) begin
+      high = points_at_read_data + 1;
+      low = after ? points_at_read_taken - 1 : 0;
+    end else if (index == 7) begin
+      high = stalls_at_read_data + 1;
+      low = after ? stalls_at_read_taken - 1 : 0;
+    end else begin
+      high = longint'(case_counts[1 + index]);
+    end
+
+    old_match = longint'(value) == final_count;
+    new_match = started && longint'(value) >= low && longint'(value) <= high;
+    if (seen_new && old_match && !new_match) begin
+      fail($sformatf("%s: read %0d, the final count again after the new count", what, value));
+    end
+    seen_new |= new_match && !old_match;
+    if (!started) begin
+      if (!old_match) begin
+        fail($sformatf("%s: read %0d before the start, final count %0d", what, value,
+                       final_count));
+      end
+    end else if (after) begin
+      if (!new_match) begin
+        fail($sformatf("%s: read %0d after the start, new count %0d to %0d", what, value, low,
+                       high));
+      end
+    end else begin
+      start_reads_across++;
+      start_reads_old += int'(old_match);
+      start_reads_new += int'(new_match && !old_match);
+      if (!old_match && !new_match) begin
+        fail($sformatf("%s: read %0d across the start, neither the final count %0d nor a new count %0d to %0d",
+                       what, value, final_count, low, high));
+      end
+    end
+  endtask
+
+  // Test: counters that count one image
+  task automatic test_image_counters();
+    string names [4] = '{"quiet", "full", "band", "quiet"};
+    string what;
+    logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
+    realtime taken_before;
+    int starts_before;
+    int abandoned;
+    int started;
+    int index;
+    int phase;
+    int reads;
+    int start_delay;
+    longint points_before;
+    bit seen_new;
+
+    // Back-to-back images without a reset, with report stalls in the quiet images only
+    $display("counters: four images without a core reset");
+    foreach (names[n]) begin
+      load_case(names[n]);
+      rpt_mode = names[n] == "quiet" ? 1 : 0;
+      run_case(1);
+      rpt_mode = 0;
+      if (n == 0 && stall_count == 0) begin
+        fail("counters: no report stall in the first image");
+      end
+    end
+
+    // Counts held after IDLE over rule writes
+    repeat (300) @(posedge clk_core);
+    write_rules(0);
+    check_counters(1, "quiet, held after IDLE and rule writes");
+
+    // Register reset in each cycle after an enable write, until two starts were not abandoned.
+    // The enable reaches the core for one cycle more at each step, so the last steps before the
+    // first start end in the four-cycle wait.
+    $display("counters: enable cut by a register reset, one cycle later at each step");
+    abandoned = 0;
+    started = 0;
+    for (int offset = 0; offset < 16 && started < 2; offset++) begin
+      starts_before = starts_seen;
+      taken_before = write_taken_time;
+      fork
+        axi_write(ADDR_CTRL, 32'd1, response, completed);
+        begin
+          wait (write_taken_time != taken_before);
+          repeat (offset) @(posedge clk_core);
+          reg_reset(REG_RESET_CYCLES);
+        end
+      join
+      wait_status(0, 1'b1, 50, "idle after the register reset");
+      wait_status(1, 1'b0, 50, "stopped after the register reset");
+      what = $sformatf("register reset %0d cycles after the enable", offset);
+      if (starts_seen == starts_before) begin
+        abandoned++;
+        check_counters(1, {"quiet, no start, ", what});
+      end else begin
+        started++;
+        $display("counters: started with the %s", what);
+        check_counters_clear({"start with no points, ", what});
+
+        // Count one image again
+        rpt_mode = 1;
+        run_case(1);
+        rpt_mode = 0;
+      end
+    end
+    $display("counters: %0d enables cut before the start, %0d started", abandoned, started);
+    if (abandoned == 0 || started == 0) begin
+      fail("counters: the register reset sweep did not give both outcomes");
+    end
+
+    // Images started while the reports of the last are held. The start waits for the drain, and
+    // one counter is read back to back from the release of the reports until after the start.
+    // The release moves by one core cycle from image to image.
+    $display("counters: starts behind held reports, with reads across each start");
+    load_case("quiet");
+    write_rules(0);
+    expect_reports();
+    enable_core();
+    rpt_mode = 3;
+    stream_points(1, 1'b0);
+    for (int sweep = 0; sweep < 36; sweep++) begin
+      index = sweep < 12 ? 0 : sweep < 24 ? 7 : 1 + (sweep - 24) % 6;
+      phase = sweep % 12;
+      what = $sformatf("counter %03h, release at phase %0d", ADDR_POINTS + 12'(4 * index), phase);
+
+      // Stop with the reports held and enable again before IDLE
+      repeat (40) @(posedge clk_core);
+      write_expect(ADDR_CTRL, 32'd0, OKAY, "disable with the reports held");
+      reg_edges(4);
+      read_value(ADDR_STATUS, value);
+      if (value[0] !== 1'b0) begin
+        fail($sformatf("%s: STATUS.IDLE is 1 with the reports held", what));
+      end
+      write_expect(ADDR_CTRL, 32'd1, OKAY, "enable with the reports held");
+      starts_before = starts_seen;
+      points_before = points_taken;
+      expect_reports(1'b1);
+      for (int i = 1; i <= point_count; i++) begin
+        point_queue.push_back(case_points[i]);
+      end
+
+      // Check that the start waits and the counts stay
+      repeat (60) @(posedge clk_core);
+      read_expect(ADDR_POINTS, case_counts[1][31:0], OKAY, {what, ": POINTS while the start waits"});
+      read_value(ADDR_STALL_CYCLES, value);
+      if (longint'(value) + 1 < stalls_at_read_taken || longint'(value) > stalls_at_read_data + 1) begin
+        fail($sformatf("%s: STALL_CYCLES read %0d outside %0d to %0d while the start waits", what,
+                       value, stalls_at_read_taken, stalls_at_read_data));
+      end
+      read_value(ADDR_STATUS, value);
+      if (value[1:0] !== 2'b00) begin
+        fail($sformatf("%s: STATUS is %0d while the start waits", what, value));
+      end
+      if (starts_seen != starts_before || points_taken != points_before) begin
+        fail($sformatf("%s: the core started with the reports held", what));
+      end
+
+      // Release the reports on either phase of clk_reg
+      reg_edge();
+      repeat (phase % 2) @(posedge clk_core);
+      rpt_mode = 0;
+
+      // Read from the last report of the last image until a read is taken after the start
+      wait (expected_left <= report_count);
+      repeat (phase / 2) @(posedge clk_core);
+      reads = 0;
+      seen_new = 1'b0;
+      do begin
+        read_value(ADDR_POINTS + 12'(4 * index), value);
+        judge_start_read(index, value, starts_before, seen_new, what);
+        reads++;
+      end while (!(starts_seen > starts_before && read_taken_time > start_time) && reads < 20);
+      if (starts_seen == starts_before) begin
+        fail($sformatf("%s: no start after the reports were released", what));
+      end
+
+      // Hold the new image's reports for the next start
+      rpt_mode = 3;
+      wait_points_taken();
+    end
+    rpt_mode = 0;
+    disable_core();
+    check_reports("quiet, images started behind held reports");
+    check_counters(1, "quiet, last image started behind held reports");
+    $display("counters: %0d reads across a start, %0d gave the final count, %0d the new count",
+             start_reads_across, start_reads_old, start_reads_new);
+    if (start_reads_across == 0) begin
+      fail("counters: no read was taken across a start");
+    end
+
+    // Measure the start from the enable write, then count one image
+    taken_before = write_taken_time;
+    starts_before = starts_seen;
+    enable_core();
+    start_delay = $rtoi((start_time - write_taken_time) / period_ns);
+    if (starts_seen != starts_before + 1 || write_taken_time == taken_before) begin
+      fail("counters: no start seen after the enable");
+    end
+    disable_core();
+    $display("counters: start edge %0d cycles after the enable write", start_delay);
+    rpt_mode = 1;
+    run_case(1);
+
+    // Core reset in each cycle from the enable write to two cycles after the start
+    $display("counters: core reset in each cycle of the start");
+    for (int offset = 0; offset <= start_delay + 2; offset++) begin
+      what = $sformatf("quiet, core reset %0d cycles after the enable", offset);
+      taken_before = write_taken_time;
+      fork
+        axi_write(ADDR_CTRL, 32'd1, response, completed);
+        begin
+          wait (write_taken_time != taken_before);
+          repeat (offset) @(posedge clk_core);
+          core_reset(CORE_RESET_CYCLES);
+        end
+      join
+      if (!completed || response !== OKAY) begin
+        fail($sformatf("%s: enable response %0d", what, response));
+      end
+      check_counters_clear({what, ", before the points"});
+      expect_reports();
+      wait_status(1, 1'b1, 20, "start after the core reset");
+      stream_points(1, 1'b0);
+      disable_core();
+      check_reports(what);
+      check_counters(1, what);
+    end
+    rpt_mode = 0;
+  endtask
+
   // Test selection
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
@@ -2172,7 +2508,10 @@
       "stress": test_stress();
       "corner": test_corner();
       "regs": test_regs();
-      "restart": test_restart();
+      "restart": begin
+        test_restart();
+        test_image_counters();
+      end
       "core_reset": test_core_reset();
       "reg_reset": test_reg_reset();
       "reset_sweep": test_reset_sweep();
--- /dev/null
+++ b/tb/wgc_start_check.sv
@@ -0,0 +1,83 @@
+// Counter clear check
+module wgc_start_check (
+  input logic clk_core,
+  input logic core_rst_n,
+  input logic core_run,
+  input logic point_count,
+  input logic segment_count,
+  input logic [3:0] candidate_count,
+  input logic width_count,
+  input logic gap_count,
+  input logic refused_count,
+  input logic out_of_band_count,
+  input logic stall_count,
+  input logic [31:0] counter [8]
+);
+
+  logic [31:0] increment [8];
+
+  assign increment[0] = 32'(point_count);
+  assign increment[1] = 32'(segment_count);
+  assign increment[2] = 32'(candidate_count);
+  assign increment[3] = 32'(width_count);
+  assign increment[4] = 32'(gap_count);
+  assign increment[5] = 32'(refused_count);
+  assign increment[6] = 32'(out_of_band_count);
+  assign increment[7] = 32'(stall_count);
+
+  // Check that nothing is counted in the cycle before the start edge, whose counts the clear
+  // would lose
+  assert property (@(posedge clk_core) disable iff (!core_rst_n)
+                   $rose(core_run) |-> $past({point_count, segment_count, candidate_count,
+                                              width_count, gap_count, refused_count,
+                                              out_of_band_count, stall_count}) == 11'd0)
+    else $error("count input %b in the cycle before the start",
+                $past({point_count, segment_count, candidate_count, width_count, gap_count,
+                       refused_count, out_of_band_count, stall_count}));
+
+  // Check that each counter clears at the start edge and counts at every other edge
+  for (genvar index = 0; index < 8; index++) begin : g_counter
+    assert property (@(posedge clk_core) disable iff (!core_rst_n)
+                     $rose(core_run) |-> counter[index] == 32'd0)
+      else $error("counter %0d is %0d after the start edge", index, $sampled(counter[index]));
+
+    assert property (@(posedge clk_core) disable iff (!core_rst_n)
+                     $past(core_rst_n) && !$rose(core_run)
+                     |-> counter[index] == $past(counter[index]) + $past(increment[index]))
+      else $error("counter %0d is %0d, expected %0d", index, $sampled(counter[index]),
+                  $past(counter[index]) + $past(increment[index]));
+  end
+
+  // Report the starts seen
+  int starts = 0;
+  logic run_before = 1'b0;
+
+  always @(posedge clk_core) begin
+    if (core_rst_n && core_run && !run_before) begin
+      starts++;
+    end
+    run_before <= core_run;
+  end
+
+  final begin
+    $display("start check: %0d starts", starts);
+  end
+
+endmodule
+
+// Bind the check into the register block. Compile this file after the RTL and a bench of the
+// RTL; the testbench itself reaches no signal inside the block, so that it also runs on netlists.
+bind wgc_regs wgc_start_check u_start_check (
+  .clk_core(clk_core),
+  .core_rst_n(core_rst_n),
+  .core_run(core_run),
+  .point_count(point_count),
+  .segment_count(segment_count),
+  .candidate_count(candidate_count),
+  .width_count(width_count),
+  .gap_count(gap_count),
+  .refused_count(refused_count),
+  .out_of_band_count(out_of_band_count),
+  .stall_count(stall_count),
+  .counter(counter)
+);
