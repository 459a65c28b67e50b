// Memory BIST: March C- on every port of the twelve SRAMs.
module ovf_mbist (
  input  logic                          clock,
  input  logic                          reset_n,
  input  logic                          test_mode,
  input  logic                          start,          // jtag_tck level, to synchronize
  input  logic [11:0]                   inject,         // jtag_tck, static while running
  output logic                          done,           // to synchronize on jtag_tck
  output logic [11:0]                   fail,
  input  logic                          sequencer_idle,
  output logic                          active,         // holds off swaths
  output logic                          bist_enable,    // BIST_EN of every macro
  output ovf_pkg::ram_request_t [21:0]  bist_request,   // see the port table in the specification
  input  logic [21:0][31:0]             bist_read
);

endmodule
