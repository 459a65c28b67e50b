// Link transmit: asynchronous FIFO out of the core and pad-side registers on li_clk.
module ovf_link_tx (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic [15:0] word_data,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic        link_clock,     // li_clk, east tree, also forwarded as lo_clk
  input  logic        link_reset_n,   // rst_n released on the east tree
  output logic [15:0] link_data,      // lo_data pad, registered
  output logic        link_valid,     // lo_valid pad, registered
  input  logic        link_ready      // lo_ready pad
);

endmodule
