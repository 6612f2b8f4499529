// Four-state check of the control outputs
`timescale 1ns/1ps
module wgc_xcheck_tb;

  localparam real Period = 8.695;
  localparam int Cycles = 400;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic rst_por_n = 1'b0;
  logic pt_valid = 1'b0;
  logic [63:0] pt_data = '0;
  logic pt_ready;
  logic rpt_valid;
  logic [63:0] rpt_data;
  logic rpt_ready = 1'b1;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic reg_phase;
  logic [7:0] scan_out;
  int unknown_count = 0;
  int scan_out_count = 0;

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
    .s_axi_awprot(3'b000),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hf),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .reg_phase(reg_phase),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  always #(Period / 2) clk_core = ~clk_core;

  // Check every control output after each edge once the resets are released
  task automatic check_controls(input int cycle);
    logic [21:0] controls;
    controls = {pt_ready, rpt_valid, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                s_axi_arready, s_axi_rvalid, s_axi_rresp, reg_phase, scan_out};
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("xcheck: cycle %0d: unknown control output %b", cycle, controls);
      end
    end

    // Outside scan mode every scan output reads 0
    if (scan_out !== 8'h00) begin
      scan_out_count++;
      if (scan_out_count <= 10) begin
        $display("xcheck: cycle %0d: scan_out %b outside scan mode", cycle, scan_out);
      end
    end
  endtask

  // Write CTRL.ENABLE on a register clock edge
  task automatic enable_core();
    for (int wait_cycle = 0; wait_cycle < 4 && reg_phase !== 1'b1; wait_cycle++) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    s_axi_awaddr <= 12'h000;
    s_axi_wdata <= 32'h1;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid <= 1'b1;
    repeat (12) @(posedge clk_core);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  initial begin
    $display("xcheck: resets held for 16 cycles");
    repeat (16) @(posedge clk_core);
    rst_por_n <= 1'b1;
    rst_core_n <= 1'b1;
    rst_reg_n <= 1'b1;
    repeat (8) @(posedge clk_core);

    $display("xcheck: checking control outputs for %0d cycles", Cycles);
    fork
      begin
        for (int cycle = 0; cycle < Cycles; cycle++) begin
          @(negedge clk_core);
          check_controls(cycle);
        end
      end
      begin
        enable_core();
        repeat (40) @(posedge clk_core);
        pt_data <= 64'h0000_0000_0100_0100;
        pt_valid <= 1'b1;
        @(posedge clk_core);
        pt_valid <= 1'b0;
      end
    join

    if (unknown_count == 0) begin
      $display("xcheck: no control output was unknown after reset");
    end else begin
      $display("xcheck: %0d cycles with an unknown control output", unknown_count);
    end
    if (scan_out_count == 0) begin
      $display("xcheck: scan_out read 0 in every cycle");
    end else begin
      $display("xcheck: %0d cycles with scan_out not 0 outside scan mode", scan_out_count);
    end
    if (unknown_count == 0 && scan_out_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("unknown control outputs or scan_out not 0");
    end
    $finish;
  end

endmodule
