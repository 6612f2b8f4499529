--- a/tb/wgc_tb.sv
+++ b/tb/wgc_tb.sv
@@ -22,7 +22,12 @@
   localparam logic [11:0] ADDR_POINTS = 12'h020;
   localparam logic [11:0] ADDR_SEGMENTS = 12'h024;
   localparam logic [11:0] ADDR_STALL_CYCLES = 12'h03C;
-  localparam logic [31:0] VERSION_VALUE = 32'h5747_0002;
+  localparam logic [11:0] ADDR_CONFIG = 12'h040;
+
+  // Expectations that this level changes from wgc_eco1: VERSION reads 0x57470003, not 0x57470002,
+  // and a read of 0x40 returns OKAY with CONFIG, not SLVERR with data 0, because CONFIG is mapped
+  // there. A write to 0x40 still returns SLVERR.
+  localparam logic [31:0] VERSION_VALUE = 32'h5747_0003;
   localparam logic [1:0] OKAY = 2'd0;
   localparam logic [1:0] SLVERR = 2'd2;
 
@@ -149,6 +154,8 @@
   logic [63:0] case_reports [MAX_REPORTS];
   logic [63:0] case_counts [8];
   logic [63:0] image_counts [1 + 7 * MAX_RULE_WORDS];
+  logic [31:0] config_words [2];
+  logic [31:0] config_value = 32'd0;
   int rule_sets = 0;
   int point_count = 0;
   int report_count = 0;
@@ -210,6 +217,9 @@
   longint intake_stall_cycles = 0;
   int response_delay_max = 0;
   bit write_skew = 1'b0;
+  int read_prot = -1;
+  int write_prot = -1;
+  int write_strobe = -1;
 
   // Last AXI transfer
   realtime write_taken_time = 0;
@@ -507,6 +517,14 @@
         fail("unknown read data");
       end
 
+      // Check that the response registers load only when a read is taken, so that a term added
+      // to them cannot act between responses
+      if (s_axi_rvalid !== 1'b1 && rst_reg_n && !reg_reset_recent
+          && (s_axi_rresp !== rresp_held || s_axi_rdata !== rdata_held)) begin
+        fail($sformatf("read response changed to %08h response %0d with rvalid 0", s_axi_rdata,
+                       s_axi_rresp));
+      end
+
       bvalid_due = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
       rvalid_due = s_axi_arvalid && s_axi_arready === 1'b1;
       bvalid_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
@@ -625,8 +643,8 @@
     #(DRIVE_DELAY);
     s_axi_awaddr = address;
     s_axi_wdata = value;
-    s_axi_awprot = 3'(random_next());
-    s_axi_wstrb = 4'(random_next());
+    s_axi_awprot = write_prot < 0 ? 3'(random_next()) : 3'(write_prot);
+    s_axi_wstrb = write_strobe < 0 ? 4'(random_next()) : 4'(write_strobe);
     s_axi_awvalid = skew == 0 || address_first;
     s_axi_wvalid = skew == 0 || !address_first;
 
@@ -710,7 +728,7 @@
     reg_edge();
     #(DRIVE_DELAY);
     s_axi_araddr = address;
-    s_axi_arprot = 3'(random_next());
+    s_axi_arprot = read_prot < 0 ? 3'(random_next()) : 3'(read_prot);
     s_axi_arvalid = 1'b1;
 
     waited = 0;
@@ -898,14 +916,19 @@
   endfunction
 
   // Cases come from tests/cases unless +cases= names another folder, such as a patched copy's
-  task automatic load_case(input string name);
-    string base;
+  function automatic string case_folder();
     string folder;
 
     if (!$value$plusargs("cases=%s", folder)) begin
       folder = "tests/cases/";
     end
-    base = {folder, name};
+    return folder;
+  endfunction
+
+  task automatic load_case(input string name);
+    string base;
+
+    base = {case_folder(), name};
     case_name = name;
     if (!readable({base, ".rules"}) || !readable({base, ".pts"}) || !readable({base, ".rpt"})
         || !readable({base, ".cnt"})) begin
@@ -939,6 +962,27 @@
              report_count);
   endtask
 
