// Query unit
module wgc_query import wgc_pkg::*; #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       facing_tol,
  input  logic             read_valid,
  input  logic [3:0]       read_index,
  input  logic             read_live,
  input  segment_t         read_seg,
  output logic             read_room,
  input  logic [511:0]     bank_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      occ_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0] pair_valid,
  input  logic [LANES-1:0] pair_ready,
  output pair_t            pair,
  output logic [3:0]       candidate_count,
  output logic             idle
);

  // Candidate queue of eight banks, so that eight candidates a cycle need only a rotation.
  // It holds one row more than the rate needs, because the registered credit also counts
  // the read of its own cycle and every live record of a captured bucket.
  localparam int QueueRows = LANES > 3 ? 7 : 6;
  localparam int QueueDepth = 8 * QueueRows;

  typedef struct packed {
    logic [1:0]        segment;
    logic signed [1:0] dc;
    logic signed [1:0] dr;
    logic [FILED_TAG_BITS-1:0] tag;
    logic [7:0]        normal;
    logic [7:0]        by;
    logic [7:0]        bx;
    logic [7:0]        ay;
    logic [7:0]        ax;
  } entry_t;

  typedef struct packed {
    logic [FILED_TAG_BITS-1:0] tag;
    logic [7:0] normal;
    logic [7:0] by;
    logic [7:0] bx;
    logic [7:0] ay;
    logic [7:0] ax;
  } candidate_t;

  // Hold the new segment of each slot, so that a queue entry carries only its index
  segment_t   segments [4];
  logic [1:0] newest;
  logic       home_read;

  assign home_read = read_valid && read_index == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest <= 2'd0;
    end else if (home_read) begin
      newest <= newest + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (home_read) begin
      segments[newest + 2'd1] <= read_seg;
    end
  end

  // Decode the bucket offset of each read
  logic signed [1:0] read_dc;
  logic signed [1:0] read_dr;

  always_comb begin
    case (read_index)
      4'd1: {read_dc, read_dr} = {2'sb11, 2'sb11};
      4'd2: {read_dc, read_dr} = {2'sb00, 2'sb11};
      4'd3: {read_dc, read_dr} = {2'sb01, 2'sb11};
      4'd4: {read_dc, read_dr} = {2'sb11, 2'sb00};
      4'd5: {read_dc, read_dr} = {2'sb01, 2'sb00};
      4'd6: {read_dc, read_dr} = {2'sb11, 2'sb01};
      4'd7: {read_dc, read_dr} = {2'sb00, 2'sb01};
      4'd8: {read_dc, read_dr} = {2'sb01, 2'sb01};
      default: {read_dc, read_dr} = {2'sb00, 2'sb00};
    endcase
  end

  // Register the sideband while the memories read
  logic              address_valid;
  logic signed [1:0] address_dc;
  logic signed [1:0] address_dr;
  logic [1:0]        address_segment;
  logic [7:0]        address_key;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= read_valid && read_live;
    end
  end

  // Shift the facing window so that one unsigned compare per bank tests it
  always_ff @(posedge clk) begin
    address_dc <= read_dc;
    address_dr <= read_dr;
    address_segment <= home_read ? newest + 2'd1 : newest;
    address_key <= read_seg.normal + facing_tol - 8'd128;
  end

  // Capture the memory outputs with nothing in front
  logic [511:0]      capture_data;
  logic [3:0]        capture_count;
  logic              capture_valid;
  logic signed [1:0] capture_dc;
  logic signed [1:0] capture_dr;
  logic [1:0]        capture_segment;
  logic [7:0]        capture_key;

  always_ff @(posedge clk) begin
    capture_data <= bank_rdata;
    capture_count <= occ_rdata[3:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= address_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_dc <= address_dc;
    capture_dr <= address_dr;
    capture_segment <= address_segment;
    capture_key <= address_key;
  end

  // Test eight slots for facing normals below the live count
  logic [8:0]       facing_span;
  logic             facing_any;
  logic [7:0]       facing_mask;
  record_t          capture_record [8];

  assign facing_span = {facing_tol, 1'b0};
  assign facing_any = facing_tol[7];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      capture_record[i] = capture_data[64 * i +: 64];
      facing_mask[i] = capture_valid
                       && 4'(i) < capture_count[3:0]
                       && (facing_any || {1'b0, 8'(capture_key - capture_record[i].normal)} <= facing_span);
    end
  end

  // Register the candidates of one read
  logic [7:0]        filter_mask;
  candidate_t        filter_candidate [8];
  logic signed [1:0] filter_dc;
  logic signed [1:0] filter_dr;
  logic [1:0]        filter_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_mask <= 8'd0;
    end else begin
      filter_mask <= facing_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      filter_candidate[i].tag <= capture_record[i].tag[FILED_TAG_BITS-1:0];
      filter_candidate[i].normal <= capture_record[i].normal;
      filter_candidate[i].by <= capture_record[i].by;
      filter_candidate[i].bx <= capture_record[i].bx;
      filter_candidate[i].ay <= capture_record[i].ay;
      filter_candidate[i].ax <= capture_record[i].ax;
    end
    filter_dc <= capture_dc;
    filter_dr <= capture_dr;
    filter_segment <= capture_segment;
  end

  // Count the candidates ahead of each one
  logic [2:0] prefix [8];
  logic [3:0] filter_count;

  always_comb begin
    prefix[0] = 3'd0;
    for (int i = 1; i < 8; i++) begin
      prefix[i] = prefix[i - 1] + 3'(filter_mask[i - 1]);
    end
    filter_count = 4'(prefix[7]) + 4'(filter_mask[7]);
  end

  // Queue pointers
  logic [5:0] write_pointer;
  logic [5:0] read_pointer;
  logic [5:0] stored;
  logic [2:0] write_bank;
  logic [2:0] write_row;
  logic [2:0] next_row;
  logic [2:0] read_bank;
  logic [2:0] read_row;

  assign write_bank = write_pointer[2:0];
  assign write_row = write_pointer[5:3];
  assign next_row = write_row == 3'(QueueRows - 1) ? 3'd0 : write_row + 3'd1;
  assign read_bank = read_pointer[2:0];
  assign read_row = read_pointer[5:3];

  // Rotate the k-th candidate into bank write_bank + k
  candidate_t bank_data [8];
  logic [7:0] bank_write;
  logic [2:0] bank_row [8];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_data[b] = '0;
      bank_write[b] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        if (filter_mask[i] && prefix[i] == 3'(b) - write_bank) begin
          bank_data[b] = bank_data[b] | filter_candidate[i];
          bank_write[b] = 1'b1;
        end
      end
      bank_row[b] = 3'(b) >= write_bank ? write_row : next_row;
    end
  end

  // Queue storage
  entry_t storage [QueueRows][8];

  always_ff @(posedge clk) begin
    for (int r = 0; r < QueueRows; r++) begin
      for (int b = 0; b < 8; b++) begin
        if (bank_write[b] && bank_row[b] == 3'(r)) begin
          storage[r][b] <= {filter_segment, filter_dc, filter_dr, bank_data[b]};
        end
      end
    end
  end

  // Load the head register from the queue
  entry_t     head_entry;
  logic       head_valid;
  logic       dispatch;
  logic       load;

  // Select the head row by a compare per row, so that no read passes the last row
  always_comb begin
    head_entry = '0;
    for (int r = 0; r < QueueRows; r++) begin
      if (read_row == 3'(r)) begin
        head_entry = storage[r][read_bank];
      end
    end
  end

  assign dispatch = head_valid && |pair_ready;
  assign load = stored != 6'd0 && (!head_valid || dispatch);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (dispatch) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      pair.new_seg <= segments[head_entry.segment];
      pair.filed.zero <= 8'd0;
      pair.filed.tag <= 16'(head_entry.tag);
      pair.filed.normal <= head_entry.normal;
      pair.filed.by <= head_entry.by;
      pair.filed.bx <= head_entry.bx;
      pair.filed.ay <= head_entry.ay;
      pair.filed.ax <= head_entry.ax;
      pair.dc <= head_entry.dc;
      pair.dr <= head_entry.dr;
    end
  end

  // Advance the pointers
  logic [6:0] write_sum;
  logic [6:0] read_sum;

  assign write_sum = 7'(write_pointer) + 7'(filter_count);
  assign read_sum = 7'(read_pointer) + 7'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 6'd0;
    end else begin
      write_pointer <= write_sum >= 7'(QueueDepth) ? 6'(write_sum - 7'(QueueDepth)) : 6'(write_sum);
      if (load) begin
        read_pointer <= read_sum >= 7'(QueueDepth) ? 6'(read_sum - 7'(QueueDepth)) : 6'(read_sum);
      end
      stored <= stored + 6'(filter_count) - 6'(load);
    end
  end

  // Send the head to the lowest free lane. A lane's ready never depends on its valid, so every valid is taken in its cycle.
  always_comb begin
    pair_valid = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (pair_ready[i]) begin
        pair_valid = '0;
        pair_valid[i] = head_valid;
      end
    end
  end

  // Keep a table entry free for the next home read
  logic [1:0] oldest;
  logic [1:0] table_span;

  always_comb begin
    if (stored != 6'd0) begin
      oldest = head_entry.segment;
    end else if (filter_mask != 8'd0) begin
      oldest = filter_segment;
    end else if (capture_valid) begin
      oldest = capture_segment;
    end else if (address_valid) begin
      oldest = address_segment;
    end else begin
      oldest = newest;
    end
  end

  assign table_span = newest - oldest;

  // Track whether the next read of the writer opens a slot
  logic home_next;
  logic home_ahead;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      home_next <= 1'b1;
    end else if (read_valid) begin
      home_next <= read_index == 4'd8;
    end
  end

  assign home_ahead = read_valid ? read_index == 4'd8 : home_next;

  // Decide the credit of the next cycle from the state of this one.
  // The writer may issue a read in every cycle with read_room high, unseen until the
  // next one, so that read is counted as live and, where it can open a slot, as a
  // home read. A captured read is counted by its live records, which bound its candidates.
  logic [2:0] reads_ahead;
  logic [3:0] capture_bound;
  logic [7:0] places_claimed;
  logic [7:0] places_needed;
  logic       credit_open;
  logic       table_open;

  assign reads_ahead = 3'(read_room) + 3'(read_valid && read_live) + 3'(address_valid);
  assign capture_bound = !capture_valid ? 4'd0 : capture_count[3] ? 4'd8 : {1'b0, capture_count[2:0]};
  assign places_claimed = 8'(stored) + 8'(filter_count) + 8'(capture_bound);
  assign places_needed = {2'b00, reads_ahead + 3'd1, 3'b000};
  assign credit_open = places_claimed + places_needed <= 8'(QueueDepth);
  assign table_open = 3'(table_span) + 3'(home_read) + 3'(read_room && home_ahead) <= 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_room <= 1'b0;
    end else begin
      read_room <= credit_open && table_open;
    end
  end

  // Count the candidates queued
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= 4'd0;
    end else begin
      candidate_count <= filter_count;
    end
  end

  assign idle = !read_valid
                && !address_valid
                && !capture_valid
                && filter_mask == 8'd0
                && stored == 6'd0
                && !head_valid
                && candidate_count == 4'd0;

endmodule
