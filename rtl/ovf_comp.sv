// Compositor: clip, background fill and merge of page tiles in the sheet tile buffer.
module ovf_comp (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [7:0]            background,
  input  ovf_pkg::tile_t        in_tile,
  input  logic [15:0]           in_data,
  input  logic [1:0]            in_inside,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_valid,
  output logic                  in_ready,
  output ovf_pkg::tile_t        out_tile,     // position, base and band marks, held for the position
  output logic [15:0]           out_data,     // sheet tile rows, 16 beats a row, 32 rows
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0,
  output ovf_pkg::ram_request_t ram1,
  input  logic [31:0]           ram0_read,
  input  logic [31:0]           ram1_read
);

endmodule