+  // CONFIG as the model's sizes give it
+  task automatic load_config();
+    string path;
+
+    path = {case_folder(), "config.reg"};
+    if (!readable(path)) begin
+      fail($sformatf("%s is missing", path));
+      finish_bench();
+      return;
+    end
+    config_words[0] = 32'd0;
+    $readmemh(path, config_words);
+    if (config_words[0] != 32'd1 || $isunknown(config_words[1])) begin
+      fail($sformatf("%s: bad count or value", path));
+      finish_bench();
+      return;
+    end
+    config_value = config_words[1];
+    $display("config: %08h expected from the model", config_value);
+  endtask
+
   // Expect the reports of the loaded case, once more when added
   task automatic expect_reports(input bit add = 1'b0);
     if (!add) begin
@@ -1579,8 +1623,284 @@
     read_expect(decoy, decoy_old, OKAY, "decoy after the skewed write");
   endtask
 
+  // Read the sixteen registers below CONFIG
+  task automatic read_registers(output logic [31:0] values [16]);
+    for (int r = 0; r < 16; r++) begin
+      read_value(12'(4 * r), values[r]);
+    end
+  endtask
+
+  task automatic compare_registers(input logic [31:0] saved [16], input string what);
+    logic [31:0] after [16];
+
+    read_registers(after);
+    for (int r = 0; r < 16; r++) begin
+      if (after[r] !== saved[r]) begin
+        fail($sformatf("%s: register %03h is %08h, was %08h", what, 4 * r, after[r], saved[r]));
+      end
+    end
+    if (after[7] !== VERSION_VALUE) begin
+      fail($sformatf("%s: VERSION is %08h", what, after[7]));
+    end
+  endtask
+
+  // Read CONFIG at 0x40 to 0x43 under each arprot, and every address one bit away from 0x40
+  task automatic check_config_reads(input string what);
+    logic [31:0] ctrl;
+    logic [11:0] address;
+
+    read_value(ADDR_CTRL, ctrl);
+    for (int prot = 0; prot < 8; prot++) begin
+      read_prot = prot;
+      read_expect(ADDR_CONFIG | 12'(prot % 4), config_value, OKAY,
+                  $sformatf("CONFIG %s, arprot %0d", what, prot));
+    end
+    read_prot = -1;
+    for (int b = 0; b < 12; b++) begin
+      address = ADDR_CONFIG ^ 12'(1 << b);
+      if (b < 2) begin
+        read_expect(address, config_value, OKAY, {"CONFIG with a byte offset ", what});
+      end else if (b == 6) begin
+        read_expect(address, ctrl, OKAY, {"CTRL, one bit from CONFIG, ", what});
+      end else begin
+        read_expect(address, 32'd0, SLVERR, {"one bit from CONFIG ", what});
+      end
+    end
+    read_expect(ADDR_STALL_CYCLES, 32'(stall_count), OKAY, {"STALL_CYCLES below CONFIG ", what});
+    read_expect(12'h07C, 32'd0, SLVERR, {"unmapped read ", what});
+    read_expect(12'h080, 32'd0, SLVERR, {"unmapped read ", what});
+    read_expect(12'hFFC, 32'd0, SLVERR, {"unmapped read ", what});
+  endtask
+
+  // Write CONFIG under every wstrb and its unmapped neighbours, while a rule write would be taken
+  task automatic check_config_writes();
+    logic [31:0] saved [16];
+    logic [31:0] data [4];
+    logic [31:0] rule;
+
+    data = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0020, ~config_value};
+    wait_status(0, 1'b1, 50, "idle before the CONFIG writes");
+    read_registers(saved);
+    if (saved[0] !== 32'd0) begin
+      fail("CTRL.ENABLE is set before the CONFIG writes");
+    end
+    for (int strobe = 0; strobe < 16; strobe++) begin
+      write_strobe = strobe;
+      write_prot = strobe % 8;
+      write_expect(ADDR_CONFIG | 12'(strobe % 4), data[strobe % 4], SLVERR,
+                   $sformatf("CONFIG write, wstrb %0h", strobe));
+    end
+    write_strobe = -1;
+    write_prot = -1;
+    for (int b = 2; b < 12; b++) begin
+      if (b != 6) begin
+        write_expect(ADDR_CONFIG ^ 12'(1 << b), 32'h1, SLVERR, "write one bit from CONFIG");
+      end
+    end
+    write_expect(12'h07C, 32'h1, SLVERR, "unmapped write");
+    write_expect(12'h080, 32'h1, SLVERR, "unmapped write");
+    compare_registers(saved, "after the writes to CONFIG and its neighbours");
+    read_expect(ADDR_CONFIG, config_value, OKAY, "CONFIG after the writes");
+
+    // Check that a rule write was open all along
+    rule = saved[2] == 32'd33 ? 32'd34 : 32'd33;
+    write_expect(ADDR_WIDTH_MIN, rule, OKAY, "rule write after the CONFIG writes");
+    read_expect(ADDR_WIDTH_MIN, rule, OKAY, "rule write after the CONFIG writes");
+    write_expect(ADDR_WIDTH_MIN, saved[2], OKAY, "rule restored");
+  endtask
+
+  // Wait until the offered read is taken
+  task automatic wait_read_taken(input string what);
+    int waited;
+
+    waited = 0;
+    do begin
+      reg_edge();
+      waited++;
+      if (waited > AXI_TIMEOUT) begin
+        fail($sformatf("%s not taken", what));
+        return;
+      end
+    end while (!(s_axi_arvalid && s_axi_arready === 1'b1));
+  endtask
+
+  // Hold a read response for six clk_reg cycles, then take it
+  task automatic take_held_response(input logic [31:0] expected_value, input string what);
+    repeat (6) begin
+      reg_edge();
+      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== expected_value
+          || s_axi_arready !== 1'b0) begin
+        fail($sformatf("%s: rvalid %b rresp %0d rdata %08h arready %b, expected %08h", what,
+                       s_axi_rvalid, s_axi_rresp, s_axi_rdata, s_axi_arready, expected_value));
+      end
+    end
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b1;
+    reg_edge();
+    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== expected_value) begin
+      fail($sformatf("%s: taken as %08h, expected %08h", what, s_axi_rdata, expected_value));
+    end
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b0;
+  endtask
+
+  // Hold each read response while the next read is already offered on another address
+  task automatic held_reads(input logic [31:0] ctrl);
+    logic [31:0] rule;
+
+    read_value(ADDR_WIDTH_MIN, rule);
+    reg_edge();
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b0;
+    s_axi_araddr = ADDR_CTRL;
+    s_axi_arprot = 3'(random_next());
+    s_axi_arvalid = 1'b1;
+    wait_read_taken("CTRL read");
+    #(DRIVE_DELAY);
+    s_axi_araddr = ADDR_CONFIG;
+    take_held_response(ctrl, "CTRL response with a CONFIG read waiting");
+    wait_read_taken("CONFIG read");
+    #(DRIVE_DELAY);
+    s_axi_araddr = ADDR_WIDTH_MIN;
+    take_held_response(config_value, "CONFIG response with a WIDTH_MIN read waiting");
+    wait_read_taken("WIDTH_MIN read");
+    #(DRIVE_DELAY);
+    s_axi_arvalid = 1'b0;
+    take_held_response(rule, "WIDTH_MIN response after CONFIG");
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b1;
+  endtask
+
+  // Offer a read and a write at one clk_reg edge, and expect both taken in one cycle
+  task automatic read_and_write(input logic [11:0] read_address, input logic [11:0] write_address,
+                                input logic [31:0] write_value, input logic [31:0] expected_value,
+                                input logic [1:0] expected_read, input logic [1:0] expected_write,
+                                input string what);
+    bit read_taken;
+    bit write_taken;
+    bit read_done;
+    bit write_done;
+    longint read_cycle;
+    longint write_cycle;
+    int waited;
+
+    read_taken = 1'b0;
+    write_taken = 1'b0;
+    read_done = 1'b0;
+    write_done = 1'b0;
+    read_cycle = 0;
+    write_cycle = 0;
+    reg_edge();
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_araddr = read_address;
+    s_axi_arprot = 3'(random_next());
+    s_axi_arvalid = 1'b1;
+    s_axi_awaddr = write_address;
+    s_axi_awprot = 3'(random_next());
+    s_axi_wdata = write_value;
+    s_axi_wstrb = 4'(random_next());
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+
+    waited = 0;
+    while (!(read_done && write_done)) begin
+      reg_edge();
+      waited++;
+      if (s_axi_rvalid === 1'b1 && read_taken && !read_done) begin
+        read_done = 1'b1;
+        if (s_axi_rresp !== expected_read || s_axi_rdata !== expected_value) begin
+          fail($sformatf("%s: read of %03h gave %08h response %0d, expected %08h response %0d",
+                         what, read_address, s_axi_rdata, s_axi_rresp, expected_value,
+                         expected_read));
+        end
+      end
+      if (s_axi_bvalid === 1'b1 && write_taken && !write_done) begin
+        write_done = 1'b1;
+        if (s_axi_bresp !== expected_write) begin
+          fail($sformatf("%s: write to %03h gave response %0d, expected %0d", what, write_address,
+                         s_axi_bresp, expected_write));
+        end
+        if (write_address[11:2] == ADDR_CTRL[11:2] && !write_value[0]) begin
+          enable_view = 1'b0;
+          stop_cycle = cycle;
+        end
+      end
+      if (!read_taken && s_axi_arvalid && s_axi_arready === 1'b1) begin
+        read_taken = 1'b1;
+        read_cycle = cycle;
+      end
+      if (!write_taken && s_axi_awvalid && s_axi_awready === 1'b1) begin
+        write_taken = 1'b1;
+        write_cycle = cycle;
+        if (write_address[11:2] == ADDR_CTRL[11:2]) begin
+          ctrl_edge = cycle;
+          fall_armed = 1'b0;
+          enable_view |= write_value[0];
+        end
+      end
+      #(DRIVE_DELAY);
+      s_axi_arvalid = s_axi_arvalid && !read_taken;
+      s_axi_awvalid = s_axi_awvalid && !write_taken;
+      s_axi_wvalid = s_axi_wvalid && !write_taken;
+      if (waited > AXI_TIMEOUT) begin
+        fail($sformatf("%s: no responses", what));
+        s_axi_arvalid = 1'b0;
+        s_axi_awvalid = 1'b0;
+        s_axi_wvalid = 1'b0;
+        return;
+      end
+    end
+    if (read_cycle != write_cycle) begin
+      fail($sformatf("%s: read taken at cycle %0d, write at %0d", what, read_cycle, write_cycle));
+    end
+  endtask
+
+  // Test: CONFIG beside the other registers
+  task automatic test_config();
+    logic [31:0] saved [16];
+    logic [31:0] rules [5];
+
+    rules = '{32'd127, 32'd126, 32'd125, 32'd31, 32'd30};
+    $display("regs: CONFIG with rules off their reset values, and the addresses around it");
+    wait_status(0, 1'b1, 50, "idle before the CONFIG reads");
+    for (int r = 0; r < 5; r++) begin
+      write_expect(ADDR_WIDTH_MIN + 12'(4 * r), rules[r], OKAY, "rule before the CONFIG reads");
+    end
+    read_registers(saved);
+    check_config_reads("with the core stopped");
+    compare_registers(saved, "after the CONFIG reads");
+
+    $display("regs: writes to CONFIG under every wstrb, and to the addresses around it");
+    check_config_writes();
+
+    $display("regs: CONFIG with ENABLE set");
+    write_expect(ADDR_CTRL, 32'd1, OKAY, "enable");
+    wait_status(1, 1'b1, 20, "start");
+    check_config_reads("with ENABLE set");
+
+    $display("regs: read responses held with the next read waiting");
+    held_reads(32'd1);
+
+    $display("regs: CONFIG read or written with another access in one cycle");
+    read_and_write(ADDR_CTRL, ADDR_CONFIG, 32'd0, 32'd1, OKAY, SLVERR, "read CTRL, write CONFIG");
+    read_expect(ADDR_CTRL, 32'd1, OKAY, "CTRL after a write to CONFIG");
+    read_and_write(ADDR_CONFIG, ADDR_CONFIG, 32'hFFFF_FFFF, config_value, OKAY, SLVERR,
+                   "read and write CONFIG");
+    read_and_write(ADDR_CONFIG, ADDR_CTRL, 32'd0, config_value, OKAY, OKAY,
+                   "read CONFIG, write CTRL");
+    read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL written in the cycle of a CONFIG read");
+    reg_edges(4);
+    wait_status(0, 1'b1, 50000, "drain");
+    for (int r = 0; r < 5; r++) begin
+      read_expect(ADDR_WIDTH_MIN + 12'(4 * r), rules[r], OKAY, "rule after the CONFIG test");
+    end
+  endtask
+
   // Test: register access
   task automatic test_regs();
+    logic [31:0] saved [16];
     logic [31:0] value;
     logic [31:0] previous;
     logic [31:0] read_data;
@@ -1603,7 +1923,8 @@
     end
 
     $display("regs: unmapped reads and ignored address bits");
-    read_expect(12'h040, 32'd0, SLVERR, "unmapped read");
+    read_expect(ADDR_CONFIG, config_value, OKAY, "CONFIG");
+    read_expect(12'h044, 32'd0, SLVERR, "unmapped read");
     read_expect(12'h07C, 32'd0, SLVERR, "unmapped read");
     read_expect(12'h100, 32'd0, SLVERR, "unmapped read");
     read_expect(12'hFFC, 32'd0, SLVERR, "unmapped read");
@@ -1630,7 +1951,8 @@
     for (int c = 0; c < 8; c++) begin
       write_expect(ADDR_POINTS + 12'(4 * c), 32'h55, SLVERR, "counter write");
     end
-    write_expect(12'h040, 32'h1, SLVERR, "unmapped write");
+    write_expect(ADDR_CONFIG, 32'h1, SLVERR, "CONFIG write");
+    write_expect(12'h044, 32'h1, SLVERR, "unmapped write");
     write_expect(12'h3F0, 32'h1, SLVERR, "unmapped write");
     write_expect(12'hFFC, 32'h1, SLVERR, "unmapped write");
     read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL after refused writes");
@@ -1695,6 +2017,8 @@
       skewed_write(round % 2 == 0, 12 + 10 * round);
     end
 
+    test_config();
+
     $display("regs: rule write while the core drains");
     load_case("quiet");
     if (report_count == 0) begin
@@ -1722,6 +2046,11 @@
     check_counters(1, "quiet");
     write_expect(ADDR_FACING_TOL, 32'd9, OKAY, "rule write when idle");
     read_expect(ADDR_FACING_TOL, 32'd9, OKAY, "rule write when idle");
+
+    $display("regs: CONFIG and its neighbours with the counters of quiet");
+    read_registers(saved);
+    check_config_reads("with counts");
+    compare_registers(saved, "after the reads with counts");
   endtask
 
   // Stream the points of one case under the rules of quiet, hold the reports for a while, or
@@ -1774,6 +2103,8 @@
   // Test: core reset alone in mid-traffic, then both resets together
   task automatic test_core_reset();
     logic [31:0] value;
+    logic [1:0] response;
+    bit completed;
 
     reset_in_traffic("full", 1'b0);
     wait (rst_core_n);
@@ -1848,6 +2179,27 @@
     disable_core();
     load_case("quiet");
     run_case(1);
+
+    // CONFIG read with the core reset in each cycle of the read, and through a long core reset
+    $display("resets: CONFIG read over the core reset");
+    for (int offset = 0; offset < 8; offset++) begin
+      sweep_read(ADDR_CONFIG, offset, 1'b0, value, response, completed);
+      if (!completed || response !== OKAY || value !== config_value) begin
+        fail($sformatf("CONFIG read with a core reset at %0d: %08h response %0d", offset, value,
+                       response));
+      end
+    end
+    fork
+      core_reset(40);
+      begin
+        reg_edge();
+        read_expect(ADDR_CONFIG, config_value, OKAY, "CONFIG in the core reset");
+        read_expect(ADDR_CONFIG, config_value, OKAY, "CONFIG in the core reset");
+        if (rst_core_n) begin
+          fail("the core reset ended before the CONFIG reads");
+        end
+      end
+    join
   endtask
 
   // Test: register reset alone with work queued
@@ -1914,6 +2266,42 @@
     join
     read_expect(ADDR_CUTOFF, RULE_RESET[2], OKAY, "rule after the register reset");
     check_counters(1, "counters after the register reset");
+
+    // Register reset with a CONFIG response held, and the next CONFIG read offered across it
+    $display("resets: register reset with a CONFIG response held");
+    reg_edge();
+    #(DRIVE_DELAY);
+    s_axi_rready = 1'b0;
+    s_axi_araddr = ADDR_CONFIG;
+    s_axi_arvalid = 1'b1;
+    wait_read_taken("CONFIG read before the register reset");
+    repeat (3) begin
+      reg_edge();
+      if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== config_value) begin
+        fail($sformatf("CONFIG response before the register reset: rvalid %b rresp %0d rdata %08h",
+                       s_axi_rvalid, s_axi_rresp, s_axi_rdata));
+      end
+    end
+    reg_reset(REG_RESET_CYCLES);
+    s_axi_rready = 1'b1;
+    wait_read_taken("CONFIG read offered across the register reset");
+    #(DRIVE_DELAY);
+    s_axi_arvalid = 1'b0;
+    reg_edge();
+    if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== OKAY || s_axi_rdata !== config_value) begin
+      fail($sformatf("first CONFIG read after the register reset: rvalid %b rresp %0d rdata %08h",
+                     s_axi_rvalid, s_axi_rresp, s_axi_rdata));
+    end
+
+    // Register reset in each cycle of a CONFIG read, which drops a held response
+    for (int offset = 0; offset < 12; offset++) begin
+      sweep_read(ADDR_CONFIG, offset, 1'b1, value, response, completed);
+      if (completed && (response !== OKAY || value !== config_value)) begin
+        fail($sformatf("CONFIG read with a register reset at %0d: %08h response %0d", offset,
+                       value, response));
+      end
+      read_expect(ADDR_CONFIG, config_value, OKAY, "CONFIG after the register reset");
+    end
   endtask
 
   // Test: each reset started in each cycle of an AXI4-Lite transfer
@@ -2501,6 +2889,7 @@
       test_name = "workload";
     end
     $display("test %s at %0.3f ns", test_name, period_ns);
+    load_config();
     power_up();
     case (test_name)
       "workload": test_workload();
