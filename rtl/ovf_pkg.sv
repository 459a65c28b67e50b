// Shared widths, settings and stream records of the Overfall-RIE core.
package ovf_pkg;

  // SIZES
  localparam int PIXELS = 2;           // pixels a beat on every internal stream
  localparam int FRACTION = 24;        // fraction bits of shear offsets and steps
  localparam int OFFSET_WIDTH = 40;    // signed Q16.24
  localparam int STEP_WIDTH = 32;      // signed Q8.24
  localparam int PHASE_BITS = 6;       // tap phase in 1/64 pixel
  localparam int BANDS_WIDTH = 10;     // bands a swath, 0 to 1023
  localparam int MEMORIES = 12;

  // MERGE RULES
  localparam logic [1:0] RULE_REPLACE = 2'd0;
  localparam logic [1:0] RULE_MAX = 2'd1;
  localparam logic [1:0] RULE_MIN = 2'd2;
  localparam logic [1:0] RULE_AVERAGE = 2'd3;

  // SWATH SETTINGS
  typedef struct packed {
    logic signed [OFFSET_WIDTH-1:0] row1_offset;
    logic signed [STEP_WIDTH-1:0]   row1_step;
    logic signed [OFFSET_WIDTH-1:0] column_offset;
    logic signed [STEP_WIDTH-1:0]   column_step;
    logic signed [OFFSET_WIDTH-1:0] row2_offset;
    logic signed [STEP_WIDTH-1:0]   row2_step;
    logic [BANDS_WIDTH-1:0]         bands;
    logic                           direction;    // 1: positions run from 3 down to 0
    logic [7:0]                     background;
  } settings_t;

  // PAGE TILE DESCRIPTOR
  typedef struct packed {
    logic        mirror;         // page column mirrored after the turn
    logic        empty;          // position with no page tile
    logic        position_first; // first page tile of its position
    logic        position_last;  // last page tile of its position
    logic [1:0]  position;       // 0 to 3 across the band
    logic        band_first;     // first position of its band
    logic        band_last;      // last position of its band
    logic        swath_last;     // last position of the swath
    logic signed [15:0] base;    // column base of the band
    logic [1:0]  turn;           // clockwise quarter turns
    logic [1:0]  rule;
    logic [3:0]  pair_first;     // clip, in page tile pairs and rows
    logic [3:0]  pair_last;
    logic [4:0]  row_first;
    logic [4:0]  row_last;
  } tile_t;

  // SRAM PORT RECORDS
  typedef struct packed {
    logic        enable;
    logic        write;
    logic        read;
    logic [8:0]  address;
    logic [31:0] data;
    logic [31:0] mask;
  } ram_request_t;

endpackage
