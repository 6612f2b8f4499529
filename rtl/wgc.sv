// Width and gap checker

// Join two words into one name
`define WGC_JOIN(head, tail) head``tail

module wgc import wgc_pkg::*; #(
  parameter int LANES = 2
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic rst_por_n,
  input  logic pt_valid,
  input  logic [63:0] pt_data,
  output logic pt_ready,
  output logic rpt_valid,
  output logic [63:0] rpt_data,
  input  logic rpt_ready,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0] s_axi_awprot,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  output logic [1:0] s_axi_bresp,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0] s_axi_arprot,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic reg_phase,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // Clocks and resets
  logic clk_reg;
  logic core_rst_n;
  logic reg_rst_n;

  wgc_clocks u_clocks (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .rst_por_n(rst_por_n),
    .scan_mode(scan_mode),
    .clk_reg(clk_reg),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .reg_phase(reg_phase)
  );

  // Registers and core control
  logic core_idle;
  logic point_count;
  logic segment_count;
  logic [3:0] candidate_count;
  logic width_count;
  logic gap_count;
  logic refused_count;
  logic out_of_band_count;
  logic stall_count;
  rules_t core_rules;
  logic core_run;
  logic core_start;

  wgc_regs u_regs (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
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
    .core_idle(core_idle),
    .point_count(point_count),
    .segment_count(segment_count),
    .candidate_count(candidate_count),
    .width_count(width_count),
    .gap_count(gap_count),
    .refused_count(refused_count),
    .out_of_band_count(out_of_band_count),
    .stall_count(stall_count),
    .core_rules(core_rules),
    .core_run(core_run),
    .core_start(core_start)
  );

  // Fitter
  logic seg_valid;
  logic seg_ready;
  segment_t seg;
  logic fitter_idle;

  wgc_fitter u_fitter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .run(core_run),
    .chord_tol(core_rules.chord_tol),
    .pt_valid(pt_valid),
    .pt_data(pt_data),
    .pt_ready(pt_ready),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg(seg),
    .point_count(point_count),
    .segment_count(segment_count),
    .idle(fitter_idle)
  );

  // Bucket writer
  logic ram_read;
  logic [ADDRESS_BITS-1:0] ram_addr;
  logic [7:0] bank_write;
  logic [63:0] bank_wdata;
  logic occ_write;
  logic [15:0] occ_wdata;
  logic [15:0] occ_rdata;
  logic [511:0] bank_rdata;
  logic read_valid;
  logic [3:0] read_index;
  logic read_live;
  segment_t read_seg;
  logic read_room;
  logic unchecked_valid;
  logic unchecked_ready;
  report_t unchecked;
  logic writer_idle;

  wgc_bucket_writer u_bucket_writer (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .start(core_start),
    .seg_valid(seg_valid),
    .seg_ready(seg_ready),
    .seg(seg),
    .ram_read(ram_read),
    .ram_addr(ram_addr),
    .bank_write(bank_write),
    .bank_wdata(bank_wdata),
    .occ_write(occ_write),
    .occ_wdata(occ_wdata),
    .occ_rdata(occ_rdata),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_live(read_live),
    .read_seg(read_seg),
    .read_room(read_room),
    .unchecked_valid(unchecked_valid),
    .unchecked_ready(unchecked_ready),
    .unchecked(unchecked),
    .refused_count(refused_count),
    .out_of_band_count(out_of_band_count),
    .idle(writer_idle)
  );

  // Slot banks and occupancy memory
  // Each wrapper is named for the line width, such as wgc_slot_ram_4096. A generate branch on the width
  // would choose too, but it would put the memories of the released build under other instance names.
  for (genvar bank = 0; bank < 8; bank++) begin : u_slot_bank
    `WGC_JOIN(wgc_slot_ram_, `WGC_LINE_PIXELS) u_ram (
      .clk(clk_core),
      .read(ram_read),
      .write(bank_write[bank]),
      .addr(ram_addr),
      .wdata(bank_wdata),
      .rdata(bank_rdata[64*bank +: 64])
    );
  end

  `WGC_JOIN(wgc_occupancy_ram_, `WGC_LINE_PIXELS) u_occupancy (
    .clk(clk_core),
    .read(ram_read),
    .write(occ_write),
    .addr(ram_addr),
    .wdata(occ_wdata),
    .rdata(occ_rdata)
  );

  // Query unit
  logic [LANES-1:0] pair_valid;
  logic [LANES-1:0] pair_ready;
  pair_t pair;
  logic query_idle;

  wgc_query #(
    .LANES(LANES)
  ) u_query (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .facing_tol(core_rules.facing_tol),
    .read_valid(read_valid),
    .read_index(read_index),
    .read_live(read_live),
    .read_seg(read_seg),
    .read_room(read_room),
    .bank_rdata(bank_rdata),
    .occ_rdata(occ_rdata),
    .pair_valid(pair_valid),
    .pair_ready(pair_ready),
    .pair(pair),
    .candidate_count(candidate_count),
    .idle(query_idle)
  );

  // Distance lanes
  logic [LANES-1:0] result_valid;
  logic [LANES-1:0] result_ready;
  report_t result [LANES];
  logic [LANES-1:0] lane_idle;

  for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
    wgc_lane u_unit (
      .clk(clk_core),
      .rst_n(core_rst_n),
      .width_min(core_rules.width_min),
      .gap_min(core_rules.gap_min),
      .cutoff(core_rules.cutoff),
      .pair_valid(pair_valid[lane]),
      .pair_ready(pair_ready[lane]),
      .pair(pair),
      .result_valid(result_valid[lane]),
      .result_ready(result_ready[lane]),
      .result(result[lane]),
      .idle(lane_idle[lane])
    );
  end

  // Reporter
  logic reporter_idle;

  wgc_reporter #(
    .LANES(LANES)
  ) u_reporter (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result(result),
    .unchecked_valid(unchecked_valid),
    .unchecked_ready(unchecked_ready),
    .unchecked(unchecked),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .width_count(width_count),
    .gap_count(gap_count),
    .stall_count(stall_count),
    .idle(reporter_idle)
  );

  assign core_idle = fitter_idle && writer_idle && query_idle && (&lane_idle) && reporter_idle;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Check the read latency at 8,192 pixels
  // A read that finds the query and the lanes empty, of a bucket that holds a facing record, must give
  // the first distance of that pair within 10 cycles, counting the read. The check looks back from the
  // last of them, over a window in which the core reset stayed released, since a reset loses the read.
  // It repeats the facing test on the memory outputs, which a stage added behind the
  // capture flip-flops cannot move. Every term stands inside the assertion, which sign-off's reading of
  // the RTL leaves out with its hierarchical names; the 8,192-pixel build has two lanes.
  if (LINE_PIXELS == 8192 && LANES == 2) begin : g_read_latency

    // Repeat the facing test on the bucket as read
    function automatic logic facing_read(segment_t segment, logic [511:0] records, logic [3:0] count,
                                         logic [7:0] tolerance);
      logic [7:0] apart;
      logic [8:0] size;

      facing_read = 1'b0;
      for (int i = 0; i < 8; i++) begin
        apart = segment.normal - records[64 * i + 32 +: 8] - 8'd128;
        size = apart[7] ? 9'd256 - 9'(apart) : 9'(apart);
        if (4'(i) < count && size <= 9'(tolerance)) begin
          facing_read = 1'b1;
        end
      end
    endfunction

    // Look back over the 10 cycles from the read for the first distance of a pair in either lane
    `define WGC_FIRST_DISTANCE_OF(lane) (u_lane[lane].u_unit.sum_valid && u_lane[lane].u_unit.sum_first \
                                         && u_lane[lane].u_unit.advance)
    `define WGC_FIRST_DISTANCE (`WGC_FIRST_DISTANCE_OF(0) || `WGC_FIRST_DISTANCE_OF(1))
    // The synchronized core reset stayed released at each of the 10 edges before this one
    `define WGC_RESET_RELEASED ($past(core_rst_n, 1) && $past(core_rst_n, 2) && $past(core_rst_n, 3) \
                                && $past(core_rst_n, 4) && $past(core_rst_n, 5) && $past(core_rst_n, 6) \
                                && $past(core_rst_n, 7) && $past(core_rst_n, 8) && $past(core_rst_n, 9) \
                                && $past(core_rst_n, 10))
    /* verilator lint_off SYNCASYNCNET */
    assert property (@(posedge clk_core) disable iff (!core_rst_n)
                     `WGC_RESET_RELEASED
                     && $past(ram_read, 9) && $past(query_idle, 10) && $past(&lane_idle, 9)
                     && $past(facing_read(read_seg, bank_rdata, occ_rdata[3:0], core_rules.facing_tol), 8)
                     |-> |{$past(`WGC_FIRST_DISTANCE, 8), $past(`WGC_FIRST_DISTANCE, 7), $past(`WGC_FIRST_DISTANCE, 6),
                           $past(`WGC_FIRST_DISTANCE, 5), $past(`WGC_FIRST_DISTANCE, 4), $past(`WGC_FIRST_DISTANCE, 3),
                           $past(`WGC_FIRST_DISTANCE, 2), $past(`WGC_FIRST_DISTANCE, 1), `WGC_FIRST_DISTANCE})
      else $error("a bucket read did not reach its first distance within 10 cycles");
    /* verilator lint_on SYNCASYNCNET */
  end

endmodule
