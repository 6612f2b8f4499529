// Shared types
`ifndef WGC_LINE_PIXELS
`define WGC_LINE_PIXELS 4096
`endif

package wgc_pkg;

  // Line width and the sizes that follow from it
  // An x coordinate counts 1/8 pixel, and its bits above the 8 offset bits give the bucket column.
  // The report word stays 64 bits wide, so the filed tag gives up one bit for each added bit of x.
  localparam int LINE_PIXELS = `WGC_LINE_PIXELS;
  localparam int X_BITS = $clog2(LINE_PIXELS) + 3;
  localparam int COLUMN_BITS = X_BITS - 8;
  localparam int BUCKET_COLUMNS = 2 ** COLUMN_BITS;
  localparam int ADDRESS_BITS = 2 + COLUMN_BITS;
  localparam int FILED_TAG_BITS = 64 - 2 - 7 - 16 - 16 - X_BITS;

  // A strip of 32 lines takes LINE_PIXELS * 8 core cycles to scan at four pixels a cycle.
  // The band empties after 64 strips' time with no segment to file, 2 ** BLANK_BITS core cycles.
  localparam int BLANK_BITS = $clog2(LINE_PIXELS) + 9;

  // Segment with absolute end points
  typedef struct packed {
    logic [15:0]       tag;
    logic [7:0]        normal;
    logic [15:0]       by;
    logic [X_BITS-1:0] bx;
    logic [15:0]       ay;
    logic [X_BITS-1:0] ax;
  } segment_t;

  // Filed record, as held in a slot bank
  typedef struct packed {
    logic [7:0]  zero;
    logic [15:0] tag;
    logic [7:0]  normal;
    logic [7:0]  by;
    logic [7:0]  bx;
    logic [7:0]  ay;
    logic [7:0]  ax;
  } record_t;

  // Candidate pair, with the bucket offset of the filed segment
  typedef struct packed {
    segment_t          new_seg;
    record_t           filed;
    logic signed [1:0] dc;
    logic signed [1:0] dr;
  } pair_t;

  // Report record
  typedef struct packed {
    logic [1:0]                kind;
    logic [6:0]                distance;
    logic [FILED_TAG_BITS-1:0] filed_tag;
    logic [15:0]               tag;
    logic [15:0]               y;
    logic [X_BITS-1:0]         x;
  } report_t;

  localparam logic [1:0] KIND_WIDTH = 2'd0;
  localparam logic [1:0] KIND_GAP = 2'd1;
  localparam logic [1:0] KIND_FULL = 2'd2;
  localparam logic [1:0] KIND_OUT_OF_BAND = 2'd3;

  // Rules as the core holds them
  typedef struct packed {
    logic [7:0] width_min;
    logic [7:0] gap_min;
    logic [7:0] cutoff;
    logic [7:0] chord_tol;
    logic [7:0] facing_tol;
  } rules_t;

endpackage
