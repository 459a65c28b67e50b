// Skew rotation: row shear 1, the column shear with its line buffer, row shear 2.
module ovf_rotate (
  input  logic                          clock,
  input  logic                          reset_n,
  input  ovf_pkg::settings_t            settings,
  input  ovf_pkg::tile_t                in_tile,
  input  logic [15:0]                   in_data,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_valid,
  output logic                          in_ready,
  output logic [15:0]                   out_data,    // output rows, 64 beats a row
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          empty,       // nothing held from the current swath
  output ovf_pkg::ram_request_t [15:0]  bank_request, // bank k: port A at 2k, port B at 2k+1
  input  logic [15:0][31:0]             bank_read
);

endmodule
