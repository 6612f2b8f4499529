// Distance lane
module wgc_lane import wgc_pkg::*; (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] width_min,
  input  logic [7:0] gap_min,
  input  logic [7:0] cutoff,
  input  logic       pair_valid,
  output logic       pair_ready,
  input  pair_t      pair,
  output logic       result_valid,
  input  logic       result_ready,
  output report_t    result,
  output logic       idle
);

  import wgc_trig_pkg::*;

  // Pair register, with the operands of the four tests in issue order
  logic               busy;
  logic [1:0]         test;
  logic signed [9:0]  offset_x [4];
  logic signed [9:0]  offset_y [4];
  logic signed [10:0] span_x [3];
  logic signed [10:0] span_y [3];
  logic signed [8:0]  test_cos;
  logic signed [8:0]  test_sin;
  logic signed [8:0]  new_cos;
  logic signed [8:0]  new_sin;
  logic [X_BITS-1:0]  new_x;
  logic [15:0]        new_y;
  logic [15:0]        new_tag;
  logic [FILED_TAG_BITS-1:0] filed_tag;

  // Product stage
  logic               product_valid;
  logic               product_first;
  logic               product_last;
  logic               product_odd;
  logic signed [18:0] normal_x;
  logic signed [18:0] normal_y;
  logic signed [18:0] along_x;
  logic signed [18:0] along_y;
  logic signed [19:0] span_sin;
  logic signed [19:0] span_cos;

  // Sum stage
  logic               sum_valid;
  logic               sum_first;
  logic               sum_last;
  logic signed [19:0] normal_offset;
  logic signed [19:0] along;
  logic signed [20:0] length;
  logic               gap_rule;

  // Accumulator stage
  logic              decided;
  logic              any_valid;
  logic [12:0]       nearest;

  // Pair context for the report
  logic [X_BITS-1:0] report_x;
  logic [15:0]       report_y;
  logic [15:0]       report_tag;
  logic [FILED_TAG_BITS-1:0] report_filed_tag;

  logic advance;
  logic take;

  // Stall every stage while a decision meets a full result register.
  // The stall leaves out result_ready, so that the enables of the lane and its
  // pair_ready come from flip-flops. It costs a cycle only where a result still
  // waits for the reporter when the next pair is decided.
  assign advance = !(result_valid && decided);
  assign pair_ready = advance && (!busy || test == 2'd3);
  assign take = pair_valid && pair_ready;

  // Sequence four tests a pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      test <= 2'd0;
    end else if (advance) begin
      if (take) begin
        busy <= 1'b1;
        test <= 2'd0;
      end else if (busy) begin
        test <= test + 2'd1;
        busy <= test != 2'd3;
      end
    end
  end

  // Place both segments in the frame of the new segment's bucket
  logic signed [9:0]  new_ax;
  logic signed [9:0]  new_ay;
  logic signed [9:0]  new_bx;
  logic signed [9:0]  new_by;
  logic signed [9:0]  filed_ax;
  logic signed [9:0]  filed_ay;
  logic signed [9:0]  filed_bx;
  logic signed [9:0]  filed_by;
  logic signed [10:0] middle_x;
  logic signed [10:0] middle_y;

  assign new_ax = {2'b00, pair.new_seg.ax[7:0]};
  assign new_ay = {2'b00, pair.new_seg.ay[7:0]};
  assign new_bx = {2'b00, pair.new_seg.bx[7:0]};
  assign new_by = {2'b00, pair.new_seg.by[7:0]};
  assign filed_ax = {pair.dc, pair.filed.ax};
  assign filed_ay = {pair.dr, pair.filed.ay};
  assign filed_bx = {pair.dc, pair.filed.bx};
  assign filed_by = {pair.dr, pair.filed.by};
  assign middle_x = 11'(filed_ax) + 11'(filed_bx) - 11'(new_ax) - 11'(new_bx);
  assign middle_y = 11'(filed_ay) + 11'(filed_by) - 11'(new_ay) - 11'(new_by);

  // Take the differences and unit vectors of the pair, then shift them so that the multipliers see flip-flops only.
  // The second test reuses the length of the first, and the fourth that of the third. The fourth carries the
  // midpoint line turned by 90 degrees instead, so that its projection gives the rule.
  always_ff @(posedge clk) begin
    if (take) begin
      offset_x[0] <= new_ax - filed_ax;
      offset_y[0] <= new_ay - filed_ay;
      offset_x[1] <= new_bx - filed_ax;
      offset_y[1] <= new_by - filed_ay;
      offset_x[2] <= filed_ax - new_ax;
      offset_y[2] <= filed_ay - new_ay;
      offset_x[3] <= filed_bx - new_ax;
      offset_y[3] <= filed_by - new_ay;
      span_x[0] <= 11'(filed_bx - filed_ax);
      span_y[0] <= 11'(filed_by - filed_ay);
      span_x[1] <= 11'(new_bx - new_ax);
      span_y[1] <= 11'(new_by - new_ay);
      span_x[2] <= -middle_y;
      span_y[2] <= middle_x;
      test_cos <= COS_TABLE[pair.filed.normal];
      test_sin <= SIN_TABLE[pair.filed.normal];
      new_cos <= COS_TABLE[pair.new_seg.normal];
      new_sin <= SIN_TABLE[pair.new_seg.normal];
      new_x <= pair.new_seg.ax;
      new_y <= pair.new_seg.ay;
      new_tag <= pair.new_seg.tag;
      filed_tag <= pair.filed.tag[FILED_TAG_BITS-1:0];
    end else if (advance && busy) begin
      for (int k = 0; k < 3; k++) begin
        offset_x[k] <= offset_x[k + 1];
        offset_y[k] <= offset_y[k + 1];
      end
      if (test == 2'd1 || test == 2'd2) begin
        span_x[0] <= span_x[1];
        span_y[0] <= span_y[1];
        span_x[1] <= span_x[2];
        span_y[1] <= span_y[2];
      end
      if (test == 2'd1) begin
        test_cos <= new_cos;
        test_sin <= new_sin;
      end
    end
  end

  // Multiply the differences of this test by the unit vector of its segment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= busy;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      product_first <= test == 2'd0;
      product_last <= test == 2'd3;
      product_odd <= test[0];
      normal_x <= test_cos * offset_x[0];
      normal_y <= test_sin * offset_y[0];
      along_x <= test_sin * offset_x[0];
      along_y <= test_cos * offset_y[0];
      span_sin <= test_sin * span_x[0];
      span_cos <= test_cos * span_y[0];
    end
  end

  // Keep the report fields of the pair in flight
  always_ff @(posedge clk) begin
    if (advance && busy && test == 2'd3) begin
      report_x <= new_x;
      report_y <= new_y;
      report_tag <= new_tag;
      report_filed_tag <= filed_tag;
    end
  end

  // Add the products
  logic signed [20:0] span_sum;

  assign span_sum = 21'(span_cos) - 21'(span_sin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (advance) begin
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      sum_first <= product_first;
      sum_last <= product_valid && product_last;
      normal_offset <= 20'(normal_x) + 20'(normal_y);
      along <= 20'(along_y) - 20'(along_x);
      if (!product_odd) begin
        length <= span_sum;
      end
      if (product_valid && product_last) begin
        gap_rule <= span_sum > 0;
      end
    end
  end

  // Keep the smallest distance of the valid tests
  logic              on_segment;
  logic [19:0]       magnitude;
  logic [12:0]       distance;

  assign on_segment = (along >= 0 && 21'(along) <= length) || (length <= 21'(along) && along <= 0);
  assign magnitude = normal_offset < 0 ? 20'(-normal_offset) : 20'(normal_offset);
  assign distance = 13'(magnitude >> 7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decided <= 1'b0;
    end else if (advance) begin
      decided <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && sum_valid) begin
      if (sum_first) begin
        any_valid <= on_segment;
        nearest <= distance;
      end else if (on_segment && (!any_valid || distance < nearest)) begin
        any_valid <= 1'b1;
        nearest <= distance;
      end
    end
  end

  // Decide the pair against the cutoff and its rule
  logic [7:0] rule;
  logic       violation;

  assign rule = gap_rule ? gap_min : width_min;
  assign violation = any_valid && nearest <= 13'(cutoff) && nearest < 13'(rule);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (advance && decided && violation) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && decided && violation) begin
      result.kind <= gap_rule ? KIND_GAP : KIND_WIDTH;
      result.distance <= nearest[6:0];
      result.filed_tag <= report_filed_tag;
      result.tag <= report_tag;
      result.y <= report_y;
      result.x <= report_x;
    end
  end

  assign idle = !busy && !product_valid && !sum_valid && !decided && !result_valid;

endmodule
