// Sequencer, transposer and compositor, wired as in ovf_core.
module tiles_copy (
  input          clock,
  input          reset_n,
  input  [234:0] register_settings,
  input          commit_request,
  input          bist_active,
  input  [15:0]  word_data,
  input          word_valid,
  input          output_beat,
  input          swath_done_acknowledge,
  input          input_taken,
  input          input_busy,
  input          out_ready,
  input  [127:0] xp_read,
  input  [63:0]  sw_read,
  output [292:0] control,
  output [64:0]  stream,
  output [455:0] ports
);

  wire         commit_acknowledge;
  wire         commit_accepted;
  wire         swath_busy;
  wire         set_pending;
  wire         swath_done_toggle;
  wire         idle;
  wire [234:0] settings;
  wire         word_ready;
  wire [46:0]  tile;
  wire         tile_valid;
  wire         tile_ready;
  wire [15:0]  pixel_data;
  wire         pixel_valid;
  wire         pixel_ready;
  wire [46:0]  turned_tile;
  wire [15:0]  turned_data;
  wire [1:0]   turned_inside;
  wire         turned_first;
  wire         turned_last;
  wire         turned_valid;
  wire         turned_ready;
  wire [46:0]  merged_tile;
  wire [15:0]  merged_data;
  wire         merged_first;
  wire         merged_last;
  wire         merged_valid;
  wire [75:0]  xp_ram0_a;
  wire [75:0]  xp_ram0_b;
  wire [75:0]  xp_ram1_a;
  wire [75:0]  xp_ram1_b;
  wire [75:0]  sw_ram0;
  wire [75:0]  sw_ram1;

  ovf_seq u_seq (
    .clock (clock), .reset_n (reset_n), .register_settings (register_settings),
    .commit_request (commit_request), .commit_acknowledge (commit_acknowledge),
    .commit_accepted (commit_accepted), .swath_busy (swath_busy), .set_pending (set_pending),
    .swath_done_toggle (swath_done_toggle), .swath_done_acknowledge (swath_done_acknowledge), .idle (idle),
    .bist_active (bist_active), .settings (settings), .word_data (word_data), .word_valid (word_valid),
    .word_ready (word_ready), .tile (tile), .tile_valid (tile_valid), .tile_ready (tile_ready),
    .pixel_data (pixel_data), .pixel_valid (pixel_valid), .pixel_ready (pixel_ready), .output_beat (output_beat),
    .input_taken (input_taken), .input_busy (input_busy)
  );

  ovf_xpose u_xpose (
    .clock (clock), .reset_n (reset_n), .tile (tile), .tile_valid (tile_valid), .tile_ready (tile_ready),
    .pixel_data (pixel_data), .pixel_valid (pixel_valid), .pixel_ready (pixel_ready), .out_tile (turned_tile),
    .out_data (turned_data), .out_inside (turned_inside), .out_first (turned_first), .out_last (turned_last),
    .out_valid (turned_valid), .out_ready (turned_ready), .ram0_a (xp_ram0_a), .ram0_b (xp_ram0_b),
    .ram1_a (xp_ram1_a), .ram1_b (xp_ram1_b), .ram0_read_a (xp_read[31:0]), .ram0_read_b (xp_read[63:32]),
    .ram1_read_a (xp_read[95:64]), .ram1_read_b (xp_read[127:96])
  );

  ovf_comp u_comp (
    .clock (clock), .reset_n (reset_n), .background (settings[7:0]), .in_tile (turned_tile),
    .in_data (turned_data), .in_inside (turned_inside), .in_first (turned_first), .in_last (turned_last),
    .in_valid (turned_valid), .in_ready (turned_ready), .out_tile (merged_tile), .out_data (merged_data),
    .out_first (merged_first), .out_last (merged_last), .out_valid (merged_valid), .out_ready (out_ready),
    .ram0 (sw_ram0), .ram1 (sw_ram1), .ram0_read (sw_read[31:0]), .ram1_read (sw_read[63:32])
  );

  assign control = {commit_acknowledge, commit_accepted, swath_busy, set_pending, swath_done_toggle, idle, settings,
                    word_ready, tile_valid, pixel_ready, turned_valid, turned_ready, merged_tile};
  assign stream = {merged_data, merged_first, merged_last, merged_valid, turned_first, turned_last, turned_inside,
                   pixel_valid, pixel_data, tile[45:22], tile_ready};
  assign ports = {xp_ram0_a, xp_ram0_b, xp_ram1_a, xp_ram1_b, sw_ram0, sw_ram1};

endmodule
