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

  logic [4:0]  write_free;
  logic [15:0] fifo_data;
  logic        fifo_valid;
  logic [15:0] skid_data;
  logic        skid_valid;
  logic        output_free;

  // FIFO OUT OF THE CORE
  assign word_ready = (write_free != '0);

  ovf_async_fifo #(
    .WIDTH        (16),
    .ADDRESS_BITS (4)
  ) u_fifo (
    .write_clock   (core_clock),
    .write_reset_n (core_reset_n),
    .write_data    (word_data),
    .write_enable  (word_valid),
    .write_free    (write_free),
    .read_clock    (link_clock),
    .read_reset_n  (link_reset_n),
    .read_data     (fifo_data),
    .read_valid    (fifo_valid),
    .read_ready    (!skid_valid)
  );

  // PAD REGISTERS
  // lo_ready reaches only the load enables of the pad registers and skid_valid. The FIFO sees the
  // registered !skid_valid instead, which keeps the input path from the pad one gate deep.
  assign output_free = !link_valid | link_ready;

  always_ff @(posedge link_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      link_data <= '0;
      link_valid <= 1'b0;
      skid_data <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        link_data <= skid_valid ? skid_data : fifo_data;
        link_valid <= skid_valid | fifo_valid;
      end
      if (!skid_valid) begin
        skid_data <= fifo_data;
      end
      skid_valid <= !output_free & (skid_valid | fifo_valid);
    end
  end

endmodule
