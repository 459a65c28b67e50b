// Swath sequencer: settings commit, link framing, tile descriptors and swath status.
module ovf_seq (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t register_settings,   // APB domain, stable while the request is high
  input  logic               commit_request,      // APB domain level
  output logic               commit_acknowledge,
  output logic               commit_accepted,
  output logic               swath_busy,
  output logic               set_pending,
  output logic               swath_done_toggle,
  output logic               idle,                // no swath active and the pipeline empty
  input  logic               bist_active,
  output ovf_pkg::settings_t settings,            // the active swath's set
  input  logic [15:0]        word_data,           // link words from ovf_link_rx
  input  logic               word_valid,
  output logic               word_ready,
  output ovf_pkg::tile_t     tile,                // one a page tile or empty position
  output logic               tile_valid,
  input  logic               tile_ready,
  output logic [15:0]        pixel_data,          // the page tiles' pixel words
  output logic               pixel_valid,
  input  logic               pixel_ready,
  input  logic               output_beat          // a word left on the output stream
);

endmodule
