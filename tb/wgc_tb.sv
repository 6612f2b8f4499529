// Checker testbench
`timescale 1ns / 1ps

module wgc_tb;

  localparam logic [63:0] MARKER = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [31:0] BLANK = 32'hFFFF_FFFF;
  localparam int MAX_RULE_WORDS = 64;
  localparam int MAX_POINTS = 65536;
  localparam int MAX_REPORTS = 65536;
  localparam int MAX_TRAFFIC = 4096;
  localparam int MAX_SAMPLES = 8192;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WIDTH_MIN = 12'h008;
  localparam logic [11:0] ADDR_GAP_MIN = 12'h00C;
  localparam logic [11:0] ADDR_CUTOFF = 12'h010;
  localparam logic [11:0] ADDR_CHORD_TOL = 12'h014;
  localparam logic [11:0] ADDR_FACING_TOL = 12'h018;
  localparam logic [11:0] ADDR_VERSION = 12'h01C;
  localparam logic [11:0] ADDR_POINTS = 12'h020;
  localparam logic [11:0] ADDR_SEGMENTS = 12'h024;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h03C;
  localparam logic [31:0] VERSION_VALUE = 32'h5747_0001;
  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  // Rule reset values and upper limits, WIDTH_MIN to FACING_TOL
  localparam logic [31:0] RULE_RESET [5] = '{32'd16, 32'd16, 32'd64, 32'd4, 32'd16};
  localparam logic [31:0] RULE_LIMIT [5] = '{32'd128, 32'd128, 32'd128, 32'd32, 32'd32};

  // GAP_MIN of the quiet_rule case, which differs from quiet in that rule alone
  localparam logic [31:0] QUIET_GAP_WRITTEN = 32'd24;

  // Counter names in register order
  localparam string COUNTER_NAME [7] = '{"POINTS", "SEGMENTS", "CANDIDATES", "WIDTH_VIOL",
                                         "GAP_VIOL", "REFUSED", "OUT_OF_BAND"};

  // Timing allowances, in clk_core cycles unless named otherwise
  localparam int STOP_GRACE = 6;
  localparam int AXI_TIMEOUT = 400;
  localparam int POINT_TIMEOUT = 20000;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int REG_RESET_CYCLES = 8;
  localparam int POR_RESET_CYCLES = 4;
  localparam int PHASE_START_CYCLES = 4;

  // A STATUS value sampled at a clk_reg edge shows the core's idle signal of six or seven
  // clk_core edges before, through the core flop and the two-flop synchronizer. A value sampled
  // this many edges after the last point taken or the last CTRL write reflects only later cycles.
  localparam int IDLE_LAG = 8;
  localparam int CTRL_LAG = 24;

  // Inputs change this long after the rising edge, never at it, so that every simulator orders
  // them after the edge
  localparam realtime DRIVE_DELAY = 1.0;

  // Clock, resets and test inputs
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_por_n = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  wire [7:0] scan_out;
  wire reg_phase;

  // Point and report streams
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = 64'd0;
  wire pt_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  logic rpt_ready = 1'b1;

  // AXI4-Lite master
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = 12'd0;
  logic [2:0] s_axi_awprot = 3'd0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = 32'd0;
  logic [3:0] s_axi_wstrb = 4'hF;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = 12'd0;
  logic [2:0] s_axi_arprot = 3'd0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  wgc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .rst_por_n(rst_por_n),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(s_axi_awprot),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(s_axi_arprot),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .reg_phase(reg_phase),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Bench state
  string test_name = "workload";
  real period_ns = 8.695;
  int errors = 0;
  longint cycle = 0;
  bit checks_on = 1'b0;
  bit phase_checks_on = 1'b0;
  int unsigned random_state = 32'h1234_5678;

  // Case data
  string case_name = "";
  logic [63:0] case_rules [MAX_RULE_WORDS];
  logic [63:0] case_points [MAX_POINTS];
  logic [63:0] case_reports [MAX_REPORTS];
  logic [63:0] case_counts [8];
  int rule_sets = 0;
  int point_count = 0;
  int report_count = 0;
  logic [63:0] traffic_points [MAX_TRAFFIC];
  int traffic_count = 0;

  // Report bookkeeping
  int expected [logic [63:0]];
  int expected_left = 0;
  bit report_check_on = 1'b0;
  int reports_received = 0;
  longint last_report_cycle = 0;
  realtime last_report_time = 0;

  // Stream bookkeeping, cleared by the core reset
  longint points_taken = 0;
  longint stall_count = 0;
  longint first_point_cycle = -1;
  longint last_point_cycle = -1;
  realtime first_point_time = 0;

  // Cycle of the last STATUS read that matched
  longint idle_cycle = 0;

  // STATUS poller and the idle claims it makes
  bit poll_on = 1'b0;
  bit poll_running = 1'b0;
  logic [31:0] poll_value = 32'd0;
  longint poll_edge = 0;
  int poll_reads = 0;
  int poll_idle_reads = 0;
  bit idle_claim = 1'b0;
  bit fall_armed = 1'b0;
  longint point_edge = 0;
  longint ctrl_edge = 0;

  // Last register reset
  realtime reg_reset_time = 0;

  // Enable as software last set it
  bit enable_view = 1'b0;
  longint stop_cycle = 0;

  // Stream and report drivers
  int rpt_mode = 0;
  int gap_percent = 0;
  bit stream_done = 1'b0;
  int stall_left = 0;
  int open_left = 0;
  longint intake_wait_max = 0;
  longint intake_wait = 0;
  longint intake_stall_cycles = 0;
  int response_delay_max = 0;
  bit write_skew = 1'b0;

  // Last AXI transfer
  realtime write_taken_time = 0;
  realtime read_taken_time = 0;
  longint read_taken_cycle = 0;
  longint points_at_read_taken = 0;
  longint points_at_read_data = 0;

  // Segment counter samples
  longint sample_cycle [MAX_SAMPLES];
  longint sample_value [MAX_SAMPLES];
  int sample_count = 0;

  // Clock
  initial begin
    real high_ns;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.695;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns);
      clk_core = 1'b1;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Error log
  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h kind %0d distance %0d x %0d y %0d tag %04h filed %02h",
                     word, word[63:62], word[61:55], word[14:0], word[30:15], word[46:31],
                     word[54:47]);
  endfunction

  bit finished = 1'b0;

  task automatic finish_bench();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("test %s: no errors in %0d cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("test %s: %0d errors in %0d cycles", test_name, errors, cycle);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Stream monitor
  // The monitors sample at the falling edge, where inputs and outputs have settled, and judge
  // the transfers of the rising edge that follows. Sampling at the rising edge races with the
  // drivers in some simulators.
  bit report_held = 1'b0;
  logic [63:0] report_held_data = 64'd0;
  int core_release_age = 0;

  always @(negedge clk_core) begin
    if (!rst_core_n) begin
      points_taken = 0;
      stall_count = 0;
      first_point_cycle = -1;
      core_release_age = 0;
    end else if (core_release_age < 1000) begin
      core_release_age++;
    end

    if (checks_on) begin
      if ($isunknown({pt_ready, rpt_valid, reg_phase})) begin
        fail($sformatf("unknown control output: pt_ready %b rpt_valid %b reg_phase %b",
                       pt_ready, rpt_valid, reg_phase));
      end
      if (rpt_valid === 1'b1 && $isunknown(rpt_data)) begin
        fail("unknown report data");
      end
      if (rpt_valid === 1'b1 && rst_core_n && points_taken == 0) begin
        fail($sformatf("report %s offered before a point was taken since the core reset",
                       describe(rpt_data)));
      end

      // Check the stream outputs in core reset and while its synchronizer releases
      if (!rst_core_n || core_release_age <= 2) begin
        if (pt_ready !== 1'b0) begin
          fail("pt_ready is 1 in core reset");
        end
        if (rpt_valid !== 1'b0) begin
          fail("rpt_valid is 1 in core reset");
        end
      end

      if (!enable_view && cycle > stop_cycle + STOP_GRACE && pt_ready === 1'b1) begin
        fail("pt_ready is 1 while ENABLE is 0");
      end

      if (report_held && rst_core_n) begin
        if (rpt_valid !== 1'b1) begin
          fail("rpt_valid fell before rpt_ready");
        end else if (rpt_data !== report_held_data) begin
          fail($sformatf("rpt_data changed before rpt_ready: %016h to %016h",
                         report_held_data, rpt_data));
        end
      end
      report_held = rpt_valid === 1'b1 && !rpt_ready;
      report_held_data = rpt_data;

      if (pt_valid && pt_ready === 1'b1) begin
        points_taken++;
        if (first_point_cycle < 0) begin
          first_point_cycle = cycle;
          first_point_time = $realtime;
        end
        last_point_cycle = cycle;
        point_edge = cycle;
        idle_claim = 1'b0;
        fall_armed = 1'b0;
      end
      intake_wait = (pt_valid && pt_ready !== 1'b1) ? intake_wait + 1 : 0;
      if (pt_valid && pt_ready !== 1'b1) begin
        intake_stall_cycles++;
      end
      if (intake_wait > intake_wait_max) begin
        intake_wait_max = intake_wait;
      end

      if (rpt_valid === 1'b1 && !rpt_ready) begin
        stall_count++;
      end

      if (rpt_valid === 1'b1 && rpt_ready) begin
        reports_received++;
        last_report_cycle = cycle;
        if (idle_claim) begin
          fail($sformatf("report %s after STATUS.IDLE read 1 at cycle %0d, no point taken since",
                         describe(rpt_data), poll_edge));
          idle_claim = 1'b0;
        end
        last_report_time = $realtime;
        if (report_check_on) begin
          if (expected.exists(rpt_data) && expected[rpt_data] > 0) begin
            expected[rpt_data]--;
            expected_left--;
          end else begin
            fail($sformatf("%s: unexpected report %s", case_name, describe(rpt_data)));
          end
        end
      end
    end
  end

  // Register clock phase
  logic phase_before = 1'b0;

  always @(negedge clk_core) begin
    if (phase_checks_on && reg_phase === phase_before) begin
      fail($sformatf("reg_phase did not toggle (rst_core_n %b rst_reg_n %b)", rst_core_n,
                     rst_reg_n));
    end
    phase_before = reg_phase;
  end

  // AXI4-Lite monitor, ahead of each clk_reg edge
  bit reg_reset_recent = 1'b0;
  bit trace_axi = $test$plusargs("trace_axi");
  bit bvalid_due = 1'b0;
  bit rvalid_due = 1'b0;
  bit bvalid_held = 1'b0;
  bit rvalid_held = 1'b0;
  bit awready_before = 1'b0;
  int reg_release_age = 0;
  logic [1:0] bresp_held = 2'd0;
  logic [1:0] rresp_held = 2'd0;
  logic [31:0] rdata_held = 32'd0;

  always @(negedge clk_core) begin
    if (!rst_reg_n) begin
      reg_reset_recent = 1'b1;
    end

    if (trace_axi && reg_phase === 1'b1) begin
      $display("axi %0d: aw %b%b w %b%b b %b%b%0d ar %b%b r %b%b%0d %08h rst %b", cycle,
               s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_bvalid,
               s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid,
               s_axi_rready, s_axi_rresp, s_axi_rdata, rst_reg_n);
    end
    if (checks_on && reg_phase === 1'b1) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                      s_axi_rvalid})) begin
        fail("unknown AXI4-Lite control output");
      end

      if (!rst_reg_n) begin
        reg_release_age = 0;
      end else if (reg_release_age < 1000) begin
        reg_release_age++;
      end

      // Check the slave outputs in register reset and while its synchronizer releases
      if (reg_release_age <= 2 && (s_axi_awready || s_axi_wready || s_axi_arready
                                   || s_axi_bvalid || s_axi_rvalid)) begin
        fail($sformatf("AXI4-Lite output active in register reset: aw %b w %b ar %b b %b r %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end

      if (reg_reset_recent) begin
        bvalid_due = 1'b0;
        rvalid_due = 1'b0;
        bvalid_held = 1'b0;
        rvalid_held = 1'b0;
        awready_before = 1'b0;
      end

      if (s_axi_awready !== s_axi_wready) begin
        fail("awready and wready differ");
      end
      if ((s_axi_awvalid && s_axi_awready === 1'b1) != (s_axi_wvalid && s_axi_wready === 1'b1))
      begin
        fail("write address and data taken in different cycles");
      end
      if (s_axi_awready === 1'b1 && awready_before) begin
        fail("awready high for two cycles");
      end

      // Check the write response
      if (bvalid_due && s_axi_bvalid !== 1'b1) begin
        fail("bvalid did not follow the write handshake by one cycle");
      end
      if (bvalid_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== bresp_held)) begin
        fail("write response dropped or changed before bready");
      end
      if (s_axi_bvalid === 1'b1 && !bvalid_due && !bvalid_held) begin
        fail("bvalid without a write");
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bresp !== OKAY && s_axi_bresp !== SLVERR) begin
        fail($sformatf("bresp %b", s_axi_bresp));
      end

      // Check the read response
      if (rvalid_due && s_axi_rvalid !== 1'b1) begin
        fail("rvalid did not follow the read handshake by one cycle");
      end
      if (rvalid_held && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== rresp_held
                          || s_axi_rdata !== rdata_held)) begin
        fail("read response dropped or changed before rready");
      end
      if (s_axi_rvalid === 1'b1 && !rvalid_due && !rvalid_held) begin
        fail("rvalid without a read");
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rresp !== OKAY && s_axi_rresp !== SLVERR) begin
        fail($sformatf("rresp %b", s_axi_rresp));
      end
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) begin
        fail("unknown read data");
      end

      bvalid_due = s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
      rvalid_due = s_axi_arvalid && s_axi_arready === 1'b1;
      bvalid_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
      rvalid_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
      bresp_held = s_axi_bresp;
      rresp_held = s_axi_rresp;
      rdata_held = s_axi_rdata;
      awready_before = s_axi_awready === 1'b1;
      reg_reset_recent = !rst_reg_n;
    end
  end

  // Report ready driver
  always @(posedge clk_core) begin
    case (rpt_mode)
      0: rpt_ready <= 1'b1;
      1: begin
        if (stall_left > 0) begin
          stall_left--;
          rpt_ready <= 1'b0;
        end else if (random_below(64) == 0) begin
          stall_left = 16 + random_below(200);
          rpt_ready <= 1'b0;
        end else begin
          rpt_ready <= random_below(4) != 0;
        end
      end
      2: rpt_ready <= intake_wait > 100;
      4: begin
        if (stall_left > 0) begin
          stall_left--;
          rpt_ready <= 1'b0;
        end else if (open_left > 0) begin
          open_left--;
          rpt_ready <= random_below(8) != 0;
        end else begin
          stall_left = 100 + random_below(600);
          open_left = 20 + random_below(300);
          rpt_ready <= 1'b0;
        end
      end
      default: rpt_ready <= 1'b0;
    endcase
  end

  // Point driver
  logic [63:0] point_queue [$];
  bit point_flush = 1'b0;
  int gap_left = 0;

  always @(posedge clk_core) begin
    if (pt_valid && pt_ready === 1'b1) begin
      void'(point_queue.pop_front());
    end
    if (point_flush) begin
      point_queue.delete();
      point_flush = 1'b0;
      pt_valid <= 1'b0;
    end else if (pt_valid && pt_ready !== 1'b1) begin
      pt_valid <= 1'b1;
    end else if (gap_left > 0) begin
      gap_left--;
      pt_valid <= 1'b0;
    end else if (point_queue.size() != 0 && gap_percent > 0 && pt_valid
                 && random_below(100) < gap_percent) begin
      gap_left = random_below(8);
      pt_valid <= 1'b0;
    end else if (point_queue.size() != 0) begin
      pt_data <= point_queue[0];
      pt_valid <= 1'b1;
    end else begin
      pt_valid <= 1'b0;
    end
  end

  // Watchdog
  // Each blank stretch of a case raises the limit by its own length.
  longint blank_allowance = 0;

  initial begin
    longint limit_cycles;

    if (!$value$plusargs("watchdog_cycles=%d", limit_cycles)) begin
      limit_cycles = 100000;
    end
    wait (cycle >= limit_cycles + blank_allowance);
    fail($sformatf("watchdog: %0d cycles", limit_cycles + blank_allowance));
    finish_bench();
  end

  // Wait for a clk_reg edge
  task automatic reg_edge();
    do begin
      @(posedge clk_core);
    end while (reg_phase !== 1'b1);
  endtask

  task automatic reg_edges(input int count);
    repeat (count) begin
      reg_edge();
    end
  endtask

  // Write one register; completed is 0 when a register reset dropped the response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value,
                           output logic [1:0] response, output bit completed);
    int waited;
    int delay;
    int skew;
    bit address_first;
    bit address_taken;
    bit data_taken;

    completed = 1'b0;
    response = SLVERR;
    skew = write_skew ? random_below(4) : 0;
    address_first = random_below(2) == 0;
    reg_edge();
    #(DRIVE_DELAY);
    s_axi_awaddr = address;
    s_axi_wdata = value;
    s_axi_awprot = 3'(random_next());
    s_axi_wstrb = 4'(random_next());
    s_axi_awvalid = skew == 0 || address_first;
    s_axi_wvalid = skew == 0 || !address_first;

    // Hold the request through any register reset until it is taken, and offer the second
    // channel after the skew
    waited = 0;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      reg_edge();
      waited++;
      address_taken |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken |= s_axi_wvalid && s_axi_wready === 1'b1;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %03h not taken", address));
        #(DRIVE_DELAY);
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
      if (!(address_taken && data_taken)) begin
        #(DRIVE_DELAY);
        s_axi_awvalid = !address_taken && (s_axi_awvalid || waited >= skew);
        s_axi_wvalid = !data_taken && (s_axi_wvalid || waited >= skew);
      end
    end
    write_taken_time = $realtime;
    if (address[11:2] == ADDR_CTRL[11:2]) begin
      ctrl_edge = cycle;
      fall_armed = 1'b0;
    end
    if (address[11:2] == ADDR_CTRL[11:2] && value[0]) begin
      enable_view = 1'b1;
    end

    // Delay bready at random when asked
    delay = response_delay_max > 0 ? random_below(response_delay_max + 1) : 0;
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = delay == 0;

    waited = 0;
    forever begin
      reg_edge();
      waited++;
      if (!rst_reg_n) begin
        #(DRIVE_DELAY);
        s_axi_bready = 1'b1;
        return;
      end
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response = s_axi_bresp;
        completed = 1'b1;
        if (address[11:2] == ADDR_CTRL[11:2] && !value[0]) begin
          enable_view = 1'b0;
          stop_cycle = cycle;
        end
        return;
      end
      if (waited >= delay) begin
        #(DRIVE_DELAY);
        s_axi_bready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %03h", address));
        return;
      end
    end
  endtask

  // Read one register; completed is 0 when a register reset dropped the response
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value,
                          output logic [1:0] response, output bit completed);
    int waited;
    int delay;

    completed = 1'b0;
    response = SLVERR;
    value = 32'd0;
    reg_edge();
    #(DRIVE_DELAY);
    s_axi_araddr = address;
    s_axi_arprot = 3'(random_next());
    s_axi_arvalid = 1'b1;

    waited = 0;
    do begin
      reg_edge();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %03h not taken", address));
        #(DRIVE_DELAY);
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (s_axi_arready !== 1'b1);
    read_taken_time = $realtime;
    read_taken_cycle = cycle;
    points_at_read_taken = points_taken;

    delay = response_delay_max > 0 ? random_below(response_delay_max + 1) : 0;
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    s_axi_rready = delay == 0;

    waited = 0;
    forever begin
      reg_edge();
      waited++;
      if (!rst_reg_n) begin
        #(DRIVE_DELAY);
        s_axi_rready = 1'b1;
        return;
      end
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        value = s_axi_rdata;
        response = s_axi_rresp;
        completed = 1'b1;
        points_at_read_data = points_taken;
        return;
      end
      if (waited >= delay) begin
        #(DRIVE_DELAY);
        s_axi_rready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("no read response from %03h", address));
        return;
      end
    end
  endtask

  // Write and expect a response
  task automatic write_expect(input logic [11:0] address, input logic [31:0] value,
                              input logic [1:0] expected_response, input string what);
    logic [1:0] response;
    bit completed;

    axi_write(address, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: write to %03h not completed", what, address));
    end else if (response !== expected_response) begin
      fail($sformatf("%s: write %08h to %03h gave response %0d, expected %0d", what, value,
                     address, response, expected_response));
    end
  endtask

  // Read and expect a value
  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_value,
                             input logic [1:0] expected_response, input string what);
    logic [31:0] value;
    logic [1:0] response;
    bit completed;

    axi_read(address, value, response, completed);
    if (!completed) begin
      fail($sformatf("%s: read of %03h not completed", what, address));
    end else if (response !== expected_response || value !== expected_value) begin
      fail($sformatf("%s: read of %03h gave %08h response %0d, expected %08h response %0d",
                     what, address, value, response, expected_value, expected_response));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    bit completed;

    axi_read(address, value, response, completed);
    if (!completed || response !== OKAY) begin
      fail($sformatf("read of %03h failed: response %0d", address, response));
    end
  endtask

  // Poll one STATUS bit
  task automatic wait_status(input int bit_index, input bit level, input int limit_reads,
                             input string what);
    logic [31:0] value;

    for (int reads = 0; reads < limit_reads; reads++) begin
      read_value(ADDR_STATUS, value);
      if (value[31:2] != 0) begin
        fail($sformatf("STATUS unused bits set: %08h", value));
      end
      if (value[bit_index] == level) begin
        idle_cycle = cycle;
        return;
      end
    end
    fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads", what, bit_index, level,
                   limit_reads));
  endtask

  // Check that reg_phase stays 0 in rst_por_n
  task automatic check_phase_held(input int count);
    repeat (count) begin
      @(posedge clk_core);
      if (reg_phase !== 1'b0) begin
        fail($sformatf("reg_phase is %b in rst_por_n", reg_phase));
      end
    end
  endtask

  // Check that reg_phase starts toggling once rst_por_n has passed its synchronizer
  task automatic check_phase_start();
    for (int edges = 0; edges < PHASE_START_CYCLES; edges++) begin
      @(negedge clk_core);
      if (reg_phase === 1'b1) begin
        return;
      end
    end
    fail($sformatf("reg_phase still 0 %0d cycles after rst_por_n released", PHASE_START_CYCLES));
  endtask

  // Power-up with all three resets
  task automatic power_up();
    rst_por_n = 1'b0;
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    repeat (4) @(posedge clk_core);
    check_phase_held(6);
    #(DRIVE_DELAY);
    rst_por_n = 1'b1;
    fork
      check_phase_start();
    join_none
    repeat (6) @(posedge clk_core);
    phase_checks_on = 1'b1;
    repeat (2) @(posedge clk_core);
    #(DRIVE_DELAY);
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    checks_on = 1'b1;
    stop_cycle = cycle;
    wait_status(0, 1'b1, 20, "power-up");
  endtask

  // Core reset of a given number of clk_core periods, asserted just after the current edge
  task automatic core_reset(input int length);
    #(DRIVE_DELAY);
    rst_core_n = 1'b0;
    #(length * period_ns);
    rst_core_n = 1'b1;
  endtask

  // Register reset of a given number of clk_core periods, asserted just after the current edge
  task automatic reg_reset(input int length);
    #(DRIVE_DELAY);
    rst_reg_n = 1'b0;
    reg_reset_time = $realtime;
    enable_view = 1'b0;
    stop_cycle = cycle;
    #(length * period_ns);
    rst_reg_n = 1'b1;
  endtask

  // Case files
  function automatic bit readable(input string path);
    int handle;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string base;

    base = {"tests/cases/", name};
    case_name = name;
    if (!readable({base, ".rules"}) || !readable({base, ".pts"}) || !readable({base, ".rpt"})
        || !readable({base, ".cnt"})) begin
      fail($sformatf("case %s: a case file is missing", name));
      finish_bench();
      return;
    end
    case_rules[0] = 64'd0;
    case_points[0] = 64'd0;
    case_reports[0] = 64'd0;
    case_counts[0] = 64'd0;
    $readmemh({base, ".rules"}, case_rules);
    $readmemh({base, ".pts"}, case_points);
    $readmemh({base, ".rpt"}, case_reports);
    $readmemh({base, ".cnt"}, case_counts);
    rule_sets = int'(case_rules[0]) / 5;
    point_count = int'(case_points[0]);
    report_count = int'(case_reports[0]);
    if (rule_sets < 1 || case_rules[0] % 5 != 0 || case_rules[0] >= MAX_RULE_WORDS
        || case_points[0] >= MAX_POINTS || case_reports[0] >= MAX_REPORTS
        || case_counts[0] != 7) begin
      fail($sformatf("case %s: bad counts in the case files", name));
      finish_bench();
      return;
    end
    $display("case %s: %0d rule sets, %0d points, %0d reports", name, rule_sets, point_count,
             report_count);
  endtask

  // Expect the reports of the loaded case, once more when added
  task automatic expect_reports(input bit add = 1'b0);
    if (!add) begin
      expected.delete();
      expected_left = 0;
    end
    for (int i = 1; i <= report_count; i++) begin
      if (expected.exists(case_reports[i])) begin
        expected[case_reports[i]]++;
      end else begin
        expected[case_reports[i]] = 1;
      end
      expected_left++;
    end
    report_check_on = 1'b1;
  endtask

  task automatic check_reports(input string what);
    int shown;

    if (expected_left != 0) begin
      fail($sformatf("%s: %0d expected reports missing", what, expected_left));
      shown = 0;
      foreach (expected[word]) begin
        if (expected[word] > 0 && shown < 8) begin
          $display("  missing %s", describe(word));
          shown++;
        end
      end
    end else begin
      $display("%s: all expected reports received", what);
    end
  endtask

  // Rules of one rule set, written and read back
  task automatic write_rules(input int set);
    logic [31:0] value;

    for (int r = 0; r < 5; r++) begin
      value = case_rules[1 + 5 * set + r][31:0];
      write_expect(ADDR_WIDTH_MIN + 12'(4 * r), value, OKAY, "rule write");
      read_expect(ADDR_WIDTH_MIN + 12'(4 * r), value, OKAY, "rule read-back");
    end
  endtask

  task automatic enable_core();
    write_expect(ADDR_CTRL, 32'd1, OKAY, "enable");
    wait_status(1, 1'b1, 20, "start");
  endtask

  task automatic disable_core();
    write_expect(ADDR_CTRL, 32'd0, OKAY, "disable");
    reg_edges(4);
    wait_status(0, 1'b1, 50000, "drain");
  endtask

  // Check that nothing left or counted after STATUS.IDLE was read as 1
  task automatic check_quiet_after_idle(input string what);
    logic [31:0] value;
    logic [31:0] counts [8];

    for (int c = 0; c < 8; c++) begin
      read_value(ADDR_POINTS + 12'(4 * c), counts[c]);
    end
    repeat (64) @(posedge clk_core);
    if (last_report_cycle > idle_cycle) begin
      fail($sformatf("%s: report at cycle %0d after STATUS.IDLE at %0d", what, last_report_cycle,
                     idle_cycle));
    end
    for (int c = 0; c < 8; c++) begin
      read_value(ADDR_POINTS + 12'(4 * c), value);
      if (value !== counts[c]) begin
        fail($sformatf("%s: counter %03h changed from %0d to %0d after STATUS.IDLE", what,
                       ADDR_POINTS + 12'(4 * c), counts[c], value));
      end
    end
  endtask

  // STATUS poller
  // The poller holds arvalid high on STATUS, so that STATUS is sampled at every third clk_reg
  // edge. It samples the slave ahead of each clk_reg edge, like the monitors.
  task automatic poll_status();
    bit handshake;
    bit response;
    bit stopping;
    logic [31:0] data;
    longint sample_edge;
    longint taken_edge;

    poll_running = 1'b1;
    stopping = 1'b0;
    sample_edge = 0;
    taken_edge = 0;
    reg_edge();
    #(DRIVE_DELAY);
    s_axi_araddr = ADDR_STATUS;
    s_axi_arprot = 3'(random_next());
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      do begin
        @(negedge clk_core);
      end while (reg_phase !== 1'b1);
      handshake = s_axi_arvalid && s_axi_arready === 1'b1;
      response = s_axi_rvalid === 1'b1;
      data = s_axi_rdata;
      if (handshake) begin
        sample_edge = cycle;
      end
      @(posedge clk_core);
      if (response) begin
        judge_status(data, taken_edge);
        if (stopping) begin
          break;
        end
      end
      if (handshake) begin
        taken_edge = sample_edge;
        if (!poll_on) begin
          #(DRIVE_DELAY);
          s_axi_arvalid = 1'b0;
          stopping = 1'b1;
        end
      end
    end
    poll_running = 1'b0;
  endtask

  // Judge one STATUS value against the points taken and CTRL writes before its sample
  task automatic judge_status(input logic [31:0] value, input longint sample_edge);
    poll_value = value;
    poll_edge = sample_edge;
    poll_reads++;
    if (value[31:2] != 0) begin
      fail($sformatf("STATUS unused bits set: %08h", value));
    end
    if (value[0]) begin
      poll_idle_reads++;
      if (sample_edge >= point_edge + IDLE_LAG) begin
        idle_claim = 1'b1;
        if (sample_edge >= ctrl_edge + CTRL_LAG) begin
          fall_armed = 1'b1;
        end
      end
    end else if (fall_armed) begin
      fail($sformatf("STATUS.IDLE fell at cycle %0d with no point taken since cycle %0d",
                     sample_edge, point_edge));
      fall_armed = 1'b0;
    end
  endtask

  task automatic start_poll();
    poll_on = 1'b1;
    fork
      poll_status();
    join_none
    wait (poll_running);
  endtask

  task automatic stop_poll();
    poll_on = 1'b0;
    wait (!poll_running);
  endtask

  // Clear ENABLE and wait for the poller to see the core idle and stopped
  task automatic drain_polled(input string what);
    longint waited;

    write_expect(ADDR_CTRL, 32'd0, OKAY, "disable");
    waited = 0;
    while (!(poll_value[1:0] == 2'b01 && poll_edge >= ctrl_edge + CTRL_LAG)) begin
      @(posedge clk_core);
      waited++;
      if (waited > POINT_TIMEOUT) begin
        fail($sformatf("%s: STATUS not idle and stopped after %0d cycles", what, waited));
        return;
      end
    end
    idle_cycle = poll_edge;
  endtask

  // Compare counters with the case, scaled for repeated runs
  task automatic check_counters(input int times, input string what);
    logic [31:0] value;
    int mismatches;

    mismatches = 0;
    for (int c = 0; c < 7; c++) begin
      read_value(ADDR_POINTS + 12'(4 * c), value);
      if (value !== 32'(case_counts[1 + c] * times)) begin
        fail($sformatf("%s: %s is %0d, expected %0d", what, COUNTER_NAME[c], value,
                       case_counts[1 + c] * times));
        mismatches++;
      end
    end
    read_value(ADDR_STALL_CYCLES, value);
    if (value !== 32'(stall_count)) begin
      fail($sformatf("%s: STALL_CYCLES is %0d, counted %0d", what, value, stall_count));
      mismatches++;
    end
    if (mismatches == 0) begin
      $display("%s: counters match (POINTS %0d, SEGMENTS %0d, STALL_CYCLES %0d)", what,
               case_counts[1] * times, case_counts[2] * times, stall_count);
    end
  endtask

  // Queue points of the loaded case from one index and wait until all are taken
  task automatic stream_points(input int first, input bit restart_check);
    int set;

    stream_done = 1'b0;
    set = 0;
    for (int i = first; i <= point_count; i++) begin
      if (case_points[i] === MARKER) begin
        wait_points_taken();
        set++;
        restart(set, restart_check);
      end else if (case_points[i][63:32] === BLANK) begin
        wait_points_taken();
        hold_points(case_points[i][31:0]);
      end else begin
        point_queue.push_back(case_points[i]);
      end
    end
    wait_points_taken();
    stream_done = 1'b1;
  endtask

  // Offer no point for a blank stretch, with a line every million cycles
  task automatic hold_points(input longint cycles);
    $display("%s: no point for %0d cycles", case_name, cycles);
    blank_allowance += cycles;
    for (longint waited = 1; waited <= cycles; waited++) begin
      @(posedge clk_core);
      if (waited % 1000000 == 0) begin
        $display("%s: %0d of %0d blank cycles", case_name, waited, cycles);
      end
    end
  endtask

  task automatic wait_points_taken();
    while (point_queue.size() != 0 || pt_valid) begin
      @(posedge clk_core);
      if (intake_wait > POINT_TIMEOUT) begin
        fail($sformatf("%s: point not taken for %0d cycles", case_name, intake_wait));
        flush_points();
      end
    end
  endtask

  // Drop queued points and the one on offer
  task automatic flush_points();
    point_flush = 1'b1;
    while (point_flush) begin
      @(posedge clk_core);
    end
  endtask

  // Restart at a marker with the next rule set
  task automatic restart(input int set, input bit restart_check);
    logic [31:0] value;
    logic [31:0] other;

    $display("%s: marker, restarting with rule set %0d", case_name, set);
    if (set >= rule_sets) begin
      fail($sformatf("%s: no rule set %0d", case_name, set));
      return;
    end
    disable_core();
    write_rules(set);
    enable_core();
    if (restart_check) begin
      read_value(ADDR_WIDTH_MIN, value);
      other = value == 0 ? 32'd1 : value - 1;
      write_expect(ADDR_WIDTH_MIN, other, SLVERR, "rule write while enabled");
      read_expect(ADDR_WIDTH_MIN, value, OKAY, "rule after refused write");
    end
  endtask

  // Run the loaded case from start to drain and check it
  task automatic run_case(input int times);
    write_rules(0);
    expect_reports();
    enable_core();
    stream_points(1, 1'b0);
    disable_core();
    check_reports(case_name);
    check_counters(times, case_name);
    check_quiet_after_idle(case_name);
  endtask

  // Sample SEGMENTS while the workload streams
  task automatic sample_segments();
    logic [31:0] value;

    sample_count = 0;
    while (!stream_done && sample_count < MAX_SAMPLES) begin
      read_value(ADDR_SEGMENTS, value);
      sample_cycle[sample_count] = read_taken_cycle;
      sample_value[sample_count] = value;
      sample_count++;
    end
  endtask

  // Sustained rate: the slope of SEGMENTS over the back-pressured part of the stream
  task automatic report_rate(input longint segments, output real rate, input bit judged = 1'b1);
    real sum_x;
    real sum_y;
    real sum_xx;
    real sum_xy;
    real slope;
    int used;
    longint low;

    sum_x = 0.0;
    sum_y = 0.0;
    sum_xx = 0.0;
    sum_xy = 0.0;
    used = 0;
    low = segments / 10 > 20 ? segments / 10 : 20;
    for (int i = 0; i < sample_count; i++) begin
      if (sample_value[i] >= low && sample_cycle[i] < last_point_cycle) begin
        sum_x += real'(sample_cycle[i]);
        sum_y += real'(sample_value[i]);
        used++;
      end
    end
    if (used < 50) begin
      fail($sformatf("workload: only %0d samples in the sustained part", used));
      return;
    end
    sum_x /= used;
    sum_y /= used;
    for (int i = 0; i < sample_count; i++) begin
      if (sample_value[i] >= low && sample_cycle[i] < last_point_cycle) begin
        sum_xx += (real'(sample_cycle[i]) - sum_x) * (real'(sample_cycle[i]) - sum_x);
        sum_xy += (real'(sample_cycle[i]) - sum_x) * (real'(sample_value[i]) - sum_y);
      end
    end
    slope = sum_xy / sum_xx;
    if (slope <= 0.0) begin
      fail("workload: SEGMENTS did not advance");
      return;
    end
    rate = 1.0 / slope;
    $display("%s: %0d samples from SEGMENTS %0d to cycle %0d", case_name, used, low, last_point_cycle);
    $display("%s: %0.4f cycles per segment", case_name, rate);
    if (!judged) begin
      return;
    end
    $display("FIGURE cycles_per_segment %0.2f", rate);
    if ($rtoi(rate * 100.0 + 0.5) > 1000) begin
      fail($sformatf("workload: %0.3f cycles per segment, the specification's limit is 10",
                     rate));
    end
  endtask

  // Test: the band after blank stretches longer and shorter than its expiry
  task automatic test_blank();
    string names [3] = '{"blank_far", "blank_same", "blank_short"};

    foreach (names[n]) begin
      if (n > 0) begin
        core_reset(CORE_RESET_CYCLES);
        wait_status(0, 1'b1, 50, "idle after the core reset");
      end
      load_case(names[n]);
      run_case(1);
    end
  endtask

  // Test: sustained workload
  task automatic test_workload();
    real rate;

    load_case("workload");
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 0;
    gap_percent = 0;
    fork
      stream_points(1, 1'b0);
      sample_segments();
    join
    disable_core();
    check_reports("workload");
    check_counters(1, "workload");
    check_quiet_after_idle("workload");
    report_rate(longint'(case_counts[2]), rate);
    $display("FIGURE candidates_per_segment %0.2f", real'(case_counts[3]) / real'(case_counts[2]));
    $display("FIGURE cycles %0d", last_report_cycle - first_point_cycle);
    $display("FIGURE workload_start_ns %0d", $rtoi(first_point_time));
    $display("FIGURE workload_end_ns %0d", $rtoi(last_report_time));
  endtask

  // Test: more facing candidates than two lanes keep up with
  // The fitter must hold the edge points back, the rate fall below the workload's, and every
  // report arrive exactly once.
  task automatic test_crowded();
    real rate;
    longint stalls;

    load_case("crowded");
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 0;
    gap_percent = 0;
    stalls = intake_stall_cycles;
    fork
      stream_points(1, 1'b0);
      sample_segments();
    join
    stalls = intake_stall_cycles - stalls;
    disable_core();
    check_reports("crowded");
    check_counters(1, "crowded");
    check_quiet_after_idle("crowded");
    report_rate(longint'(case_counts[2]), rate, 1'b0);
    $display("crowded: %0.2f candidates per segment, %0d cycles with a point held back, longest %0d",
             real'(case_counts[3]) / real'(case_counts[2]), stalls, intake_wait_max);
    if (stalls == 0) begin
      fail("crowded: the fitter never held a point back");
    end
    if ($rtoi(rate * 100.0 + 0.5) <= 1000) begin
      fail($sformatf("crowded: %0.3f cycles per segment, no slower than the workload's limit", rate));
    end
  endtask

  // Read POINTS while it counts and bound it by the transfers seen
  task automatic read_points_in_flight();
    logic [31:0] value;

    read_value(ADDR_POINTS, value);
    if (longint'(value) + 1 < points_at_read_taken
        || longint'(value) > points_at_read_data + 1) begin
      fail($sformatf("POINTS read %0d outside %0d to %0d", value, points_at_read_taken,
                     points_at_read_data));
    end
  endtask

  // Test: random contours under back pressure, once for each seed from the first
  task automatic test_stress();
    int first_seed;
    int rounds;
    int seed;
    int reads;

    if (!$value$plusargs("seed=%d", first_seed)) begin
      first_seed = 1;
    end
    if (!$value$plusargs("rounds=%d", rounds)) begin
      rounds = 2;
    end
    load_case("random");
    for (int round = 0; round < rounds; round++) begin
      seed = first_seed + round;
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
      if (random_state == 0) begin
        random_state = 1;
      end
      $display("stress: seed %0d", seed);
      write_rules(0);
      expect_reports();
      enable_core();
      rpt_mode = 1;
      gap_percent = 20;
      response_delay_max = 3;
      write_skew = 1'b1;
      reads = 0;
      fork
        stream_points(1, 1'b0);
        while (!stream_done) begin
          read_points_in_flight();
          reads++;
          reg_edges(random_below(40));
        end
      join
      $display("stress: %0d POINTS reads while streaming", reads);
      disable_core();
      rpt_mode = 0;
      check_reports($sformatf("random, seed %0d", seed));
      check_counters(round + 1, $sformatf("random, seed %0d", seed));
      check_quiet_after_idle($sformatf("random, seed %0d", seed));
    end
  endtask

  // Test: full buckets, band movement and line ends
  task automatic test_corner();
    string names [3] = '{"full", "band", "edges"};

    foreach (names[n]) begin
      if (n > 0) begin
        core_reset(CORE_RESET_CYCLES);
        wait_status(0, 1'b1, 50, "idle after the core reset");
      end
      load_case(names[n]);
      run_case(1);
    end
  endtask

  // Test: restart with new rules at the markers
  task automatic test_restart();
    logic [31:0] value;

    load_case("restart");
    if (rule_sets < 2) begin
      fail("restart: fewer than two rule sets");
    end
    write_rules(0);
    expect_reports();
    enable_core();
    stream_points(1, 1'b1);
    disable_core();
    check_reports("restart");
    check_counters(1, "restart");
    check_quiet_after_idle("restart");

    // Set ENABLE again while the core drains with reports held
    $display("restart: ENABLE set again before IDLE");
    core_reset(CORE_RESET_CYCLES);
    load_case("quiet");
    if (report_count == 0) begin
      fail("restart: quiet has no reports, so the core cannot be kept busy");
    end
    wait_status(0, 1'b1, 50, "idle after the core reset");
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 2;
    stream_points(1, 1'b0);
    rpt_mode = 3;
    write_expect(ADDR_CTRL, 32'd0, OKAY, "disable");
    reg_edges(4);
    read_value(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.IDLE is 1 with reports held");
    end
    write_expect(ADDR_CTRL, 32'd1, OKAY, "enable before IDLE");
    expect_reports(1'b1);
    repeat (100) @(posedge clk_core);
    rpt_mode = 0;
    wait_status(1, 1'b1, 200, "start after the drain");
    stream_points(1, 1'b0);
    disable_core();
    check_reports("quiet twice");
    check_counters(2, "quiet twice");
  endtask

  // Offer one write channel alone for a number of clk_reg cycles, with a decoy payload on the
  // other, then the second channel. The write must be taken once, with both channels' payloads.
  task automatic skewed_write(input bit address_first, input int lead);
    logic [11:0] target;
    logic [11:0] decoy;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] decoy_old;
    int waited;

    target = address_first ? ADDR_GAP_MIN : ADDR_CUTOFF;
    decoy = address_first ? ADDR_CUTOFF : ADDR_GAP_MIN;
    read_value(target, old_value);
    read_value(decoy, decoy_old);
    value = 32'd20 + 32'(lead);
    if (value == old_value) begin
      value++;
    end
    $display("regs: %s %0d clk_reg cycles ahead", address_first ? "AW" : "W", lead);

    reg_edge();
    #(DRIVE_DELAY);
    s_axi_bready = 1'b1;
    if (address_first) begin
      s_axi_awaddr = target;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = value + 32'd1;
      s_axi_wvalid = 1'b0;
    end else begin
      s_axi_awaddr = decoy;
      s_axi_awvalid = 1'b0;
      s_axi_wdata = value;
      s_axi_wvalid = 1'b1;
    end

    // Neither channel may be taken or answered alone
    fork
      repeat (lead) begin
        reg_edge();
        if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_bvalid === 1'b1) begin
          fail($sformatf("write taken or answered with only %s offered",
                         address_first ? "AW" : "W"));
        end
      end
      begin
        read_expect(target, old_value, OKAY, "register before the second write channel");
        read_expect(decoy, decoy_old, OKAY, "decoy before the second write channel");
      end
    join

    // Offer the second channel and take the response
    #(DRIVE_DELAY);
    if (address_first) begin
      s_axi_wdata = value;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_awaddr = target;
      s_axi_awvalid = 1'b1;
    end
    waited = 0;
    do begin
      reg_edge();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("skewed write not taken");
        break;
      end
    end while (s_axi_awready !== 1'b1);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    waited = 0;
    do begin
      reg_edge();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("no response to the skewed write");
        break;
      end
    end while (s_axi_bvalid !== 1'b1);
    if (s_axi_bresp !== OKAY) begin
      fail($sformatf("skewed write gave response %0d", s_axi_bresp));
    end
    reg_edges(6);
    read_expect(target, value, OKAY, "register after the skewed write");
    read_expect(decoy, decoy_old, OKAY, "decoy after the skewed write");
  endtask

  // Test: register access
  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] read_data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    bit write_done;
    bit read_done;
    logic [11:0] address;

    write_skew = 1'b1;
    $display("regs: reset values");
    read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL reset");
    read_expect(ADDR_STATUS, 32'd1, OKAY, "STATUS after reset");
    for (int r = 0; r < 5; r++) begin
      read_expect(ADDR_WIDTH_MIN + 12'(4 * r), RULE_RESET[r], OKAY, "rule reset");
    end
    read_expect(ADDR_VERSION, VERSION_VALUE, OKAY, "VERSION");
    for (int c = 0; c < 8; c++) begin
      read_expect(ADDR_POINTS + 12'(4 * c), 32'd0, OKAY, "counter reset");
    end

    $display("regs: unmapped reads and ignored address bits");
    read_expect(12'h040, 32'd0, SLVERR, "unmapped read");
    read_expect(12'h07C, 32'd0, SLVERR, "unmapped read");
    read_expect(12'h100, 32'd0, SLVERR, "unmapped read");
    read_expect(12'hFFC, 32'd0, SLVERR, "unmapped read");
    read_expect(12'h01D, VERSION_VALUE, OKAY, "VERSION with address bit 0");
    read_expect(12'h01F, VERSION_VALUE, OKAY, "VERSION with address bits 1:0");

    $display("regs: rule write and read, range limits");
    for (int r = 0; r < 5; r++) begin
      address = ADDR_WIDTH_MIN + 12'(4 * r);
      write_expect(address, RULE_LIMIT[r], OKAY, "rule at its limit");
      read_expect(address, RULE_LIMIT[r], OKAY, "rule at its limit");
      write_expect(address, RULE_LIMIT[r] + 1, SLVERR, "rule above its limit");
      read_expect(address, RULE_LIMIT[r], OKAY, "rule after a refused write");
      write_expect(address, 32'h0000_00FF, SLVERR, "rule of 255");
      write_expect(address, 32'd0, OKAY, "rule of 0");
      read_expect(address, 32'd0, OKAY, "rule of 0");
      write_expect(address | 12'h003, 32'd3 + 32'(r), OKAY, "rule with address bits 1:0");
      read_expect(address, 32'd3 + 32'(r), OKAY, "rule with address bits 1:0");
    end

    $display("regs: read-only and unmapped writes");
    write_expect(ADDR_STATUS, 32'hFFFF_FFFF, SLVERR, "STATUS write");
    write_expect(ADDR_VERSION, 32'h0, SLVERR, "VERSION write");
    for (int c = 0; c < 8; c++) begin
      write_expect(ADDR_POINTS + 12'(4 * c), 32'h55, SLVERR, "counter write");
    end
    write_expect(12'h040, 32'h1, SLVERR, "unmapped write");
    write_expect(12'h3F0, 32'h1, SLVERR, "unmapped write");
    write_expect(12'hFFC, 32'h1, SLVERR, "unmapped write");
    read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL after refused writes");
    read_expect(ADDR_STATUS, 32'd1, OKAY, "STATUS after refused writes");
    read_expect(ADDR_VERSION, VERSION_VALUE, OKAY, "VERSION after refused writes");
    for (int r = 0; r < 5; r++) begin
      read_expect(ADDR_WIDTH_MIN + 12'(4 * r), 32'd3 + 32'(r), OKAY, "rule after refused writes");
    end
    for (int c = 0; c < 8; c++) begin
      read_expect(ADDR_POINTS + 12'(4 * c), 32'd0, OKAY, "counter after refused writes");
    end

    $display("regs: CTRL bits and a rule write while enabled");
    write_expect(ADDR_CTRL, 32'hFFFF_FFFE, OKAY, "CTRL with bit 0 clear");
    read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL unused bits");
    write_expect(ADDR_CTRL, 32'hFFFF_FFFF, OKAY, "CTRL with all bits set");
    read_expect(ADDR_CTRL, 32'd1, OKAY, "CTRL unused bits");
    wait_status(1, 1'b1, 20, "start");
    write_expect(ADDR_GAP_MIN, 32'd40, SLVERR, "rule write while enabled");
    read_expect(ADDR_GAP_MIN, 32'd4, OKAY, "rule after a write while enabled");
    disable_core();
    read_expect(ADDR_STATUS, 32'd1, OKAY, "STATUS after disable");

    $display("regs: a read and a write in one cycle");
    response_delay_max = 0;
    for (int round = 0; round < 2; round++) begin
      address = round == 0 ? ADDR_CUTOFF : ADDR_CTRL;
      read_value(address, previous);
      value = round == 0 ? 32'd77 : 32'd1;
      fork
        axi_write(address, value, write_response, write_done);
        axi_read(address, read_data, read_response, read_done);
      join
      if (!write_done || !read_done || write_response !== OKAY || read_response !== OKAY) begin
        fail($sformatf("read and write of %03h: responses %0d and %0d", address,
                       write_response, read_response));
      end else if (read_taken_time == write_taken_time) begin
        $display("regs: read and write of %03h taken in one cycle", address);
        if (read_data !== previous) begin
          fail($sformatf("read with a write in one cycle gave %08h, expected %08h", read_data,
                         previous));
        end
      end else if (read_data !== (read_taken_time < write_taken_time ? previous : value)) begin
        fail($sformatf("read at %0t and write at %0t gave %08h", read_taken_time,
                       write_taken_time, read_data));
      end
      read_expect(address, value, OKAY, "after a read and a write");
    end
    disable_core();

    $display("regs: held responses");
    response_delay_max = 4;
    for (int i = 0; i < 6; i++) begin
      read_expect(ADDR_VERSION, VERSION_VALUE, OKAY, "VERSION with a late rready");
      write_expect(ADDR_CUTOFF, 32'd60 + 32'(i), OKAY, "rule with a late bready");
      write_expect(12'h044, 32'd0, SLVERR, "unmapped write with a late bready");
    end
    response_delay_max = 0;

    $display("regs: one write channel long before the other");
    for (int round = 0; round < 4; round++) begin
      skewed_write(round % 2 == 0, 12 + 10 * round);
    end

    $display("regs: rule write while the core drains");
    load_case("quiet");
    if (report_count == 0) begin
      fail("regs: quiet has no reports, so the core cannot be kept busy");
    end
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 2;
    stream_points(1, 1'b0);
    rpt_mode = 3;
    write_expect(ADDR_CTRL, 32'd0, OKAY, "disable");
    repeat (40) @(posedge clk_core);
    read_value(ADDR_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("STATUS.IDLE is 1 with reports held");
    end
    read_value(ADDR_FACING_TOL, previous);
    write_expect(ADDR_FACING_TOL, previous == 0 ? 32'd1 : previous - 1, SLVERR,
                 "rule write while not idle");
    read_expect(ADDR_FACING_TOL, previous, OKAY, "rule after a write while not idle");
    rpt_mode = 0;
    wait_status(0, 1'b1, 5000, "drain");
    check_reports("quiet");
    check_counters(1, "quiet");
    write_expect(ADDR_FACING_TOL, 32'd9, OKAY, "rule write when idle");
    read_expect(ADDR_FACING_TOL, 32'd9, OKAY, "rule write when idle");
  endtask

  // Stream the points of one case under the rules of quiet, hold the reports for a while, or
  // from the start when asked, and reset in mid-traffic
  task automatic reset_in_traffic(input string traffic, input bit both, input bit hold_all = 1'b0);
    longint reset_after;

    load_case(traffic);
    traffic_count = 0;
    for (int i = 1; i <= point_count && traffic_count < MAX_TRAFFIC - 1; i++) begin
      if (case_points[i] !== MARKER) begin
        traffic_count++;
        traffic_points[traffic_count] = case_points[i];
      end
    end
    reset_after = traffic_count / 4 + random_below(traffic_count / 4);
    load_case("quiet");
    write_rules(0);
    enable_core();
    report_check_on = 1'b0;
    rpt_mode = hold_all ? 3 : 1;
    for (int i = 1; i <= traffic_count; i++) begin
      point_queue.push_back(traffic_points[i]);
    end
    // Hold the reports until the core stops taking points or has taken them all
    if (!hold_all) begin
      wait (points_taken >= reset_after);
    end
    rpt_mode = 3;
    while (intake_wait < 100 && (point_queue.size() != 0 || pt_valid)) begin
      @(posedge clk_core);
    end
    repeat (40 + random_below(12)) @(posedge clk_core);
    $display("resets: %0s at point %0d of %0s, cycle %0d, reports held",
             both ? "both resets" : "the core reset", points_taken, traffic, cycle);
    fork
      core_reset(CORE_RESET_CYCLES);
      if (both) begin
        reg_reset(REG_RESET_CYCLES);
      end
    join_none

    // Offer the first point of quiet while the core is in reset
    flush_points();
    point_queue.push_back(case_points[1]);
    expect_reports();
    rpt_mode = 0;
  endtask

  // Test: core reset alone in mid-traffic, then both resets together
  task automatic test_core_reset();
    logic [31:0] value;

    reset_in_traffic("full", 1'b0);
    wait (rst_core_n);
    read_value(ADDR_POINTS, value);
    if (longint'(value) > points_at_read_data + 1) begin
      fail($sformatf("POINTS is %0d after the core reset, %0d points taken", value,
                     points_at_read_data));
    end
    read_expect(ADDR_WIDTH_MIN, case_rules[1][31:0], OKAY, "rule after the core reset");
    read_expect(ADDR_CTRL, 32'd1, OKAY, "ENABLE after the core reset");
    stream_points(2, 1'b0);
    disable_core();
    check_reports("quiet after the core reset");
    check_counters(1, "quiet after the core reset");

    reset_in_traffic("band", 1'b1);
    wait (rst_reg_n);
    fork
      read_expect(ADDR_WIDTH_MIN, RULE_RESET[0], OKAY, "rule after both resets");
      write_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL after both resets");
    join
    read_expect(ADDR_CTRL, 32'd0, OKAY, "ENABLE after both resets");
    read_expect(ADDR_POINTS, 32'd0, OKAY, "POINTS after both resets");
    wait_status(0, 1'b1, 20, "idle after both resets");
    repeat (50) @(posedge clk_core);
    if (points_taken != 0) begin
      fail("a point was taken before ENABLE was set");
    end
    write_rules(0);
    enable_core();
    stream_points(2, 1'b0);
    disable_core();
    check_reports("quiet after both resets");
    check_counters(1, "quiet after both resets");

    // Core reset with the reports of full held from its first point, so that unchecked
    // records of refused segments wait in the reporter
    reset_in_traffic("full", 1'b0, 1'b1);
    wait (rst_core_n);
    read_expect(ADDR_CTRL, 32'd1, OKAY, "ENABLE after the core reset");
    stream_points(2, 1'b0);
    disable_core();
    check_reports("quiet after a reset with unchecked reports held");
    check_counters(1, "quiet after a reset with unchecked reports held");

    // Core reset with three out-of-band reports held, two of them in the reporter's own queue
    // Nothing may come out after the reset, and the core must go idle.
    load_case("unchecked");
    write_rules(0);
    enable_core();
    report_check_on = 1'b0;
    rpt_mode = 3;
    for (int i = 1; i <= point_count; i++) begin
      point_queue.push_back(case_points[i]);
    end
    while (intake_wait < 100 && (point_queue.size() != 0 || pt_valid)) begin
      @(posedge clk_core);
    end
    repeat (40) @(posedge clk_core);
    if (rpt_valid !== 1'b1) begin
      fail("unchecked: no report held before the core reset");
    end
    $display("resets: core reset with the out-of-band reports of unchecked held, cycle %0d", cycle);
    core_reset(CORE_RESET_CYCLES);
    flush_points();
    expected.delete();
    expected_left = 0;
    report_check_on = 1'b1;
    rpt_mode = 0;
    repeat (100) @(posedge clk_core);
    wait_status(0, 1'b1, 20, "idle after a reset with out-of-band reports held");
    disable_core();
    load_case("quiet");
    run_case(1);
  endtask

  // Test: register reset alone with work queued
  task automatic test_reg_reset();
    logic [31:0] value;
    logic [1:0] response;
    bit completed;

    load_case("quiet");
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 2;
    stream_points(1, 1'b0);
    rpt_mode = 3;
    $display("resets: %0d points taken, %0d reports so far, reports held", points_taken,
             reports_received);
    repeat (40) @(posedge clk_core);

    // Pulse the register reset and offer a point once ENABLE has fallen in the core
    fork
      reg_reset(REG_RESET_CYCLES);
    join_none
    repeat (STOP_GRACE) @(posedge clk_core);
    point_queue.push_back(case_points[1]);
    wait (rst_reg_n);
    axi_write(ADDR_GAP_MIN, 32'd20, response, completed);
    if (!completed || response !== SLVERR) begin
      fail($sformatf("rule write after the register reset with reports held: response %0d",
                     response));
    end
    read_expect(ADDR_GAP_MIN, RULE_RESET[1], OKAY, "rule after the register reset");
    read_expect(ADDR_CTRL, 32'd0, OKAY, "ENABLE after the register reset");
    repeat (40) @(posedge clk_core);
    read_value(ADDR_STATUS, value);
    if (value[1:0] !== 2'b00) begin
      fail($sformatf("STATUS is %0d with reports held after the register reset", value));
    end

    // Release the reports, which must follow the old rules
    rpt_mode = 0;
    wait_status(0, 1'b1, 5000, "drain after the register reset");
    check_reports("quiet across the register reset");
    check_counters(1, "quiet across the register reset");
    if (points_taken != point_count) begin
      fail($sformatf("%0d points taken after the register reset", points_taken - point_count));
    end

    // Start again with the point still on offer
    expect_reports();
    write_rules(0);
    enable_core();
    stream_points(2, 1'b0);
    disable_core();
    check_reports("quiet after the register reset");
    check_counters(2, "quiet after the register reset");

    // Register reset alone while idle, with an access in its first cycle after
    write_expect(ADDR_CUTOFF, 32'd99, OKAY, "rule before the register reset");
    reg_reset(REG_RESET_CYCLES);
    fork
      read_expect(ADDR_VERSION, VERSION_VALUE, OKAY, "read in the first cycle");
      write_expect(ADDR_CTRL, 32'd0, OKAY, "write in the first cycle");
    join
    read_expect(ADDR_CUTOFF, RULE_RESET[2], OKAY, "rule after the register reset");
    check_counters(2, "counters after the register reset");
  endtask

  // Test: each reset started in each cycle of an AXI4-Lite transfer
  task automatic sweep_write(input logic [11:0] address, input logic [31:0] value,
                             input int offset, input bit register_reset,
                             output logic [1:0] response, output bit completed);
    fork
      axi_write(address, value, response, completed);
      begin
        reg_edge();
        repeat (offset) @(posedge clk_core);
        if (register_reset) begin
          reg_reset(REG_RESET_CYCLES);
        end else begin
          core_reset(CORE_RESET_CYCLES);
        end
      end
    join
  endtask

  task automatic sweep_read(input logic [11:0] address, input int offset,
                            input bit register_reset, output logic [31:0] value,
                            output logic [1:0] response, output bit completed);
    fork
      axi_read(address, value, response, completed);
      begin
        reg_edge();
        repeat (offset) @(posedge clk_core);
        if (register_reset) begin
          reg_reset(REG_RESET_CYCLES);
        end else begin
          core_reset(CORE_RESET_CYCLES);
        end
      end
    join
  endtask

  task automatic test_reset_sweep();
    logic [31:0] value;
    logic [31:0] expected_value;
    logic [1:0] response;
    bit completed;
    bit taken_after;
    logic [31:0] old_rule;
    logic [31:0] new_rule;
    int rule_write_okay = 0;

    load_case("quiet");
    write_rules(0);

    // Core reset over an enable write, then quiet, then over a counter read
    for (int offset = 0; offset < 12; offset++) begin
      wait_status(0, 1'b1, 50, "idle before the enable");
      expect_reports();
      sweep_write(ADDR_CTRL, 32'd1, offset, 1'b0, response, completed);
      if (!completed || response !== OKAY) begin
        fail($sformatf("enable with a core reset at %0d: response %0d", offset, response));
      end
      read_expect(ADDR_CTRL, 32'd1, OKAY, "ENABLE after the core reset");
      wait_status(1, 1'b1, 20, "start after the core reset");
      stream_points(1, 1'b0);
      disable_core();
      check_reports($sformatf("quiet, core reset at %0d of the enable", offset));
      check_counters(1, $sformatf("quiet, core reset at %0d of the enable", offset));

      sweep_read(ADDR_POINTS, offset, 1'b0, value, response, completed);
      if (!completed || response !== OKAY) begin
        fail($sformatf("POINTS read with a core reset at %0d: response %0d", offset, response));
      end
      read_expect(ADDR_POINTS, 32'd0, OKAY, "POINTS after the core reset");

      // Core reset over a rule write: all of the rule with OKAY, or none of it with SLVERR
      wait_status(0, 1'b1, 50, "idle before the rule write");
      read_value(ADDR_GAP_MIN, old_rule);
      new_rule = QUIET_GAP_WRITTEN;
      sweep_write(ADDR_GAP_MIN, new_rule, offset, 1'b0, response, completed);
      read_value(ADDR_GAP_MIN, value);
      if (!completed) begin
        fail($sformatf("rule write with a core reset at %0d did not complete", offset));
      end else if (!(response === OKAY && value === new_rule) &&
                   !(response === SLVERR && value === old_rule)) begin
        fail($sformatf("rule write with a core reset at %0d: response %0d, rule %0d (was %0d, written %0d)",
                       offset, response, value, old_rule, new_rule));
      end
      rule_write_okay += int'(response === OKAY);
      wait_status(0, 1'b1, 50, "idle after the rule write");

      // Run quiet under the rule read back, against the model's reports for that rule
      if (value === QUIET_GAP_WRITTEN) begin
        load_case("quiet_rule");
      end
      expect_reports();
      enable_core();
      stream_points(1, 1'b0);
      disable_core();
      check_reports($sformatf("%s, core reset at %0d of the rule write", case_name, offset));
      check_counters(1, $sformatf("%s, core reset at %0d of the rule write", case_name, offset));
      load_case("quiet");
      write_expect(ADDR_GAP_MIN, old_rule, OKAY, "rule restored after the sweep");
    end
    $display("resets: core reset over %0d rule writes, %0d taken", 12, rule_write_okay);

    // Core reset over a rule write while the core holds reports, so that IDLE rises under it
    load_case("full");
    traffic_count = 0;
    for (int i = 1; i <= point_count && traffic_count < MAX_TRAFFIC - 1; i++) begin
      if (case_points[i] !== MARKER) begin
        traffic_count++;
        traffic_points[traffic_count] = case_points[i];
      end
    end
    load_case("quiet");
    write_rules(0);
    rule_write_okay = 0;
    for (int offset = 0; offset < 24; offset++) begin
      enable_core();
      report_check_on = 1'b0;
      rpt_mode = 3;
      for (int i = 1; i <= traffic_count; i++) begin
        point_queue.push_back(traffic_points[i]);
      end
      while (intake_wait < 100 && (point_queue.size() != 0 || pt_valid)) begin
        @(posedge clk_core);
      end
      write_expect(ADDR_CTRL, 32'd0, OKAY, "disable with the reports held");
      reg_edges(4);
      read_value(ADDR_STATUS, value);
      if (value[0] !== 1'b0) begin
        fail($sformatf("busy rule sweep at %0d: IDLE is 1 with the reports held", offset));
      end
      read_value(ADDR_GAP_MIN, old_rule);
      new_rule = old_rule == 32'd24 ? 32'd25 : 32'd24;
      // The write starts 12 core cycles after the sweep, so the reset lands from before it to after it
      fork
        begin
          reg_edge();
          repeat (12) @(posedge clk_core);
          axi_write(ADDR_GAP_MIN, new_rule, response, completed);
        end
        begin
          reg_edge();
          repeat (offset) @(posedge clk_core);
          core_reset(CORE_RESET_CYCLES);
        end
      join
      flush_points();
      rpt_mode = 0;
      read_value(ADDR_GAP_MIN, value);
      if (!completed) begin
        fail($sformatf("busy rule write with a core reset at %0d did not complete", offset));
      end else if (!(response === OKAY && value === new_rule) &&
                   !(response === SLVERR && value === old_rule)) begin
        fail($sformatf("busy rule write with a core reset at %0d: response %0d, rule %0d (was %0d, written %0d)",
                       offset, response, value, old_rule, new_rule));
      end
      rule_write_okay += int'(response === OKAY);
      wait_status(0, 1'b1, 50, "idle after the busy rule sweep");
      if (value !== old_rule) begin
        write_expect(ADDR_GAP_MIN, old_rule, OKAY, "rule restored after the busy sweep");
      end
    end
    $display("resets: core reset over %0d rule writes with the core busy, %0d taken, %0d refused",
             24, rule_write_okay, 24 - rule_write_okay);
    if (rule_write_okay == 0 || rule_write_okay == 24) begin
      fail("the busy rule sweep never saw both outcomes, so IDLE never rose under a write");
    end
    expect_reports();

    // Register reset over an enable write, a rule write and a rule read
    for (int offset = 0; offset < 12; offset++) begin
      sweep_write(ADDR_CTRL, 32'd1, offset, 1'b1, response, completed);
      taken_after = completed && write_taken_time > reg_reset_time;
      read_expect(ADDR_CTRL, 32'(taken_after), OKAY, "ENABLE after the register reset");
      if (taken_after) begin
        write_expect(ADDR_CTRL, 32'd0, OKAY, "disable");
      end
      wait_status(0, 1'b1, 50, "idle after the register reset");
      wait_status(1, 1'b0, 50, "stopped after the register reset");

      write_expect(ADDR_WIDTH_MIN, 32'd21, OKAY, "rule before the write sweep");
      sweep_write(ADDR_GAP_MIN, 32'd24, offset, 1'b1, response, completed);
      taken_after = completed && write_taken_time > reg_reset_time;
      expected_value = taken_after && response === OKAY ? 32'd24 : RULE_RESET[1];
      read_expect(ADDR_GAP_MIN, expected_value, OKAY, "rule written across the register reset");
      read_expect(ADDR_WIDTH_MIN, RULE_RESET[0], OKAY, "rule after the register reset");

      wait_status(0, 1'b1, 50, "idle before the read sweep");
      write_expect(ADDR_WIDTH_MIN, 32'd22, OKAY, "rule before the read sweep");
      sweep_read(ADDR_WIDTH_MIN, offset, 1'b1, value, response, completed);
      taken_after = read_taken_time > reg_reset_time;
      expected_value = taken_after ? RULE_RESET[0] : 32'd22;
      if (completed && (response !== OKAY || value !== expected_value)) begin
        fail($sformatf("rule read with a register reset at %0d gave %0d response %0d", offset,
                       value, response));
      end
      read_expect(ADDR_WIDTH_MIN, RULE_RESET[0], OKAY, "rule after the register reset");
      wait_status(0, 1'b1, 50, "idle after the read sweep");
    end

    // Power up again with each reset at its minimum length, then run quiet
    $display("resets: all three resets at their minimum lengths");
    @(posedge clk_core);
    phase_checks_on = 1'b0;
    fork
      core_reset(CORE_RESET_CYCLES);
      reg_reset(REG_RESET_CYCLES);
      begin
        #(DRIVE_DELAY);
        rst_por_n = 1'b0;
        #(POR_RESET_CYCLES * period_ns);
        rst_por_n = 1'b1;
        check_phase_start();
      end
      begin
        @(posedge clk_core);
        check_phase_held(POR_RESET_CYCLES - 1);
      end
    join
    repeat (4) @(posedge clk_core);
    phase_checks_on = 1'b1;
    read_expect(ADDR_CTRL, 32'd0, OKAY, "CTRL after power-up");
    read_expect(ADDR_WIDTH_MIN, RULE_RESET[0], OKAY, "rule after power-up");
    read_expect(ADDR_POINTS, 32'd0, OKAY, "POINTS after power-up");
    wait_status(0, 1'b1, 50, "idle after power-up");
    run_case(1);
  endtask

  // Test: dense facing groups under long report stalls
  task automatic test_dense();
    int seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h85EB_CA6B ^ (seed * 32'h0101_0101 + 1);
    if (random_state == 0) begin
      random_state = 1;
    end
    $display("dense: seed %0d", seed);
    load_case("dense");
    write_rules(0);
    expect_reports();
    enable_core();
    rpt_mode = 4;
    gap_percent = 5;
    intake_wait_max = 0;
    stream_points(1, 1'b0);
    disable_core();
    rpt_mode = 0;
    check_reports("dense");
    check_counters(1, "dense");
    check_quiet_after_idle("dense");

    // The stalls must reach the point stream, or the candidate queue was never filled
    $display("dense: longest wait for pt_ready %0d cycles", intake_wait_max);
    if (intake_wait_max < 100) begin
      fail("dense: report stalls never held back the point stream");
    end
  endtask

  // Test: STATUS.IDLE polled while single pieces are fitted and checked, and in each drain
  task automatic test_idle();
    int seed;
    int set;
    logic [63:0] word;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h2545_F491 ^ (seed * 32'h0101_0101 + 1);
    if (random_state == 0) begin
      random_state = 1;
    end
    load_case("sparse");
    write_rules(0);
    expect_reports();
    enable_core();
    start_poll();
    set = 0;
    for (int i = 1; i <= point_count; i++) begin
      word = case_points[i];
      if (word === MARKER) begin
        wait_points_taken();
        set++;
        drain_polled($sformatf("sparse image %0d", set));
        stop_poll();
        if (set >= rule_sets) begin
          fail($sformatf("sparse: no rule set %0d", set));
        end else begin
          write_rules(set);
        end
        enable_core();
        start_poll();
      end else begin
        point_queue.push_back(word);

        // Let the core settle after each piece
        if (word[56]) begin
          wait_points_taken();
          repeat (40 + random_below(60)) @(posedge clk_core);
        end
      end
    end
    wait_points_taken();
    drain_polled("sparse");
    stop_poll();
    $display("sparse: %0d STATUS reads, %0d of them idle", poll_reads, poll_idle_reads);
    check_reports("sparse");
    check_counters(1, "sparse");
    check_quiet_after_idle("sparse");
  endtask

  // Test selection
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s at %0.3f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "workload": test_workload();
      "crowded": test_crowded();
      "stress": test_stress();
      "corner": test_corner();
      "regs": test_regs();
      "restart": test_restart();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "reset_sweep": test_reset_sweep();
      "dense": test_dense();
      "idle": test_idle();
      "blank": test_blank();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge clk_core);
    finish_bench();
  end

endmodule
