// Row shear 1 and the segment clearance unit, with the column pass's side of the clearance left free.
module rowshear_space (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t settings,
  input  ovf_pkg::tile_t     in_tile,
  input  logic [15:0]        in_data,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_valid,
  input  logic               clear,
  input  logic               closed,
  input  logic [14:0]        read_row,
  input  logic [8:0]         read_start,
  input  logic [39:0]        read_negated,
  input  logic [5:0]         read_pair,
  input  logic               read_valid,
  input  logic               free,
  input  logic [7:0][8:0]    base_table
);

  logic               started = 1'b0;
  logic               run_reset_n;
  ovf_pkg::settings_t held_settings;
  ovf_pkg::tile_t     held_tile;
  logic               closed_before;

  always_ff @(posedge clock) begin
    started <= 1'b1;
    held_settings <= settings;
    held_tile <= in_tile;
    closed_before <= closed;
  end

  assign run_reset_n = reset_n & started;

  // UNITS
  logic [14:0] check_row;
  logic [6:0]  check_column;
  logic [32:0] check_shift;
  logic        check_valid;
  logic        check_allowed;
  logic        check_blocked;

  ovf_rowshear #(.RASTER(1'b0)) u_rs1 (
    .clock (clock), .reset_n (run_reset_n), .settings (settings), .in_tile (in_tile), .in_data (in_data),
    .in_first (in_first), .in_last (in_last), .in_valid (in_valid), .in_ready (), .out_data (), .out_valid (),
    .out_ready (1'b1), .out_row (), .out_column (), .check_row (check_row), .check_column (check_column),
    .check_shift (check_shift), .check_valid (check_valid), .check_allowed (check_allowed), .band_base (),
    .band_valid (), .swath_taken (), .busy ()
  );

  ovf_colshear_space u_space (
    .clock (clock), .reset_n (run_reset_n), .settings (settings), .clear (clear), .read_row (read_row),
    .read_start (read_start), .read_negated (read_negated), .read_pair (read_pair), .read_valid (read_valid),
    .free (free), .closed (closed), .check_row (check_row), .check_column (check_column),
    .check_shift (check_shift), .base_table (base_table), .check_valid (check_valid),
    .check_allowed (check_allowed), .check_blocked (check_blocked)
  );

  // INPUTS
  // The settings never change, the descriptor changes only between positions and a position's last beat is its
  // 512th, as in the rotation unit's own harness. The column shear clears only while closed.
  logic inputs_held;

  assign inputs_held = !started
                       || ((settings == held_settings)
                           && ((in_tile == held_tile)
                               || ((u_rs1.segments.row == 5'd0) && (u_rs1.segments.beat == 4'd0)))
                           && (!in_last || ((u_rs1.segments.row == 5'd31) && (u_rs1.segments.beat == 4'd15)))
                           && (!clear || closed));

  // CLOSED HELD
  // Closed must not rise once a segment has taken its first beat. The proof leaves this premise to the core.
  // Revisions A to C1 break it when a swath ends before row shear 1 has its last band. Revision D waits for that
  // band, but the premise is not proved for its core either.
  logic closed_held;

  assign closed_held = !started || !(closed && !closed_before && (u_rs1.segments.beat != 4'd0));

  // CLEARANCE KEPT
  // The rule, and the invariant that proves it: a clearance recorded for the next segment while the head segment
  // was cleared at its first beat stands for as long as it is recorded.
  logic clearance_kept;
  logic clearance_standing;

  assign clearance_kept = !started || !(u_rs1.segments.take && (u_rs1.segments.beat == 4'd15)
                                        && !u_rs1.segments.head_cleared && u_rs1.segments.ahead_cleared
                                        && !u_rs1.segments.ahead);

  assign clearance_standing = !started || !(!u_rs1.segments.head_cleared && u_rs1.segments.ahead_cleared
                                            && !u_rs1.segments.ahead);

endmodule
