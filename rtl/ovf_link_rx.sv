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

  // Once li_ready falls, three more words can still arrive: the captured word, the word on the
  // pins and the word that the last high li_ready admits. li_ready therefore needs three free
  // entries counted after the writes already made.
  localparam int READY_FREE = 3;

  logic [15:0] captured_data;
  logic        captured_valid;
  logic        captured_ready;        // li_ready as the FPGA saw it at the capture edge
  logic [4:0]  write_free;

  // PAD CAPTURE
  always_ff @(posedge link_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      captured_data <= '0;
      captured_valid <= 1'b0;
      captured_ready <= 1'b0;
    end else begin
      captured_data <= link_data;
      captured_valid <= link_valid;
      captured_ready <= link_ready;
    end
  end

  // READY
  always_ff @(posedge link_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= (write_free >= 5'(READY_FREE));
    end
  end

  // FIFO INTO THE CORE
  ovf_async_fifo #(
    .WIDTH        (16),
    .ADDRESS_BITS (4)
  ) u_fifo (
    .write_clock   (link_clock),
    .write_reset_n (link_reset_n),
    .write_data    (captured_data),
    .write_enable  (captured_valid & captured_ready),
    .write_free    (write_free),
    .read_clock    (core_clock),
    .read_reset_n  (core_reset_n),
    .read_data     (word_data),
    .read_valid    (word_valid),
    .read_ready    (word_ready)
  );

endmodule
