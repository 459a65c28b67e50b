// Single-port 512x32 SRAM with its BIST port, held quiet in scan.
module ovf_sram_1p_512x32 (
  input  logic                  clk,
  input  logic                  test_mode,   // scan: every enable and BIST_EN low
  input  logic                  bist_enable,
  input  ovf_pkg::ram_request_t port_a,
  input  ovf_pkg::ram_request_t bist_a,
  output logic [31:0]           read_a
);

  logic live;

  assign live = !test_mode;

  // A_DLY must be tied high, as the macro's datasheet asks.
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a.enable & live),
    .A_WEN       (port_a.write),
    .A_REN       (port_a.read),
    .A_ADDR      (port_a.address),
    .A_DIN       (port_a.data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_a),
    .A_BM        (port_a.mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable & live),
    .A_BIST_MEN  (bist_a.enable & live),
    .A_BIST_WEN  (bist_a.write),
    .A_BIST_REN  (bist_a.read),
    .A_BIST_ADDR (bist_a.address),
    .A_BIST_DIN  (bist_a.data),
    .A_BIST_BM   (bist_a.mask)
  );

endmodule
