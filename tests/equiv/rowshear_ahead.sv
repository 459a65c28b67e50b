// Two copies of row shear 1 on shared inputs, the second with a changed clearance record.
module rowshear_ahead (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t settings,
  input  ovf_pkg::tile_t     in_tile,
  input  logic [15:0]        in_data,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_valid,
  input  logic               out_ready,
  input  logic               check_allowed
);

  logic started = 1'b0;
  logic run_reset_n;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  assign run_reset_n = reset_n & started;

  // COPIES
  logic [107:0] gold_outputs;
  logic [107:0] gate_outputs;

  ovf_rowshear #(.RASTER(1'b0)) u_gold (
    .clock (clock), .reset_n (run_reset_n), .settings (settings), .in_tile (in_tile), .in_data (in_data),
    .in_first (in_first), .in_last (in_last), .in_valid (in_valid), .in_ready (gold_outputs[95]),
    .out_data (gold_outputs[94:79]), .out_valid (gold_outputs[78]), .out_ready (out_ready),
    .out_row (gold_outputs[77:63]), .out_column (gold_outputs[62:56]), .check_row (gold_outputs[55:41]),
    .check_column (gold_outputs[40:34]), .check_shift (gold_outputs[33:1]), .check_valid (gold_outputs[0]),
    .check_allowed (check_allowed), .band_base (gold_outputs[104:96]), .band_valid (gold_outputs[105]),
    .swath_taken (gold_outputs[107]), .busy (gold_outputs[106])
  );

  ovf_rowshear_gate #(.RASTER(1'b0)) u_gate (
    .clock (clock), .reset_n (run_reset_n), .settings (settings), .in_tile (in_tile), .in_data (in_data),
    .in_first (in_first), .in_last (in_last), .in_valid (in_valid), .in_ready (gate_outputs[95]),
    .out_data (gate_outputs[94:79]), .out_valid (gate_outputs[78]), .out_ready (out_ready),
    .out_row (gate_outputs[77:63]), .out_column (gate_outputs[62:56]), .check_row (gate_outputs[55:41]),
    .check_column (gate_outputs[40:34]), .check_shift (gate_outputs[33:1]), .check_valid (gate_outputs[0]),
    .check_allowed (check_allowed), .band_base (gate_outputs[104:96]), .band_valid (gate_outputs[105]),
    .swath_taken (gate_outputs[107]), .busy (gate_outputs[106])
  );

  // EQUIVALENCE
  logic same;

  assign same = !started || (gold_outputs == gate_outputs);

  // The input handshake alone, where the mutant shows first.
  logic ready_same;

  assign ready_same = !started || (gold_outputs[95] == gate_outputs[95]);

  // CLEARANCE KEPT
  // A clearance seen for the next segment while the head segment was cleared at its first beat still stands at
  // the head segment's last beat. This is the rule that the core must keep, assumed here.
  logic clearance_kept;

  assign clearance_kept = !started || !(u_gold.segments.take && (u_gold.segments.beat == 4'd15)
                                        && !u_gold.segments.head_cleared && u_gold.segments.ahead_cleared
                                        && !u_gold.segments.ahead);

  // STATE OF THE TWO COPIES
  // Every register is equal, but the second copy can lack a clearance record while the head segment was cleared
  // at its first beat.
`define SAME(name) (u_gold.name == u_gate.name)

  logic edges_same;
  logic relations_kept;

  always_comb begin
    edges_same = 1'b1;
    for (int i = 0; i < 32; i++) begin
      edges_same = edges_same && `SAME(segments.edge_pixel[i]);
    end
  end

  assign relations_kept = !started
                          || (edges_same && `SAME(tap_valid) && `SAME(product_valid) && `SAME(result_valid)
                              && `SAME(tap_a0) && `SAME(tap_b0) && `SAME(tap_a1) && `SAME(tap_b1)
                              && `SAME(tap_phase) && `SAME(tap_row) && `SAME(tap_column)
                              && `SAME(product_a0) && `SAME(product_b0) && `SAME(product_a1) && `SAME(product_b1)
                              && `SAME(product_row) && `SAME(product_column) && `SAME(result0) && `SAME(result1)
                              && `SAME(result_row) && `SAME(result_column) && `SAME(check_row)
                              && `SAME(check_column) && `SAME(check_shift) && `SAME(check_valid)
                              && `SAME(band_base) && `SAME(band_valid) && `SAME(segments.active)
                              && `SAME(segments.band) && `SAME(segments.row) && `SAME(segments.beat)
                              && `SAME(segments.shift_band) && `SAME(segments.shift_row)
                              && `SAME(segments.shift_next) && `SAME(segments.next_half)
                              && `SAME(segments.next_phase) && `SAME(segments.next_floor)
                              && `SAME(segments.band_phase) && `SAME(segments.band_floor)
                              && `SAME(segments.first_phase) && `SAME(segments.first_floor)
                              && `SAME(segments.head_phase) && `SAME(segments.head_floor)
                              && `SAME(segments.head_cleared) && `SAME(segments.edge_write)
                              && `SAME(segments.edge_row) && `SAME(segments.edge_value) && `SAME(segments.right_edge)
                              && `SAME(segments.previous_low) && `SAME(segments.previous_high)
                              && `SAME(segments.flush) && `SAME(segments.flush_phase) && `SAME(segments.flush_row)
                              && `SAME(segments.flush_column)
                              && (!u_gate.segments.ahead_cleared || u_gold.segments.ahead_cleared)
                              && (!u_gold.segments.head_cleared || `SAME(segments.ahead_cleared)));

`undef SAME

endmodule
