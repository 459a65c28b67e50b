// Overfall-RIE chip: the pad ring around the core.
module overfall (
  input  wire         clk_core,
  input  wire         rst_n,
  input  wire         li_clk,
  input  wire         li_valid,
  input  wire [15:0]  li_data,
  output wire         li_ready,
  output wire         lo_clk,
  output wire         lo_valid,
  output wire [15:0]  lo_data,
  input  wire         lo_ready,
  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [7:0]   apb_paddr,
  input  wire [7:0]   apb_pwdata,
  output wire [7:0]   apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  output wire         irq,
  input  wire         jtag_tck,
  input  wire         jtag_tms,
  input  wire         jtag_tdi,
  input  wire         jtag_trst_n,
  output wire         jtag_tdo,
  input  wire         test_clk,
  input  wire         test_mode,
  input  wire         test_se
);

  // CORE SIDE OF THE PADS
  logic        core_clk_core;
  logic        core_rst_n;
  logic        core_li_clk;
  logic        core_li_valid;
  logic [15:0] core_li_data;
  logic        core_li_ready;
  logic        core_lo_clk;
  logic        core_lo_valid;
  logic [15:0] core_lo_data;
  logic        core_lo_ready;
  logic        core_apb_pclk;
  logic        core_apb_presetn;
  logic        core_apb_psel;
  logic        core_apb_penable;
  logic        core_apb_pwrite;
  logic [7:0]  core_apb_paddr;
  logic [7:0]  core_apb_pwdata;
  logic [7:0]  core_apb_prdata;
  logic        core_apb_pready;
  logic        core_apb_pslverr;
  logic        core_irq;
  logic        core_jtag_tck;
  logic        core_jtag_tms;
  logic        core_jtag_tdi;
  logic        core_jtag_trst_n;
  logic        core_jtag_tdo;
  logic        core_jtag_tdo_enable;
  logic        core_test_clk;
  logic        core_test_mode;
  logic        core_test_se;

  ovf_core u_core (
    .clk_core        (core_clk_core),
    .rst_n           (core_rst_n),
    .li_clk          (core_li_clk),
    .li_valid        (core_li_valid),
    .li_data         (core_li_data),
    .li_ready        (core_li_ready),
    .lo_clk          (core_lo_clk),
    .lo_valid        (core_lo_valid),
    .lo_data         (core_lo_data),
    .lo_ready        (core_lo_ready),
    .apb_pclk        (core_apb_pclk),
    .apb_presetn     (core_apb_presetn),
    .apb_psel        (core_apb_psel),
    .apb_penable     (core_apb_penable),
    .apb_pwrite      (core_apb_pwrite),
    .apb_paddr       (core_apb_paddr),
    .apb_pwdata      (core_apb_pwdata),
    .apb_prdata      (core_apb_prdata),
    .apb_pready      (core_apb_pready),
    .apb_pslverr     (core_apb_pslverr),
    .irq             (core_irq),
    .jtag_tck        (core_jtag_tck),
    .jtag_tms        (core_jtag_tms),
    .jtag_tdi        (core_jtag_tdi),
    .jtag_trst_n     (core_jtag_trst_n),
    .jtag_tdo        (core_jtag_tdo),
    .jtag_tdo_enable (core_jtag_tdo_enable),
    .test_clk        (core_test_clk),
    .test_mode       (core_test_mode),
    .test_se         (core_test_se)
  );

  // Supply pins of every pad are left open here and joined by the flow. The supply pads have nothing else, so
  // each carries keep to stay through synthesis.

  // WEST PADS
  sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(core_clk_core));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(core_rst_n));
  sg13g2_IOPadIn u_pad_li_clk (.pad(li_clk), .p2c(core_li_clk));
  sg13g2_IOPadIn u_pad_li_valid (.pad(li_valid), .p2c(core_li_valid));
  sg13g2_IOPadIn u_pad_li_data_0 (.pad(li_data[0]), .p2c(core_li_data[0]));
  sg13g2_IOPadIn u_pad_li_data_1 (.pad(li_data[1]), .p2c(core_li_data[1]));
  sg13g2_IOPadIn u_pad_li_data_2 (.pad(li_data[2]), .p2c(core_li_data[2]));
  sg13g2_IOPadIn u_pad_li_data_3 (.pad(li_data[3]), .p2c(core_li_data[3]));
  sg13g2_IOPadIn u_pad_li_data_4 (.pad(li_data[4]), .p2c(core_li_data[4]));
  sg13g2_IOPadIn u_pad_li_data_5 (.pad(li_data[5]), .p2c(core_li_data[5]));
  sg13g2_IOPadIn u_pad_li_data_6 (.pad(li_data[6]), .p2c(core_li_data[6]));
  sg13g2_IOPadIn u_pad_li_data_7 (.pad(li_data[7]), .p2c(core_li_data[7]));
  sg13g2_IOPadIn u_pad_li_data_8 (.pad(li_data[8]), .p2c(core_li_data[8]));
  sg13g2_IOPadIn u_pad_li_data_9 (.pad(li_data[9]), .p2c(core_li_data[9]));
  sg13g2_IOPadIn u_pad_li_data_10 (.pad(li_data[10]), .p2c(core_li_data[10]));
  sg13g2_IOPadIn u_pad_li_data_11 (.pad(li_data[11]), .p2c(core_li_data[11]));
  sg13g2_IOPadIn u_pad_li_data_12 (.pad(li_data[12]), .p2c(core_li_data[12]));
  sg13g2_IOPadIn u_pad_li_data_13 (.pad(li_data[13]), .p2c(core_li_data[13]));
  sg13g2_IOPadIn u_pad_li_data_14 (.pad(li_data[14]), .p2c(core_li_data[14]));
  sg13g2_IOPadIn u_pad_li_data_15 (.pad(li_data[15]), .p2c(core_li_data[15]));
  sg13g2_IOPadOut16mA u_pad_li_ready (.pad(li_ready), .c2p(core_li_ready));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west0 ();

  // EAST PADS
  sg13g2_IOPadOut16mA u_pad_lo_clk (.pad(lo_clk), .c2p(core_lo_clk));
  sg13g2_IOPadOut16mA u_pad_lo_valid (.pad(lo_valid), .c2p(core_lo_valid));
  sg13g2_IOPadOut16mA u_pad_lo_data_0 (.pad(lo_data[0]), .c2p(core_lo_data[0]));
  sg13g2_IOPadOut16mA u_pad_lo_data_1 (.pad(lo_data[1]), .c2p(core_lo_data[1]));
  sg13g2_IOPadOut16mA u_pad_lo_data_2 (.pad(lo_data[2]), .c2p(core_lo_data[2]));
  sg13g2_IOPadOut16mA u_pad_lo_data_3 (.pad(lo_data[3]), .c2p(core_lo_data[3]));
  sg13g2_IOPadOut16mA u_pad_lo_data_4 (.pad(lo_data[4]), .c2p(core_lo_data[4]));
  sg13g2_IOPadOut16mA u_pad_lo_data_5 (.pad(lo_data[5]), .c2p(core_lo_data[5]));
  sg13g2_IOPadOut16mA u_pad_lo_data_6 (.pad(lo_data[6]), .c2p(core_lo_data[6]));
  sg13g2_IOPadOut16mA u_pad_lo_data_7 (.pad(lo_data[7]), .c2p(core_lo_data[7]));
  sg13g2_IOPadOut16mA u_pad_lo_data_8 (.pad(lo_data[8]), .c2p(core_lo_data[8]));
  sg13g2_IOPadOut16mA u_pad_lo_data_9 (.pad(lo_data[9]), .c2p(core_lo_data[9]));
  sg13g2_IOPadOut16mA u_pad_lo_data_10 (.pad(lo_data[10]), .c2p(core_lo_data[10]));
  sg13g2_IOPadOut16mA u_pad_lo_data_11 (.pad(lo_data[11]), .c2p(core_lo_data[11]));
  sg13g2_IOPadOut16mA u_pad_lo_data_12 (.pad(lo_data[12]), .c2p(core_lo_data[12]));
  sg13g2_IOPadOut16mA u_pad_lo_data_13 (.pad(lo_data[13]), .c2p(core_lo_data[13]));
  sg13g2_IOPadOut16mA u_pad_lo_data_14 (.pad(lo_data[14]), .c2p(core_lo_data[14]));
  sg13g2_IOPadOut16mA u_pad_lo_data_15 (.pad(lo_data[15]), .c2p(core_lo_data[15]));
  sg13g2_IOPadIn u_pad_lo_ready (.pad(lo_ready), .p2c(core_lo_ready));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();

  // NORTH PADS
  sg13g2_IOPadIn u_pad_apb_pclk (.pad(apb_pclk), .p2c(core_apb_pclk));
  sg13g2_IOPadIn u_pad_apb_presetn (.pad(apb_presetn), .p2c(core_apb_presetn));
  sg13g2_IOPadIn u_pad_apb_psel (.pad(apb_psel), .p2c(core_apb_psel));
  sg13g2_IOPadIn u_pad_apb_penable (.pad(apb_penable), .p2c(core_apb_penable));
  sg13g2_IOPadIn u_pad_apb_pwrite (.pad(apb_pwrite), .p2c(core_apb_pwrite));
  sg13g2_IOPadIn u_pad_apb_paddr_0 (.pad(apb_paddr[0]), .p2c(core_apb_paddr[0]));
  sg13g2_IOPadIn u_pad_apb_paddr_1 (.pad(apb_paddr[1]), .p2c(core_apb_paddr[1]));
  sg13g2_IOPadIn u_pad_apb_paddr_2 (.pad(apb_paddr[2]), .p2c(core_apb_paddr[2]));
  sg13g2_IOPadIn u_pad_apb_paddr_3 (.pad(apb_paddr[3]), .p2c(core_apb_paddr[3]));
  sg13g2_IOPadIn u_pad_apb_paddr_4 (.pad(apb_paddr[4]), .p2c(core_apb_paddr[4]));
  sg13g2_IOPadIn u_pad_apb_paddr_5 (.pad(apb_paddr[5]), .p2c(core_apb_paddr[5]));
  sg13g2_IOPadIn u_pad_apb_paddr_6 (.pad(apb_paddr[6]), .p2c(core_apb_paddr[6]));
  sg13g2_IOPadIn u_pad_apb_paddr_7 (.pad(apb_paddr[7]), .p2c(core_apb_paddr[7]));
  sg13g2_IOPadIn u_pad_apb_pwdata_0 (.pad(apb_pwdata[0]), .p2c(core_apb_pwdata[0]));
  sg13g2_IOPadIn u_pad_apb_pwdata_1 (.pad(apb_pwdata[1]), .p2c(core_apb_pwdata[1]));
  sg13g2_IOPadIn u_pad_apb_pwdata_2 (.pad(apb_pwdata[2]), .p2c(core_apb_pwdata[2]));
  sg13g2_IOPadIn u_pad_apb_pwdata_3 (.pad(apb_pwdata[3]), .p2c(core_apb_pwdata[3]));
  sg13g2_IOPadIn u_pad_apb_pwdata_4 (.pad(apb_pwdata[4]), .p2c(core_apb_pwdata[4]));
  sg13g2_IOPadIn u_pad_apb_pwdata_5 (.pad(apb_pwdata[5]), .p2c(core_apb_pwdata[5]));
  sg13g2_IOPadIn u_pad_apb_pwdata_6 (.pad(apb_pwdata[6]), .p2c(core_apb_pwdata[6]));
  sg13g2_IOPadIn u_pad_apb_pwdata_7 (.pad(apb_pwdata[7]), .p2c(core_apb_pwdata[7]));
  sg13g2_IOPadOut16mA u_pad_apb_pready (.pad(apb_pready), .c2p(core_apb_pready));
  sg13g2_IOPadOut16mA u_pad_apb_pslverr (.pad(apb_pslverr), .c2p(core_apb_pslverr));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();

  // SOUTH PADS
  sg13g2_IOPadOut16mA u_pad_apb_prdata_0 (.pad(apb_prdata[0]), .c2p(core_apb_prdata[0]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_1 (.pad(apb_prdata[1]), .c2p(core_apb_prdata[1]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_2 (.pad(apb_prdata[2]), .c2p(core_apb_prdata[2]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_3 (.pad(apb_prdata[3]), .c2p(core_apb_prdata[3]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_4 (.pad(apb_prdata[4]), .c2p(core_apb_prdata[4]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_5 (.pad(apb_prdata[5]), .c2p(core_apb_prdata[5]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_6 (.pad(apb_prdata[6]), .c2p(core_apb_prdata[6]));
  sg13g2_IOPadOut16mA u_pad_apb_prdata_7 (.pad(apb_prdata[7]), .c2p(core_apb_prdata[7]));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(core_irq));
  sg13g2_IOPadIn u_pad_test_clk (.pad(test_clk), .p2c(core_test_clk));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(core_test_mode));
  sg13g2_IOPadIn u_pad_test_se (.pad(test_se), .p2c(core_test_se));
  sg13g2_IOPadIn u_pad_jtag_tck (.pad(jtag_tck), .p2c(core_jtag_tck));
  sg13g2_IOPadIn u_pad_jtag_tms (.pad(jtag_tms), .p2c(core_jtag_tms));
  sg13g2_IOPadIn u_pad_jtag_tdi (.pad(jtag_tdi), .p2c(core_jtag_tdi));
  sg13g2_IOPadIn u_pad_jtag_trst_n (.pad(jtag_trst_n), .p2c(core_jtag_trst_n));
  sg13g2_IOPadTriOut16mA u_pad_jtag_tdo (.pad(jtag_tdo), .c2p(core_jtag_tdo), .c2p_en(core_jtag_tdo_enable));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south0 ();

endmodule
