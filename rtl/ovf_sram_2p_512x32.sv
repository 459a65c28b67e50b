// Two-port 512x32 SRAM with its BIST port, held quiet in scan.
module ovf_sram_2p_512x32 (
  input  logic                  clk,
  input  logic                  test_mode,   // scan: every enable and BIST_EN low
  input  logic                  bist_enable,
  input  ovf_pkg::ram_request_t port_a,
  input  ovf_pkg::ram_request_t port_b,
  input  ovf_pkg::ram_request_t bist_a,
  input  ovf_pkg::ram_request_t bist_b,
  output logic [31:0]           read_a,
  output logic [31:0]           read_b
);

  logic live;

  assign live = !test_mode;

  // A_DLY and B_DLY must be tied high, as the macro's datasheet asks.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a.enable & live),
    .A_WEN       (port_a.write),
    .A_REN       (port_a.read),
    .A_ADDR      (port_a.address[9-1:0]),
    .A_DIN       (port_a.data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_a),
    .A_BM        (port_a.mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable & live),
    .A_BIST_MEN  (bist_a.enable & live),
    .A_BIST_WEN  (bist_a.write),
    .A_BIST_REN  (bist_a.read),
    .A_BIST_ADDR (bist_a.address[9-1:0]),
    .A_BIST_DIN  (bist_a.data),
    .A_BIST_BM   (bist_a.mask),
    .B_CLK       (clk),
    .B_MEN       (port_b.enable & live),
    .B_WEN       (port_b.write),
    .B_REN       (port_b.read),
    .B_ADDR      (port_b.address[9-1:0]),
    .B_DIN       (port_b.data),
    .B_DLY       (1'b1),
    .B_DOUT      (read_b),
    .B_BM        (port_b.mask),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable & live),
    .B_BIST_MEN  (bist_b.enable & live),
    .B_BIST_WEN  (bist_b.write),
    .B_BIST_REN  (bist_b.read),
    .B_BIST_ADDR (bist_b.address[9-1:0]),
    .B_BIST_DIN  (bist_b.data),
    .B_BIST_BM   (bist_b.mask)
  );

endmodule
