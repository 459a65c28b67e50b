// Four-state reset check of the control outputs on a netlist.
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF = 4.3475;
  localparam real LINK_HALF = 5.0;
  localparam real APB_HALF = 20.0;
  localparam real TCK_HALF = 20.0;
  localparam real RESET_NS = 400.0;
  localparam real CHECK_FROM_NS = 100.0;
  localparam real END_NS = 4400.0;

  logic       clk_core = 1'b0;
  logic       li_clk = 1'b0;
  logic       apb_pclk = 1'b0;
  logic       jtag_tck = 1'b0;
  logic       rst_n = 1'b0;
  logic       apb_presetn = 1'b0;
  logic       jtag_trst_n = 1'b0;
  logic       apb_psel = 1'b0;
  logic       apb_penable = 1'b0;
  logic [7:0] apb_paddr = 8'h00;
  logic       jtag_tms = 1'b1;

  wire        li_ready;
  wire        lo_clk;
  wire        lo_valid;
  wire [15:0] lo_data;
  wire [7:0]  apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        irq;
  wire        jtag_tdo;

  overfall dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .li_clk      (li_clk),
    .li_valid    (1'b0),
    .li_data     (16'h0000),
    .li_ready    (li_ready),
    .lo_clk      (lo_clk),
    .lo_valid    (lo_valid),
    .lo_data     (lo_data),
    .lo_ready    (1'b1),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (8'h00),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (jtag_trst_n),
    .test_clk    (1'b0),
    .test_mode   (1'b0),
    .test_se     (1'b0)
  );

  // CLOCKS
  always #(CORE_HALF) clk_core = !clk_core;
  always #(LINK_HALF) li_clk = !li_clk;
  always #(APB_HALF) apb_pclk = !apb_pclk;
  always #(TCK_HALF) jtag_tck = !jtag_tck;

  // OUTPUT CHECK
  // Outputs are read every half nanosecond, a quarter nanosecond away from the link and APB edges.
  wire tdo_enable = dut.u_pad_jtag_tdo.c2p_en;
  int samples = 0;
  int unknown = 0;
  int tdo_driven = 0;
  int core_edges = 0;

  task automatic report_unknown(input string name, input logic value);
    if (unknown < 20) begin
      $display("ERROR %0.2f ns: %s is %b", $realtime, name, value);
    end
    unknown++;
  endtask

  initial begin
    #(CHECK_FROM_NS + 0.25);
    forever begin
      samples++;
      if ($isunknown(li_ready)) report_unknown("li_ready", li_ready);
      if ($isunknown(lo_valid)) report_unknown("lo_valid", lo_valid);
      if ($isunknown(lo_clk)) report_unknown("lo_clk", lo_clk);
      if ($isunknown(apb_pready)) report_unknown("apb_pready", apb_pready);
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", apb_pslverr);
      if ($isunknown(irq)) report_unknown("irq", irq);
      if ($isunknown(tdo_enable)) report_unknown("jtag_tdo enable", tdo_enable);
      if (tdo_enable === 1'b1) begin
        tdo_driven++;
        if ($isunknown(jtag_tdo)) report_unknown("jtag_tdo", jtag_tdo);
      end else if (tdo_enable === 1'b0 && jtag_tdo !== 1'bz) begin
        report_unknown("jtag_tdo while disabled", jtag_tdo);
      end
      #0.5;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      core_edges++;
    end
  end

  // APB READ
  task automatic apb_read(input logic [7:0] address);
    @(posedge apb_pclk) #1;
    apb_psel = 1'b1;
    apb_paddr = address;
    @(posedge apb_pclk) #1;
    apb_penable = 1'b1;
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        $display("apb read 0x%h: data 0x%h, pslverr %b, %0d wait states", address, apb_prdata, apb_pslverr, cycle);
        break;
      end
    end
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // TAP WALK
  // The walk starts once the TAP reset synchronizer has released. It goes through Run-Test/Idle, Select-DR and
  // Capture-DR to 32 cycles in Shift-DR with IDCODE selected, and back to Test-Logic-Reset.
  task automatic tap_step(input logic tms);
    @(negedge jtag_tck);
    jtag_tms = tms;
  endtask

  task automatic tap_walk();
    repeat (4) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    repeat (32) tap_step(1'b0);
    repeat (6) tap_step(1'b1);
  endtask

  // RESETS
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    jtag_trst_n = 1'b1;
    fork
      begin
        repeat (4) @(posedge apb_pclk);
        apb_read(8'h00);
        apb_read(8'hff);
      end
      tap_walk();
    join
    #(END_NS - $realtime);

    $display("samples %0d, unknown %0d, jtag_tdo driven in %0d samples, %0d clk_core cycles after reset", samples,
      unknown, tdo_driven, core_edges);
    if (unknown == 0 && tdo_driven > 0 && core_edges >= 300) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
