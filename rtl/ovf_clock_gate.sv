// Clock gate of one scan group, built on the kit's latch-based gate.
module ovf_clock_gate (
  input  logic clock,
  input  logic enable,
  output logic gated_clock
);

  // The test enable stays low: in test mode the group gates are opened by the phase counter instead.
  (* keep *)
  sg13g2_slgcp_1 u_cell (
    .CLK  (clock),
    .GATE (enable),
    .SCE  (1'b0),
    .GCLK (gated_clock)
  );

endmodule
