// Reset synchronizer: asserts at once, releases two clock edges after the pin.
module ovf_reset_sync (
  input  logic clock,
  input  logic reset_n,       // asynchronous, from the pad
  input  logic test_mode,     // scan: the pad drives the flops directly
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign sync_reset_n = test_mode ? reset_n : second_stage;

endmodule
