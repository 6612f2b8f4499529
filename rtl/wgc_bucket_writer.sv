// Bucket writer
module wgc_bucket_writer import wgc_pkg::*; (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        seg_valid,
  output logic        seg_ready,
  input  segment_t    seg,
  output logic        ram_read,
  output logic [ADDRESS_BITS-1:0] ram_addr,
  output logic [7:0]  bank_write,
  output logic [63:0] bank_wdata,
  output logic        occ_write,
  output logic [15:0] occ_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] occ_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        read_valid,
  output logic [3:0]  read_index,
  output logic        read_live,
  output segment_t    read_seg,
  input  logic        read_room,
  output logic        unchecked_valid,
  input  logic        unchecked_ready,
  output report_t     unchecked,
  output logic        refused_count,
  output logic        out_of_band_count,
  output logic        idle
);

  localparam int QueueDepth = 4;

  // Segment queue
  segment_t   queue [QueueDepth];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       push;
  logic       pop;
  segment_t   waiting;

  logic [2:0] queue_next;

  assign push = seg_valid && seg_ready;
  assign waiting = queue[queue_head];
  assign queue_next = queue_count + 3'(push) - 3'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
      seg_ready <= 1'b0;
    end else begin
      if (push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_next;
      seg_ready <= queue_next != 3'(QueueDepth);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue[queue_tail] <= seg;
    end
  end

  // Slot state
  logic       slot_active;
  logic [3:0] step;
  segment_t   current;
  logic [COLUMN_BITS-1:0] home_column;
  logic [1:0] home_slot;
  logic       home_live;
  logic [1:0] home_track;
  logic [3:0] occupancy_capture;
  logic [3:0] home_count;
  logic       count_known;

  // Band state
  logic         started;
  logic [7:0]   newest_row;
  logic [BUCKET_COLUMNS-1:0] live_bits [4];
  logic [BLANK_BITS-1:0] blank_cycles;
  logic         band_waits;
  logic         band_expired;

  // Classify the waiting segment against the band
  logic [7:0] waiting_row;
  logic [7:0] row_step;
  logic       out_of_band;
  logic       band_step;
  logic [3:0] entering;

  assign waiting_row = waiting.ay[15:8];
  assign row_step = waiting_row - newest_row;
  assign out_of_band = started && row_step[7] && row_step != 8'hff;
  assign band_step = !started || (!row_step[7] && row_step != 8'd0);

  // Mark the row slots that enter the band, all of them from four rows on
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] rows_ahead;
      rows_ahead = 2'(s) - newest_row[1:0] - 2'd2;
      entering[s] = !started || (band_step && {6'd0, rows_ahead} < row_step);
    end
  end

  // Decide the end of the slot and the next start
  logic unchecked_free;
  logic refused;
  logic finishing;
  logic engine_free;
  logic begin_slot;
  logic reject;

  assign unchecked_free = !unchecked_valid || unchecked_ready;
  assign refused = home_count[3];
  assign finishing = slot_active && step == 4'd9 && count_known && (!refused || unchecked_free);
  assign engine_free = !slot_active || finishing;
  assign begin_slot = queue_count != 3'd0 && engine_free && !out_of_band;
  assign reject = queue_count != 3'd0 && !slot_active && out_of_band && unchecked_free;
  assign pop = begin_slot || reject;

  // Read the home bucket first, then the eight neighbors
  logic signed [1:0] step_dc;
  logic signed [1:0] step_dr;
  logic [COLUMN_BITS:0] neighbor_column;
  logic [1:0]        neighbor_slot;
  logic              neighbor_inside;
  logic              neighbor_live;
  logic              issue;

  always_comb begin
    case (step)
      4'd1: {step_dc, step_dr} = {2'sb11, 2'sb11};
      4'd2: {step_dc, step_dr} = {2'sb00, 2'sb11};
      4'd3: {step_dc, step_dr} = {2'sb01, 2'sb11};
      4'd4: {step_dc, step_dr} = {2'sb11, 2'sb00};
      4'd5: {step_dc, step_dr} = {2'sb01, 2'sb00};
      4'd6: {step_dc, step_dr} = {2'sb11, 2'sb01};
      4'd7: {step_dc, step_dr} = {2'sb00, 2'sb01};
      4'd8: {step_dc, step_dr} = {2'sb01, 2'sb01};
      default: {step_dc, step_dr} = {2'sb00, 2'sb00};
    endcase
  end

  assign neighbor_column = {1'b0, home_column} + (COLUMN_BITS + 1)'(step_dc);
  assign neighbor_slot = home_slot + 2'(step_dr);
  assign neighbor_inside = !neighbor_column[COLUMN_BITS];
  assign neighbor_live = neighbor_inside && live_bits[neighbor_slot][neighbor_column[COLUMN_BITS-1:0]];
  assign issue = slot_active && step <= 4'd8 && read_room;

  // Run the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_active <= 1'b0;
      step <= 4'd0;
      count_known <= 1'b0;
    end else begin
      if (begin_slot) begin
        slot_active <= 1'b1;
        step <= 4'd0;
        count_known <= 1'b0;
      end else begin
        if (finishing) begin
          slot_active <= 1'b0;
        end
        if (issue) begin
          step <= step + 4'd1;
        end
        if (home_track[1]) begin
          count_known <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (begin_slot) begin
      current <= waiting;
      home_column <= waiting.ax[X_BITS-1:8];
      home_slot <= waiting_row[1:0];
    end
    if (issue && step == 4'd0) begin
      home_live <= neighbor_live;
    end
  end

  // Take the home count from the occupancy capture, two cycles after the read
  always_ff @(posedge clk) begin
    occupancy_capture <= occ_rdata[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_track <= 2'd0;
    end else begin
      home_track <= {home_track[0], read_valid && read_index == 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (home_track[1]) begin
      home_count <= home_live ? occupancy_capture : 4'd0;
    end
  end

  // Count the cycles in which the started band has no segment to file
  // A row jump of 128 or more reads as a row step back, but takes at least 127 strips to scan, so the
  // band empties after 64 strips' time, and the next segment starts it in its own row.
  assign band_waits = started && queue_count == 3'd0 && !slot_active;
  assign band_expired = band_waits && (&blank_cycles);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blank_cycles <= '0;
    end else if (start || !band_waits) begin
      blank_cycles <= '0;
    end else begin
      blank_cycles <= blank_cycles + 1'b1;
    end
  end

  // Move the band and clear the entering row slots
  logic [3:0] clear_slots;
  logic       set_live;

  assign clear_slots = begin_slot ? entering : 4'd0;
  assign set_live = finishing && !refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      newest_row <= 8'd0;
    end else if (start || band_expired) begin
      started <= 1'b0;
    end else if (begin_slot) begin
      started <= 1'b1;
      if (band_step) begin
        newest_row <= waiting_row;
      end
    end
  end

  // A clear wins over the valid bit of the write in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        live_bits[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (clear_slots[s]) begin
          live_bits[s] <= '0;
        end else if (set_live && home_slot == 2'(s)) begin
          live_bits[s][home_column] <= 1'b1;
        end
      end
    end
  end

  // Drive the memory pins and the read sideband from flip-flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read <= 1'b0;
      bank_write <= 8'd0;
      occ_write <= 1'b0;
      read_valid <= 1'b0;
      read_index <= 4'd0;
      read_live <= 1'b0;
    end else begin
      ram_read <= issue && neighbor_live;
      bank_write <= set_live ? 8'd1 << home_count[2:0] : 8'd0;
      occ_write <= set_live;
      read_valid <= issue;
      if (issue) begin
        read_index <= step;
        read_live <= neighbor_live;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && neighbor_live) begin
      ram_addr <= {neighbor_slot, neighbor_column[COLUMN_BITS-1:0]};
    end else if (set_live) begin
      ram_addr <= {home_slot, home_column};
    end
    if (set_live) begin
      bank_wdata <= {8'd0, current.tag, current.normal, current.by[7:0], current.bx[7:0], current.ay[7:0], current.ax[7:0]};
      occ_wdata <= {12'd0, home_count + 4'd1};
    end
  end

  assign read_seg = current;

  // Report refused and out-of-band segments unchecked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unchecked_valid <= 1'b0;
      refused_count <= 1'b0;
      out_of_band_count <= 1'b0;
    end else begin
      if ((finishing && refused) || reject) begin
        unchecked_valid <= 1'b1;
      end else if (unchecked_ready) begin
        unchecked_valid <= 1'b0;
      end
      refused_count <= finishing && refused;
      out_of_band_count <= reject;
    end
  end

  always_ff @(posedge clk) begin
    if (finishing && refused) begin
      unchecked.kind <= KIND_FULL;
      unchecked.x <= current.ax;
      unchecked.y <= current.ay;
      unchecked.tag <= current.tag;
    end else if (reject) begin
      unchecked.kind <= KIND_OUT_OF_BAND;
      unchecked.x <= waiting.ax;
      unchecked.y <= waiting.ay;
      unchecked.tag <= waiting.tag;
    end
    unchecked.distance <= 7'd0;
    unchecked.filed_tag <= '0;
  end

  assign idle = queue_count == 3'd0
                && !slot_active
                && !unchecked_valid
                && !read_valid
                && !ram_read
                && !occ_write
                && !refused_count
                && !out_of_band_count;

endmodule
