// Sequencer, transposer and compositor, wired as in ovf_core, with the descriptor typed from the package.
module tiles_units (
  input  logic                        clock,
  input  logic                        reset_n,
  input  ovf_pkg::settings_t          register_settings,
  input  logic                        commit_request,
  input  logic                        bist_active,
  input  logic [15:0]                 word_data,
  input  logic                        word_valid,
  input  logic                        output_beat,
  input  logic                        swath_done_acknowledge,
  input  logic                        input_taken,
  input  logic                        input_busy,
  input  logic                        out_ready,
  input  logic [127:0]                xp_read,
  input  logic [63:0]                 sw_read,
  output logic [5:0]                  status,
  output ovf_pkg::settings_t          settings,
  output logic                        word_ready,
  output ovf_pkg::tile_t              merged_tile,
  output logic [15:0]                 merged_data,
  output logic                        merged_first,
  output logic                        merged_last,
  output logic                        merged_valid,
  output ovf_pkg::ram_request_t [5:0] ports
);

  ovf_pkg::tile_t tile;
  logic           tile_valid;
  logic           tile_ready;
  logic [15:0]    pixel_data;
  logic           pixel_valid;
  logic           pixel_ready;
  ovf_pkg::tile_t turned_tile;
  logic [15:0]    turned_data;
  logic [1:0]     turned_inside;
  logic           turned_first;
  logic           turned_last;
  logic           turned_valid;
  logic           turned_ready;

  ovf_seq u_seq (
    .clock (clock), .reset_n (reset_n), .register_settings (register_settings),
    .commit_request (commit_request), .commit_acknowledge (status[5]), .commit_accepted (status[4]),
    .swath_busy (status[3]), .set_pending (status[2]), .swath_done_toggle (status[1]), .idle (status[0]),
    .swath_done_acknowledge (swath_done_acknowledge), .bist_active (bist_active), .settings (settings),
    .word_data (word_data), .word_valid (word_valid), .word_ready (word_ready), .tile (tile),
    .tile_valid (tile_valid), .tile_ready (tile_ready), .pixel_data (pixel_data), .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready), .output_beat (output_beat), .input_taken (input_taken), .input_busy (input_busy)
  );

  ovf_xpose u_xpose (
    .clock (clock), .reset_n (reset_n), .tile (tile), .tile_valid (tile_valid), .tile_ready (tile_ready),
    .pixel_data (pixel_data), .pixel_valid (pixel_valid), .pixel_ready (pixel_ready), .out_tile (turned_tile),
    .out_data (turned_data), .out_inside (turned_inside), .out_first (turned_first), .out_last (turned_last),
    .out_valid (turned_valid), .out_ready (turned_ready), .ram0_a (ports[5]), .ram0_b (ports[4]),
    .ram1_a (ports[3]), .ram1_b (ports[2]), .ram0_read_a (xp_read[31:0]), .ram0_read_b (xp_read[63:32]),
    .ram1_read_a (xp_read[95:64]), .ram1_read_b (xp_read[127:96])
  );

  ovf_comp u_comp (
    .clock (clock), .reset_n (reset_n), .background (settings.background), .in_tile (turned_tile),
    .in_data (turned_data), .in_inside (turned_inside), .in_first (turned_first), .in_last (turned_last),
    .in_valid (turned_valid), .in_ready (turned_ready), .out_tile (merged_tile), .out_data (merged_data),
    .out_first (merged_first), .out_last (merged_last), .out_valid (merged_valid), .out_ready (out_ready),
    .ram0 (ports[1]), .ram1 (ports[0]), .ram0_read (sw_read[31:0]), .ram1_read (sw_read[63:32])
  );

endmodule
