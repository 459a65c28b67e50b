// Quarter-turn transposer: ping-pong 32x32 page tiles in two two-port RAMs.
module ovf_xpose (
  input  logic                  clock,
  input  logic                  reset_n,
  input  ovf_pkg::tile_t        tile,
  input  logic                  tile_valid,
  output logic                  tile_ready,
  input  logic [15:0]           pixel_data,
  input  logic                  pixel_valid,
  output logic                  pixel_ready,
  output ovf_pkg::tile_t        out_tile,     // held for every beat of the tile
  output logic [15:0]           out_data,     // sheet-frame pixel pair
  output logic [1:0]            out_inside,   // pixel inside the page clip
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0_a,
  output ovf_pkg::ram_request_t ram0_b,
  output ovf_pkg::ram_request_t ram1_a,
  output ovf_pkg::ram_request_t ram1_b,
  input  logic [31:0]           ram0_read_a,
  input  logic [31:0]           ram0_read_b,
  input  logic [31:0]           ram1_read_a,
  input  logic [31:0]           ram1_read_b
);

endmodule
