`timescale 1ns/100fs

// Testbench of the test logic, driven on the chip's pins.
module test_tb;

  // CLOCKS
  logic clk_core = 1'b0;
  logic li_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic jtag_tck = 1'b0;
  logic test_clk = 1'b0;

  always #4.3475 clk_core = !clk_core;
  always #5 li_clk = !li_clk;
  always #20 apb_pclk = !apb_pclk;
  always #20 jtag_tck = !jtag_tck;
  always #5 test_clk = !test_clk;

  // PINS
  logic rst_n = 1'b0;
  logic li_valid = 1'b0;
  logic [15:0] li_data = '0;
  logic lo_ready = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [7:0] apb_paddr = '0;
  logic [7:0] apb_pwdata = '0;
  logic jtag_tms = 1'b1;
  logic jtag_tdi = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;

  wire li_ready;
  wire lo_clk;
  wire lo_valid;
  wire [15:0] lo_data;
  wire [7:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire jtag_tdo;

  // STAND-IN UNIT CONTROLS
  logic stub_idle = 1'b1;
  logic stub_bank_enable = 1'b0;

  localparam logic [15:0] STUB_LINK_DATA = 16'hA5C3;
  localparam logic [7:0] STUB_PRDATA = 8'h96;
  localparam logic [31:0] IDCODE_VALUE = 32'h4A5E_A04F;   // revision D

  overfall dut (
    .clk_core    (clk_core),
    .rst_n       (rst_n),
    .li_clk      (li_clk),
    .li_valid    (li_valid),
    .li_data     (li_data),
    .li_ready    (li_ready),
    .lo_clk      (lo_clk),
    .lo_valid    (lo_valid),
    .lo_data     (lo_data),
    .lo_ready    (lo_ready),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .jtag_tck    (jtag_tck),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tdo    (jtag_tdo),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .test_se     (test_se)
  );

  // RESULTS
  int errors = 0;

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("BENCH FAIL %0t ns: %s", $time, what);
    end
  endtask

  // TAP DRIVER
  // Inputs change on the falling edge of jtag_tck and jtag_tdo is read on the rising edge.
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge jtag_tck);
    jtag_tms = tms_value;
    jtag_tdi = tdi_value;
    @(posedge jtag_tck);
    tdo_value = jtag_tdo;
  endtask

  task automatic tap_move(input logic tms_value);
    logic unused;
    tap_clock(tms_value, 1'b0, unused);
  endtask

  task automatic tap_reset();
    jtag_trst_n = 1'b0;
    #200;
    jtag_trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, code[i], bit_out);
      captured[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic shift_dr(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_clock(i == width - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    shift_ir(code, captured);
  endtask

  // MEMORY BIST ACCESS
  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] MBIST_CONTROL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  task automatic mbist_control(input logic run, input logic [11:0] inject);
    logic [127:0] unused;
    load_instruction(MBIST_CONTROL);
    shift_dr(13, {115'd0, inject, run}, unused);
  endtask

  task automatic mbist_status(output logic [13:0] status);
    logic [127:0] data_out;
    load_instruction(MBIST_STATUS);
    shift_dr(14, '0, data_out);
    status = data_out[13:0];
  endtask

  // Polls MBIST_STATUS until done, for at most the given time.
  task automatic mbist_wait_done(input int limit_us, output logic [13:0] status);
    int waited = 0;
    mbist_status(status);
    while (!status[0] && waited < limit_us) begin
      #5000;
      waited += 5;
      mbist_status(status);
    end
  endtask

  // BIST_EN CHANGES
  int enable_changes = 0;
  int enable_high_cycles = 0;

  always @(dut.u_core.bist_enable) begin
    enable_changes++;
  end

  always @(posedge clk_core) begin
    if (dut.u_core.bist_enable) begin
      enable_high_cycles++;
    end
  end

  // MACRO ENABLE PINS
  // One bit a memory, in the BIST numbering, high while any MEN, BIST_MEN or BIST_EN pin of its macro is high.
  function automatic logic [11:0] macro_enables();
    logic [11:0] enables;
    enables[0] = dut.u_core.u_xp_ram0.u_macro.A_MEN | dut.u_core.u_xp_ram0.u_macro.B_MEN
               | dut.u_core.u_xp_ram0.u_macro.A_BIST_MEN | dut.u_core.u_xp_ram0.u_macro.B_BIST_MEN
               | dut.u_core.u_xp_ram0.u_macro.A_BIST_EN | dut.u_core.u_xp_ram0.u_macro.B_BIST_EN;
    enables[1] = dut.u_core.u_xp_ram1.u_macro.A_MEN | dut.u_core.u_xp_ram1.u_macro.B_MEN
               | dut.u_core.u_xp_ram1.u_macro.A_BIST_MEN | dut.u_core.u_xp_ram1.u_macro.B_BIST_MEN
               | dut.u_core.u_xp_ram1.u_macro.A_BIST_EN | dut.u_core.u_xp_ram1.u_macro.B_BIST_EN;
    enables[2] = dut.u_core.u_sw_ram0.u_macro.A_MEN | dut.u_core.u_sw_ram0.u_macro.A_BIST_MEN
               | dut.u_core.u_sw_ram0.u_macro.A_BIST_EN;
    enables[3] = dut.u_core.u_sw_ram1.u_macro.A_MEN | dut.u_core.u_sw_ram1.u_macro.A_BIST_MEN
               | dut.u_core.u_sw_ram1.u_macro.A_BIST_EN;
    enables[4] = dut.u_core.u_lb_bank0.u_macro.A_MEN | dut.u_core.u_lb_bank0.u_macro.B_MEN
               | dut.u_core.u_lb_bank0.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank0.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank0.u_macro.A_BIST_EN | dut.u_core.u_lb_bank0.u_macro.B_BIST_EN;
    enables[5] = dut.u_core.u_lb_bank1.u_macro.A_MEN | dut.u_core.u_lb_bank1.u_macro.B_MEN
               | dut.u_core.u_lb_bank1.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank1.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank1.u_macro.A_BIST_EN | dut.u_core.u_lb_bank1.u_macro.B_BIST_EN;
    enables[6] = dut.u_core.u_lb_bank2.u_macro.A_MEN | dut.u_core.u_lb_bank2.u_macro.B_MEN
               | dut.u_core.u_lb_bank2.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank2.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank2.u_macro.A_BIST_EN | dut.u_core.u_lb_bank2.u_macro.B_BIST_EN;
    enables[7] = dut.u_core.u_lb_bank3.u_macro.A_MEN | dut.u_core.u_lb_bank3.u_macro.B_MEN
               | dut.u_core.u_lb_bank3.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank3.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank3.u_macro.A_BIST_EN | dut.u_core.u_lb_bank3.u_macro.B_BIST_EN;
    enables[8] = dut.u_core.u_lb_bank4.u_macro.A_MEN | dut.u_core.u_lb_bank4.u_macro.B_MEN
               | dut.u_core.u_lb_bank4.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank4.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank4.u_macro.A_BIST_EN | dut.u_core.u_lb_bank4.u_macro.B_BIST_EN;
    enables[9] = dut.u_core.u_lb_bank5.u_macro.A_MEN | dut.u_core.u_lb_bank5.u_macro.B_MEN
               | dut.u_core.u_lb_bank5.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank5.u_macro.B_BIST_MEN
               | dut.u_core.u_lb_bank5.u_macro.A_BIST_EN | dut.u_core.u_lb_bank5.u_macro.B_BIST_EN;
    enables[10] = dut.u_core.u_lb_bank6.u_macro.A_MEN | dut.u_core.u_lb_bank6.u_macro.B_MEN
                | dut.u_core.u_lb_bank6.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank6.u_macro.B_BIST_MEN
                | dut.u_core.u_lb_bank6.u_macro.A_BIST_EN | dut.u_core.u_lb_bank6.u_macro.B_BIST_EN;
    enables[11] = dut.u_core.u_lb_bank7.u_macro.A_MEN | dut.u_core.u_lb_bank7.u_macro.B_MEN
                | dut.u_core.u_lb_bank7.u_macro.A_BIST_MEN | dut.u_core.u_lb_bank7.u_macro.B_BIST_MEN
                | dut.u_core.u_lb_bank7.u_macro.A_BIST_EN | dut.u_core.u_lb_bank7.u_macro.B_BIST_EN;
    return enables;
  endfunction

  // START
  task automatic start_chip();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    #250;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    tap_reset();
  endtask

  // TAP: IDCODE, IR CAPTURE, BYPASS
  task automatic test_tap_registers();
    logic [127:0] data_out;
    logic [3:0] captured;

    shift_dr(32, '0, data_out);
    check(data_out[31:0] == IDCODE_VALUE, $sformatf("IDCODE after reset read %h", data_out[31:0]));

    shift_ir(BYPASS, captured);
    check(captured == 4'b0101, $sformatf("instruction capture read %b", captured));

    shift_dr(9, 128'h1B3, data_out);
    check(data_out[8:0] == 9'h166, $sformatf("BYPASS shifted %h", data_out[8:0]));

    load_instruction(4'b0111);
    shift_dr(9, 128'h0CA, data_out);
    check(data_out[8:0] == 9'h194, $sformatf("unlisted code 0111 shifted %h", data_out[8:0]));

    load_instruction(IDCODE);
    shift_dr(40, 128'hFF_0000_0000, data_out);
    check(data_out[31:0] == IDCODE_VALUE, "IDCODE instruction");
    check(data_out[39:32] == 8'h00, "IDCODE register length");

    // Register lengths from a marker shifted through, and MBIST_CONTROL read back.
    load_instruction(MBIST_STATUS);
    shift_dr(22, 128'hA5, data_out);
    check(data_out[21:14] == 8'hA5, "MBIST_STATUS length");

    load_instruction(MBIST_CONTROL);
    shift_dr(21, 128'hC3, data_out);
    check(data_out[20:13] == 8'hC3, "MBIST_CONTROL length");
    shift_dr(13, {115'd0, 12'hABC, 1'b0}, data_out);
    shift_dr(13, '0, data_out);
    check(data_out[12:0] == {12'hABC, 1'b0}, $sformatf("MBIST_CONTROL read back %h", data_out[12:0]));

    load_instruction(SAMPLE_PRELOAD);
    shift_dr(78, 128'h3C, data_out);
    check(data_out[77:70] == 8'h3C, "boundary-scan register length");

    check(!dut.core_jtag_tdo_enable, "jtag_tdo enabled outside a shift state");
  endtask

  // BOUNDARY SCAN
  function automatic logic [69:0] expected_capture(input logic lo_clk_value);
    return {rst_n, li_valid, li_data, 1'b1, apb_presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
            1'b1, 1'b0, lo_ready, 1'b1, STUB_LINK_DATA, lo_clk_value, STUB_PRDATA, 1'b1, test_se};
  endfunction

  task automatic check_outputs_boundary(input logic [69:0] pattern, input string what);
    check(li_ready == pattern[51], {what, ": li_ready"});
    check(apb_pready == pattern[30], {what, ": apb_pready"});
    check(apb_pslverr == pattern[29], {what, ": apb_pslverr"});
    check(lo_valid == pattern[27], {what, ": lo_valid"});
    check(lo_data == pattern[26:11], {what, ": lo_data"});
    check(lo_clk == pattern[10], {what, ": lo_clk"});
    check(apb_prdata == pattern[9:2], {what, ": apb_prdata"});
    check(irq == pattern[1], {what, ": irq"});
  endtask

  task automatic check_outputs_functional(input string what);
    check(li_ready == 1'b1, {what, ": li_ready"});
    check(apb_pready == 1'b1, {what, ": apb_pready"});
    check(apb_pslverr == 1'b0, {what, ": apb_pslverr"});
    check(lo_valid == 1'b1, {what, ": lo_valid"});
    check(lo_data == STUB_LINK_DATA, {what, ": lo_data"});
    check(apb_prdata == STUB_PRDATA, {what, ": apb_prdata"});
    check(irq == 1'b1, {what, ": irq"});
  endtask

  task automatic drive_random_inputs();
    li_valid = 1'($urandom);
    li_data = 16'($urandom);
    lo_ready = 1'($urandom);
    apb_psel = 1'($urandom);
    apb_penable = 1'($urandom);
    apb_pwrite = 1'($urandom);
    apb_paddr = 8'($urandom);
    apb_pwdata = 8'($urandom);
    test_se = 1'($urandom);
  endtask

  task automatic test_boundary();
    logic [127:0] data_out;
    logic [69:0] expected;
    logic [69:0] mask;
    logic [69:0] first_pattern;
    logic [69:0] second_pattern;

    mask = '1;
    mask[10] = 1'b0;

    // SAMPLE
    drive_random_inputs();
    first_pattern = {6'($urandom), 32'($urandom), 32'($urandom)};
    load_instruction(SAMPLE_PRELOAD);
    shift_dr(70, {58'd0, first_pattern}, data_out);
    expected = expected_capture(1'b0);
    check(((data_out[69:0] ^ expected) & mask) == '0,
          $sformatf("SAMPLE captured %h, expected %h", data_out[69:0], expected));
    check_outputs_functional("SAMPLE/PRELOAD leaves the functional outputs");

    // EXTEST WITH THE PRELOADED PATTERN
    load_instruction(EXTEST);
    check(dut.u_core.extest, "EXTEST decode");
    check_outputs_boundary(first_pattern, "EXTEST drives the preloaded cells");

    // EXTEST CAPTURE AND UPDATE
    drive_random_inputs();
    second_pattern = {6'($urandom), 32'($urandom), 32'($urandom)};
    shift_dr(70, {58'd0, second_pattern}, data_out);
    expected = expected_capture(1'b0);
    check(((data_out[69:0] ^ expected) & mask) == '0,
          $sformatf("EXTEST captured %h, expected %h", data_out[69:0], expected));
    check_outputs_boundary(second_pattern, "EXTEST drives the updated cells");

    // BACK TO FUNCTIONAL
    load_instruction(IDCODE);
    check(!dut.u_core.extest, "EXTEST ends on a new instruction");
    check_outputs_functional("IDCODE gives the functional outputs back");

    load_instruction(EXTEST);
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    check(!dut.u_core.extest, "Test-Logic-Reset ends EXTEST");
    check_outputs_functional("Test-Logic-Reset gives the functional outputs back");
  endtask

  // MEMORY BIST: CLEAN RUN
  task automatic test_mbist_pass();
    logic [13:0] status;

    enable_changes = 0;
    enable_high_cycles = 0;

    // A swath in flight holds BIST off, and BIST holds the core only once the sequencer is idle.
    stub_idle = 1'b0;
    mbist_control(1'b1, '0);
    #3000;
    check(!dut.u_core.bist_active, "BIST held the core during a swath");
    check(!dut.u_core.bist_enable, "BIST_EN rose while the sequencer was busy");
    mbist_status(status);
    check(!status[1] && !status[0], $sformatf("status while waiting %b", status));

    // A swath that starts as BIST takes the core keeps BIST_EN low until the sequencer is idle again.
    @(posedge clk_core);
    stub_idle = 1'b1;
    @(posedge clk_core);
    stub_idle = 1'b0;
    #2000;
    check(dut.u_core.bist_active, "BIST holds the core once the sequencer has been idle");
    check(!dut.u_core.bist_enable, "BIST_EN rose after one idle cycle");

    stub_idle = 1'b1;
    mbist_wait_done(200, status);
    $display("FIGURE bist_enable_cycles %0d", enable_high_cycles);
    check(status[0], "BIST done");
    check(status[1], "BIST still holds the core after done");
    check(status[13:2] == '0, $sformatf("fail flags on clean memories %b", status[13:2]));
    check(!dut.u_core.bist_enable, "BIST_EN low after the run");
    check(enable_changes == 2, $sformatf("BIST_EN changed %0d times", enable_changes));

    mbist_control(1'b0, '0);
    #1000;
    check(!dut.u_core.bist_active, "run = 0 releases the core");
    mbist_status(status);
    check(status[0] && !status[1], $sformatf("status after the run %b", status));
  endtask

  // MEMORY BIST: INJECTED AND REAL FAULTS
  task automatic test_mbist_fail();
    logic [13:0] status;
    logic [11:0] inject;
    logic [11:0] expected;

    // Bit 5 of line-buffer bank 3 port A stuck at 0 (memory 7), injection on memories 0, 5 and 11, and one
    // word changed inside sheet tile RAM 1 (memory 3) and line-buffer bank 6 (memory 10) after element 0 has
    // written it and before element 1 reads it. The words are read about 1,310 and 1,110 cycles after BIST_EN
    // rises, and written about 400 and 300 cycles after.
    inject = 12'b1000_0010_0001;
    expected = inject | 12'b0100_1000_1000;
    force dut.u_core.u_lb_bank3.read_a[5] = 1'b0;
    mbist_control(1'b1, inject);
    wait (dut.u_core.bist_enable);
    #6000;
    dut.u_core.u_sw_ram1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[400] = 32'h0000_0100;
    dut.u_core.u_lb_bank6.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[300] = 32'h0010_0000;
    mbist_wait_done(200, status);
    release dut.u_core.u_lb_bank3.read_a[5];
    check(status[0], "BIST done with faults");
    check(status[13:2] == expected, $sformatf("fail flags %b, expected %b", status[13:2], expected));
    mbist_control(1'b0, '0);

    // A new run clears the flags.
    #1000;
    mbist_control(1'b1, '0);
    #5000;
    mbist_status(status);
    check(status[13:2] == '0 && !status[0], $sformatf("flags after a new start %b", status));
    mbist_control(1'b0, '0);
    #1000;
    check(!dut.u_core.bist_active, "run = 0 mid-march releases the core");
    check(!dut.u_core.bist_enable, "run = 0 mid-march drops BIST_EN");
  endtask

  // MEMORY BIST: TAP RESET AND CORE RESET MID-RUN
  task automatic test_mbist_resets();
    logic [13:0] status;

    mbist_control(1'b1, '0);
    wait (dut.u_core.bist_enable);
    #20000;
    check(|dut.u_core.bist_port_enable, "march in progress before jtag_trst_n");
    jtag_trst_n = 1'b0;
    #1000;
    check(!dut.u_core.bist_enable, "jtag_trst_n drops BIST_EN");
    check(!dut.u_core.bist_active, "jtag_trst_n releases the core");
    jtag_trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    mbist_status(status);
    check(!status[0] && !status[1], $sformatf("status after jtag_trst_n %b", status));

    // Core reset: enables clear at once, BIST_EN at the second clk_core edge.
    mbist_control(1'b1, '0);
    wait (dut.u_core.bist_enable);
    #20003;
    rst_n = 1'b0;
    #0.1;
    check(dut.u_core.bist_port_enable == '0, "rst_n clears the BIST enables at once");
    @(posedge clk_core);
    #0.1;
    check(dut.u_core.bist_enable, "BIST_EN held at the first edge of rst_n");
    @(posedge clk_core);
    #0.1;
    check(!dut.u_core.bist_enable, "BIST_EN cleared at the second edge of rst_n");
    #250;
    rst_n = 1'b1;
    #3000;
    check(!dut.u_core.bist_active, "no new run after rst_n while run stays 1");
    mbist_status(status);
    check(!status[0] && !status[1], $sformatf("status after rst_n %b", status));
    mbist_control(1'b0, '0);
  endtask

  // DELIBERATE ENABLE ON A FUNCTIONAL PORT
  // Raises a line-buffer MEN in the cycle after BIST_EN rises. The quiet-cycle assertion must stop the run.
  task automatic test_functional_enable();
    mbist_control(1'b1, '0);
    wait (dut.u_core.bist_enable);
    stub_bank_enable = 1'b1;
    repeat (4) @(posedge clk_core);
    stub_bank_enable = 1'b0;
    $display("TEST functional_enable: no assertion fired");
    errors++;
  endtask

  // TEST CLOCKING
  realtime core_edges[4][$];
  realtime link_edges[4][$];
  realtime apb_edges[4][$];
  realtime enable_edges[4][$];

  for (genvar group = 0; group < 4; group++) begin : g_edges
    always @(posedge dut.u_core.core_clock[group]) core_edges[group].push_back($realtime);
    always @(posedge dut.u_core.link_clock[group]) link_edges[group].push_back($realtime);
    always @(posedge dut.u_core.apb_clock[group]) apb_edges[group].push_back($realtime);
    always @(dut.u_core.scan_enable[group]) enable_edges[group].push_back($realtime);
  end

  task automatic clear_edges();
    for (int group = 0; group < 4; group++) begin
      core_edges[group].delete();
      link_edges[group].delete();
      apb_edges[group].delete();
      enable_edges[group].delete();
    end
  endtask

  task automatic test_dft();
    realtime start;
    logic [11:0] enables_seen;

    // Functional: every gate passes its clock, and the scan enables stay low.
    clear_edges();
    #1000;
    for (int group = 0; group < 4; group++) begin
      check(core_edges[group].size() >= 114, $sformatf("core gate %0d passed %0d edges in 1 us", group, core_edges[group].size()));
      check(link_edges[group].size() == 100, $sformatf("link gate %0d passed %0d edges in 1 us", group, link_edges[group].size()));
      check(apb_edges[group].size() == 25, $sformatf("APB gate %0d passed %0d edges in 1 us", group, apb_edges[group].size()));
      check(enable_edges[group].size() == 0, "scan enable moved in functional mode");
    end
    check(lo_data == STUB_LINK_DATA, "lo_data functional outside test mode");

    // Test mode: group g takes every fourth test_clk edge, g x 10 ns after group 0. test_mode is static on the
    // tester, so it is switched here 1 ns after an edge of the functional clocks to avoid a glitch at the muxes.
    @(negedge test_clk);
    start = $realtime;
    #1;
    test_se = 1'b1;
    test_mode = 1'b1;
    clear_edges();
    #400;
    for (int group = 0; group < 4; group++) begin
      check(core_edges[group].size() == 10, $sformatf("group %0d took %0d edges in 400 ns", group, core_edges[group].size()));
      for (int i = 0; i < core_edges[group].size(); i++) begin
        check(core_edges[group][i] == start + 5 + 10 * group + 40 * i,
              $sformatf("group %0d edge %0d at %0t", group, i, core_edges[group][i]));
        check(link_edges[group][i] == core_edges[group][i], $sformatf("link group %0d edge %0d", group, i));
        check(apb_edges[group][i] == core_edges[group][i], $sformatf("APB group %0d edge %0d", group, i));
      end
      check(enable_edges[group].size() == 1 && enable_edges[group][0] == core_edges[group][0],
            $sformatf("scan enable %0d rose at its own first edge", group));
    end
    $display("FIGURE group_spacing_ns %0d", int'(core_edges[1][0] - core_edges[0][0]));
    check(lo_data == 16'h0000, "lo_data carries the scan ties in test mode");

    // Capture window: test_se low over one group period gives each group exactly one capture edge.
    clear_edges();
    do begin
      @(negedge test_clk);
    end while (dut.u_core.u_dft.phase != 2'd0);
    test_se = 1'b0;
    #40;
    test_se = 1'b1;
    #100;
    for (int group = 0; group < 4; group++) begin
      check(enable_edges[group].size() == 2, $sformatf("scan enable %0d moved %0d times", group, enable_edges[group].size()));
      check(enable_edges[group][1] - enable_edges[group][0] == 40, $sformatf("scan enable %0d low for one group period", group));
      check(enable_edges[group][0] == enable_edges[0][0] + 10 * group, $sformatf("scan enable %0d falls at its own edge", group));
    end

    test_mode = 1'b0;
    test_se = 1'b0;
    #100;
    check(dut.u_core.scan_enable == '0, "scan enables low outside test mode");
    check(dut.u_core.u_dft.phase == 2'd0, "phase counter held outside test mode");

    // Test mode in the middle of a march, with a line-buffer enable raised and test_se toggling: no macro may
    // see MEN, BIST_MEN or BIST_EN high at any test_clk edge.
    mbist_control(1'b1, '0);
    wait (dut.u_core.bist_enable);
    #3000;
    check(macro_enables() != '0, "the march reaches the macros before test mode");
    stub_bank_enable = 1'b1;
    @(negedge test_clk);
    #1;
    test_mode = 1'b1;
    enables_seen = '0;
    repeat (200) begin
      @(posedge test_clk);
      #0.1;
      enables_seen |= macro_enables();
      @(negedge test_clk);
      test_se = !test_se;
    end
    check(enables_seen == '0, $sformatf("memories %b saw an enable in test mode", enables_seen));
    @(negedge test_clk);
    #1;
    test_mode = 1'b0;
    test_se = 1'b0;
    stub_bank_enable = 1'b0;
    mbist_control(1'b0, '0);
  endtask

  // RUNS
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tap";
    end
    start_chip();
    case (test_name)
      "tap": begin
        test_tap_registers();
        test_boundary();
      end
      "mbist_pass": test_mbist_pass();
      "mbist_fail": test_mbist_fail();
      "mbist_resets": test_mbist_resets();
      "functional_enable": test_functional_enable();
      "dft": test_dft();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        errors++;
      end
    endcase
    if (errors == 0) begin
      $display("BENCH PASS %s", test_name);
    end else begin
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

// STAND-INS FOR THE FUNCTIONAL UNITS
// They hold fixed values on the outputs that the boundary scan sees (the link words at 16'hA5C3, APB read data at
// 8'h96), and let the testbench steer the sequencer's idle flag and one line-buffer enable.

module ovf_link_rx (
  input  logic        link_clock,
  input  logic        link_reset_n,
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic [15:0] link_data,
  input  logic        link_valid,
  output logic        link_ready,
  output logic [15:0] word_data,
  output logic        word_valid,
  input  logic        word_ready
);
  assign link_ready = 1'b1;
  assign word_data = '0;
  assign word_valid = 1'b0;
endmodule

module ovf_link_tx (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic [15:0] word_data,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic        link_clock,
  input  logic        link_reset_n,
  output logic [15:0] link_data,
  output logic        link_valid,
  input  logic        link_ready
);
  assign word_ready = 1'b1;
  assign link_data = 16'hA5C3;
  assign link_valid = 1'b1;
endmodule

module ovf_regs (
  input  logic               pclk,
  input  logic               presetn,
  input  logic               psel,
  input  logic               penable,
  input  logic               pwrite,
  input  logic [7:0]         paddr,
  input  logic [7:0]         pwdata,
  output logic [7:0]         prdata,
  output logic               pready,
  output logic               pslverr,
  output logic               irq,
  output ovf_pkg::settings_t settings,
  output logic               commit_request,
  input  logic               commit_acknowledge,
  input  logic               commit_accepted,
  input  logic               core_reset_n,
  input  logic               swath_busy,
  input  logic               set_pending,
  input  logic               bist_active,
  input  logic               swath_done_toggle,
  output logic               swath_done_acknowledge
);
  assign prdata = 8'h96;
  assign pready = 1'b1;
  assign pslverr = 1'b0;
  assign irq = 1'b1;
  assign settings = '0;
  assign commit_request = 1'b0;
  assign swath_done_acknowledge = 1'b0;
endmodule

module ovf_seq (
  input  logic               clock,
  input  logic               reset_n,
  input  ovf_pkg::settings_t register_settings,
  input  logic               commit_request,
  output logic               commit_acknowledge,
  output logic               commit_accepted,
  output logic               swath_busy,
  output logic               set_pending,
  output logic               swath_done_toggle,
  input  logic               swath_done_acknowledge,
  output logic               idle,
  input  logic               bist_active,
  output ovf_pkg::settings_t settings,
  input  logic [15:0]        word_data,
  input  logic               word_valid,
  output logic               word_ready,
  output ovf_pkg::tile_t     tile,
  output logic               tile_valid,
  input  logic               tile_ready,
  output logic [15:0]        pixel_data,
  output logic               pixel_valid,
  input  logic               pixel_ready,
  input  logic               output_beat,
  input  logic               input_taken,
  input  logic               input_busy
);
  assign commit_acknowledge = 1'b0;
  assign commit_accepted = 1'b0;
  assign swath_busy = 1'b0;
  assign set_pending = 1'b0;
  assign swath_done_toggle = 1'b0;
  assign idle = test_tb.stub_idle;
  assign settings = '0;
  assign word_ready = 1'b0;
  assign tile = '0;
  assign tile_valid = 1'b0;
  assign pixel_data = '0;
  assign pixel_valid = 1'b0;
endmodule

module ovf_xpose (
  input  logic                  clock,
  input  logic                  reset_n,
  input  ovf_pkg::tile_t        tile,
  input  logic                  tile_valid,
  output logic                  tile_ready,
  input  logic [15:0]           pixel_data,
  input  logic                  pixel_valid,
  output logic                  pixel_ready,
  output ovf_pkg::tile_t        out_tile,
  output logic [15:0]           out_data,
  output logic [1:0]            out_inside,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0_a,
  output ovf_pkg::ram_request_t ram0_b,
  output ovf_pkg::ram_request_t ram1_a,
  output ovf_pkg::ram_request_t ram1_b,
  input  logic [31:0]           ram0_read_a,
  input  logic [31:0]           ram0_read_b,
  input  logic [31:0]           ram1_read_a,
  input  logic [31:0]           ram1_read_b
);
  assign tile_ready = 1'b0;
  assign pixel_ready = 1'b0;
  assign out_tile = '0;
  assign out_data = '0;
  assign out_inside = '0;
  assign out_first = 1'b0;
  assign out_last = 1'b0;
  assign out_valid = 1'b0;
  assign ram0_a = '0;
  assign ram0_b = '0;
  assign ram1_a = '0;
  assign ram1_b = '0;
endmodule

module ovf_comp (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [7:0]            background,
  input  ovf_pkg::tile_t        in_tile,
  input  logic [15:0]           in_data,
  input  logic [1:0]            in_inside,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic                  in_valid,
  output logic                  in_ready,
  output ovf_pkg::tile_t        out_tile,
  output logic [15:0]           out_data,
  output logic                  out_first,
  output logic                  out_last,
  output logic                  out_valid,
  input  logic                  out_ready,
  output ovf_pkg::ram_request_t ram0,
  output ovf_pkg::ram_request_t ram1,
  input  logic [31:0]           ram0_read,
  input  logic [31:0]           ram1_read
);
  assign in_ready = 1'b0;
  assign out_tile = '0;
  assign out_data = '0;
  assign out_first = 1'b0;
  assign out_last = 1'b0;
  assign out_valid = 1'b0;
  assign ram0 = '0;
  assign ram1 = '0;
endmodule

module ovf_rotate (
  input  logic                          clock,
  input  logic                          reset_n,
  input  ovf_pkg::settings_t            settings,
  input  ovf_pkg::tile_t                in_tile,
  input  logic [15:0]                   in_data,
  input  logic                          in_first,
  input  logic                          in_last,
  input  logic                          in_valid,
  output logic                          in_ready,
  output logic [15:0]                   out_data,
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic                          empty,
  output logic                          input_taken,
  output logic                          input_busy,
  output ovf_pkg::ram_request_t [15:0]  bank_request,
  input  logic [15:0][31:0]             bank_read
);
  assign in_ready = 1'b0;
  assign out_data = '0;
  assign out_valid = 1'b0;
  assign empty = 1'b1;
  assign input_taken = 1'b0;
  assign input_busy = 1'b0;

  always_comb begin
    bank_request = '0;
    bank_request[0].enable = test_tb.stub_bank_enable;
  end
endmodule
