// Link receive: pad-side capture on li_clk and an asynchronous FIFO into the core.
module ovf_link_rx (
  input  logic        link_clock,     // li_clk, west tree
  input  logic        link_reset_n,   // rst_n released on li_clk
  input  logic        core_clock,
  input  logic        core_reset_n,   // rst_n released on clk_core
  input  logic [15:0] link_data,      // li_data pad
  input  logic        link_valid,     // li_valid pad
  output logic        link_ready,     // li_ready pad, registered
  output logic [15:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);

endmodule
