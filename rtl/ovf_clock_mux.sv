// Clock mux built on one kit mux cell, so that the constraints can name its pins.
module ovf_clock_mux (
  input  logic functional_clock,
  input  logic test_clock,
  input  logic select,
  output logic clock
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional_clock),
    .A1 (test_clock),
    .S  (select),
    .X  (clock)
  );

endmodule
