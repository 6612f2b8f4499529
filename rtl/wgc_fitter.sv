// Segment fitter
module wgc_fitter import wgc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  input  logic run,
  input  logic [7:0] chord_tol,
  input  logic pt_valid,
  input  logic [63:0] pt_data,
  output logic pt_ready,
  output logic seg_valid,
  input  logic seg_ready,
  output segment_t seg,
  output logic point_count,
  output logic segment_count,
  output logic idle
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic        last;
    logic [15:0] tag;
    logic [7:0]  normal;
    logic [15:0] y;
    logic [X_BITS-1:0] x;
  } point_t;

  typedef struct packed {
    logic signed [9:0] x;
    logic signed [9:0] y;
  } vector_t;

  // Offset from an origin, with the cone bounds it gives
  typedef struct packed {
    vector_t v;
    vector_t lo;
    vector_t hi;
    logic    zero;
    logic    same_tag;
    logic    same_bucket;
  } candidate_t;

  function automatic logic signed [20:0] cross_product(vector_t u, vector_t w);
    logic signed [19:0] left;
    logic signed [19:0] right;
    left = u.x * w.y;
    right = u.y * w.x;
    return 21'(left) - 21'(right);
  endfunction

  function automatic candidate_t measure(point_t p, point_t origin, logic [7:0] tolerance);
    candidate_t c;
    logic [8:0] forward_x;
    logic [8:0] forward_y;
    logic [7:0] backward_x;
    logic [7:0] backward_y;
    logic [7:0] size_x;
    logic [7:0] size_y;
    logic x_major;
    logic signed [9:0] tol;
    logic signed [9:0] low_x;
    logic signed [9:0] high_x;
    logic signed [9:0] low_y;
    logic signed [9:0] high_y;

    // Subtract both ways, so that the sizes need no negation after the difference
    forward_x = {1'b0, p.x[7:0]} - {1'b0, origin.x[7:0]};
    forward_y = {1'b0, p.y[7:0]} - {1'b0, origin.y[7:0]};
    backward_x = origin.x[7:0] - p.x[7:0];
    backward_y = origin.y[7:0] - p.y[7:0];
    size_x = forward_x[8] ? backward_x : forward_x[7:0];
    size_y = forward_y[8] ? backward_y : forward_y[7:0];
    x_major = size_x >= size_y;

    c.v.x = signed'({forward_x[8], forward_x});
    c.v.y = signed'({forward_y[8], forward_y});
    c.zero = (p.x[7:0] == origin.x[7:0]) && (p.y[7:0] == origin.y[7:0]);
    c.same_tag = p.tag == origin.tag;
    c.same_bucket = (p.x[X_BITS-1:8] == origin.x[X_BITS-1:8]) && (p.y[15:8] == origin.y[15:8]);

    // Offset each axis by the tolerance, ahead of the choice of the minor axis
    tol = signed'({2'b00, tolerance});
    low_x = c.v.x - tol;
    high_x = c.v.x + tol;
    low_y = c.v.y - tol;
    high_y = c.v.y + tol;

    // Order the bounds so that cross_product(lo, hi) >= 0
    // That product is twice cross_product(v, o), whose sign follows the major
    // component of v alone, so the sign of that component picks the order and
    // only the choice of axis waits for the size compare.
    c.lo.x = x_major ? c.v.x : c.v.y[9] ? low_x : high_x;
    c.lo.y = x_major ? (c.v.x[9] ? high_y : low_y) : c.v.y;
    c.hi.x = x_major ? c.v.x : c.v.y[9] ? high_x : low_x;
    c.hi.y = x_major ? (c.v.x[9] ? low_y : high_y) : c.v.y;
    return c;
  endfunction

  // Input register
  logic take;
  logic input_valid;
  point_t input_point;

  // Step register: the point under decision with both of its origins
  logic step_valid;
  point_t step_point;
  candidate_t join_candidate;
  candidate_t fresh_candidate;
  logic from_previous;

  // Open segment
  logic open;
  logic two_or_more;
  point_t first_point;
  logic [15:0] end_y;
  logic [X_BITS-1:0] end_x;
  logic cone_valid;
  vector_t cone_lo;
  vector_t cone_hi;

  // Segment queue
  segment_t queue [DEPTH];
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] queue_count;

  assign take = pt_valid && pt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      input_point <= {pt_data[56:16], pt_data[X_BITS-1:0]};
    end
  end

  // Measure the next point against both possible origins
  always_ff @(posedge clk) begin
    if (input_valid) begin
      step_point <= input_point;
      join_candidate <= measure(input_point, first_point, chord_tol);
      fresh_candidate <= measure(input_point, step_point, chord_tol);
    end
  end

  // Decide the step point
  candidate_t chosen;
  logic in_cone;
  logic outside;
  logic close_before;
  logic opens;
  logic joins;
  logic signed [17:0] length_x;
  logic signed [17:0] length_y;
  logic [17:0] length_squared;
  logic too_long;
  logic close_after;
  logic take_lo;
  logic take_hi;
  logic flush;
  logic emit;
  segment_t closing;

  assign chosen = from_previous ? fresh_candidate : join_candidate;

  // A new origin always has an empty cone, so the cone tests need no mux.
  assign in_cone = cross_product(cone_lo, join_candidate.v) >= 21'sd0 && cross_product(join_candidate.v, cone_hi) >= 21'sd0;
  assign outside = cone_valid && !in_cone;
  assign close_before = open && (!chosen.same_tag || !chosen.same_bucket || outside);
  assign opens = !open || close_before;
  assign joins = !opens;

  assign length_x = chosen.v.x * chosen.v.x;
  assign length_y = chosen.v.y * chosen.v.y;
  assign length_squared = 18'(length_x) + 18'(length_y);
  assign too_long = length_squared >= 18'd65536;
  assign close_after = step_point.last || (joins && too_long);

  assign take_lo = !chosen.zero && (!cone_valid || cross_product(cone_lo, join_candidate.lo) > 21'sd0);
  assign take_hi = !chosen.zero && (!cone_valid || cross_product(join_candidate.hi, cone_hi) > 21'sd0);

  // Close the open segment once run has fallen and the points in flight are fitted
  assign flush = !run && !pt_ready && !input_valid && !step_valid && open && queue_count != 3'(DEPTH);

  assign emit = step_valid ? (close_before && two_or_more) || (joins && close_after) : flush && two_or_more;

  always_comb begin
    closing.tag = first_point.tag;
    closing.normal = first_point.normal;
    closing.ax = first_point.x;
    closing.ay = first_point.y;
    closing.bx = end_x;
    closing.by = end_y;
    if (step_valid && !close_before) begin
      closing.bx = step_point.x;
      closing.by = step_point.y;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      from_previous <= 1'b0;
      open <= 1'b0;
      two_or_more <= 1'b0;
      cone_valid <= 1'b0;
    end else begin
      step_valid <= input_valid;
      from_previous <= step_valid && opens && !step_point.last;
      if (step_valid) begin
        open <= !close_after;
        two_or_more <= joins;
        cone_valid <= joins && (cone_valid || !chosen.zero);
      end else if (flush) begin
        open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      if (opens) begin
        first_point <= step_point;
      end
      end_x <= step_point.x;
      end_y <= step_point.y;
      if (take_lo) begin
        cone_lo <= chosen.lo;
      end
      if (take_hi) begin
        cone_hi <= chosen.hi;
      end
    end
  end

  // Queue closed segments
  // The slot at write_index is always free here, because pt_ready reserves one
  // slot for every point in flight.
  always_ff @(posedge clk) begin
    if (step_valid || flush) begin
      queue[write_index] <= closing;
    end
  end

  logic pop;
  logic [2:0] in_flight;

  assign seg_valid = queue_count != 3'd0;
  assign seg = queue[read_index];
  assign pop = seg_valid && seg_ready;

  assign in_flight = 3'(take) + 3'(input_valid) + 3'(step_valid) + queue_count - 3'(pop);

  // Count each segment one cycle after its emit, so that the late emit decision
  // drives only local flip-flops and the wire to the counter has a cycle of its own
  logic emitted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      queue_count <= 3'd0;
      pt_ready <= 1'b0;
      emitted <= 1'b0;
      segment_count <= 1'b0;
    end else begin
      if (emit) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      queue_count <= queue_count + 3'(emit) - 3'(pop);
      pt_ready <= run && in_flight < 3'(DEPTH);
      emitted <= emit;
      segment_count <= emitted;
    end
  end

  assign point_count = input_valid;

  // Hold idle low while pt_ready is still open after run has fallen
  assign idle = !input_valid && !step_valid && !open && queue_count == 3'd0 && (run || !pt_ready);

endmodule
