// Row shear 1's clearance rule on the rotation unit alone, with the settings and the position's descriptor held.
module rotate_rule (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t settings,
  input  ovf_pkg::tile_t     in_tile,
  input  logic [15:0]        in_data,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_valid,
  input  logic               out_ready,
  input  logic [15:0][31:0]  bank_read
);

  logic                         started = 1'b0;
  ovf_pkg::settings_t           held_settings;
  ovf_pkg::tile_t               held_tile;
  logic                         in_ready;
  logic [15:0]                  out_data;
  logic                         out_valid;
  logic                         empty;
  ovf_pkg::ram_request_t [15:0] bank_request;

  always_ff @(posedge clock) begin
    started <= 1'b1;
    held_settings <= settings;
    held_tile <= in_tile;
  end

  ovf_rotate u_rotate (
    .clock (clock), .reset_n (reset_n & started), .settings (settings), .in_tile (in_tile), .in_data (in_data),
    .in_first (in_first), .in_last (in_last), .in_valid (in_valid), .in_ready (in_ready), .out_data (out_data),
    .out_valid (out_valid), .out_ready (out_ready), .empty (empty), .input_taken (), .input_busy (),
    .bank_request (bank_request), .bank_read (bank_read)
  );

  // INPUTS AS THE COMPOSITOR GIVES THEM
  // The settings never change, and the descriptor changes only between positions.
  logic inputs_held;

  assign inputs_held = !started
                       || ((settings == held_settings)
                           && ((in_tile == held_tile)
                               || ((u_rotate.u_rs1.segments.row == 5'd0) && (u_rotate.u_rs1.segments.beat == 4'd0))));

  // CLEARANCE KEPT
  logic clearance_kept;

  assign clearance_kept = !started || !(u_rotate.u_rs1.segments.take && (u_rotate.u_rs1.segments.beat == 4'd15)
                                        && !u_rotate.u_rs1.segments.head_cleared
                                        && u_rotate.u_rs1.segments.ahead_cleared && !u_rotate.u_rs1.segments.ahead);

endmodule
