// Overfall-RIE core: the units, their SRAMs, the test logic and the boundary-scan muxes.
module ovf_core (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        li_clk,
  input  logic        li_valid,
  input  logic [15:0] li_data,
  output logic        li_ready,
  output logic        lo_clk,
  output logic        lo_valid,
  output logic [15:0] lo_data,
  input  logic        lo_ready,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [7:0]  apb_paddr,
  input  logic [7:0]  apb_pwdata,
  output logic [7:0]  apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,
  input  logic        jtag_tck,
  input  logic        jtag_tms,
  input  logic        jtag_tdi,
  input  logic        jtag_trst_n,
  output logic        jtag_tdo,
  output logic        jtag_tdo_enable,
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        test_se
);

  import ovf_pkg::*;

  // TEST CLOCKING
  // Every unit is clocked from group gate 0 of its domain, link transmit from link gate 3 (the east tree). The flow
  // moves flops to the other group gates by location after placement, and joins scan_enable to the scan flops.
  logic [3:0] core_clock;
  logic [3:0] link_clock;
  logic [3:0] apb_clock;
  logic [3:0] scan_enable;
  logic [15:0] link_data_out;
  logic [15:0] lo_data_scan;

  ovf_dft u_dft (
    .core_clock_in (clk_core),
    .link_clock_in (li_clk),
    .apb_clock_in  (apb_pclk),
    .test_clock    (test_clk),
    .test_mode     (test_mode),
    .test_se       (test_se),
    .link_data     (link_data_out),
    .core_clock    (core_clock),
    .link_clock    (link_clock),
    .apb_clock     (apb_clock),
    .scan_enable   (scan_enable),
    .scan_data     (lo_data_scan)
  );

  // RESETS
  logic core_reset_n;
  logic link_west_reset_n;
  logic link_east_reset_n;
  logic apb_reset_n;
  logic tap_reset_n;

  ovf_reset_sync u_core_reset_sync (
    .clock        (core_clock[0]),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_reset_n)
  );

  ovf_reset_sync u_link_west_reset_sync (
    .clock        (link_clock[0]),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (link_west_reset_n)
  );

  ovf_reset_sync u_link_east_reset_sync (
    .clock        (link_clock[3]),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (link_east_reset_n)
  );

  ovf_reset_sync u_apb_reset_sync (
    .clock        (apb_clock[0]),
    .reset_n      (apb_presetn),
    .test_mode    (test_mode),
    .sync_reset_n (apb_reset_n)
  );

  ovf_reset_sync u_tap_reset_sync (
    .clock        (jtag_tck),
    .reset_n      (jtag_trst_n),
    .test_mode    (test_mode),
    .sync_reset_n (tap_reset_n)
  );

  // LINK RECEIVE
  logic [15:0] receive_data;
  logic receive_valid;
  logic receive_ready;
  logic link_ready;

  ovf_link_rx u_link_rx (
    .link_clock   (link_clock[0]),
    .link_reset_n (link_west_reset_n),
    .core_clock   (core_clock[0]),
    .core_reset_n (core_reset_n),
    .link_data    (li_data),
    .link_valid   (li_valid),
    .link_ready   (link_ready),
    .word_data    (receive_data),
    .word_valid   (receive_valid),
    .word_ready   (receive_ready)
  );

  // REGISTERS
  settings_t register_settings;
  logic commit_request;
  logic commit_acknowledge;
  logic commit_accepted;
  logic swath_busy;
  logic set_pending;
  logic swath_done_toggle;
  logic swath_done_acknowledge;
  logic bist_active;
  logic [7:0] register_prdata;
  logic register_pready;
  logic register_pslverr;
  logic register_irq;

  ovf_regs u_regs (
    .pclk               (apb_clock[0]),
    .presetn            (apb_reset_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (register_prdata),
    .pready             (register_pready),
    .pslverr            (register_pslverr),
    .irq                (register_irq),
    .settings           (register_settings),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .commit_accepted    (commit_accepted),
    .core_reset_n       (core_reset_n),
    .swath_busy         (swath_busy),
    .set_pending        (set_pending),
    .bist_active        (bist_active),
    .swath_done_toggle  (swath_done_toggle),
    .swath_done_acknowledge (swath_done_acknowledge)
  );

  // SEQUENCER
  settings_t settings;
  logic sequencer_idle;
  tile_t tile;
  logic tile_valid;
  logic tile_ready;
  logic [15:0] pixel_data;
  logic pixel_valid;
  logic pixel_ready;
  logic [15:0] transmit_data;
  logic transmit_valid;
  logic transmit_ready;
  logic output_beat;
  logic input_taken;
  logic input_busy;

  assign output_beat = transmit_valid && transmit_ready;

  ovf_seq u_seq (
    .clock              (core_clock[0]),
    .reset_n            (core_reset_n),
    .register_settings  (register_settings),
    .commit_request     (commit_request),
    .commit_acknowledge (commit_acknowledge),
    .commit_accepted    (commit_accepted),
    .swath_busy         (swath_busy),
    .set_pending        (set_pending),
    .swath_done_toggle  (swath_done_toggle),
    .swath_done_acknowledge (swath_done_acknowledge),
    .idle               (sequencer_idle),
    .bist_active        (bist_active),
    .settings           (settings),
    .word_data          (receive_data),
    .word_valid         (receive_valid),
    .word_ready         (receive_ready),
    .tile               (tile),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .pixel_data         (pixel_data),
    .pixel_valid        (pixel_valid),
    .pixel_ready        (pixel_ready),
    .output_beat        (output_beat),
    .input_taken        (input_taken),
    .input_busy         (input_busy)
  );

  // TRANSPOSER
  tile_t turned_tile;
  logic [15:0] turned_data;
  logic [1:0] turned_inside;
  logic turned_first;
  logic turned_last;
  logic turned_valid;
  logic turned_ready;
  ram_request_t xp_ram0_a;
  ram_request_t xp_ram0_b;
  ram_request_t xp_ram1_a;
  ram_request_t xp_ram1_b;
  logic [31:0] xp_ram0_read_a;
  logic [31:0] xp_ram0_read_b;
  logic [31:0] xp_ram1_read_a;
  logic [31:0] xp_ram1_read_b;

  ovf_xpose u_xpose (
    .clock       (core_clock[0]),
    .reset_n     (core_reset_n),
    .tile        (tile),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .pixel_data  (pixel_data),
    .pixel_valid (pixel_valid),
    .pixel_ready (pixel_ready),
    .out_tile    (turned_tile),
    .out_data    (turned_data),
    .out_inside  (turned_inside),
    .out_first   (turned_first),
    .out_last    (turned_last),
    .out_valid   (turned_valid),
    .out_ready   (turned_ready),
    .ram0_a      (xp_ram0_a),
    .ram0_b      (xp_ram0_b),
    .ram1_a      (xp_ram1_a),
    .ram1_b      (xp_ram1_b),
    .ram0_read_a (xp_ram0_read_a),
    .ram0_read_b (xp_ram0_read_b),
    .ram1_read_a (xp_ram1_read_a),
    .ram1_read_b (xp_ram1_read_b)
  );

  // COMPOSITOR
  tile_t merged_tile;
  logic [15:0] merged_data;
  logic merged_first;
  logic merged_last;
  logic merged_valid;
  logic merged_ready;
  ram_request_t sw_ram0_request;
  ram_request_t sw_ram1_request;
  logic [31:0] sw_ram0_read;
  logic [31:0] sw_ram1_read;

  ovf_comp u_comp (
    .clock      (core_clock[0]),
    .reset_n    (core_reset_n),
    .background (settings.background),
    .in_tile    (turned_tile),
    .in_data    (turned_data),
    .in_inside  (turned_inside),
    .in_first   (turned_first),
    .in_last    (turned_last),
    .in_valid   (turned_valid),
    .in_ready   (turned_ready),
    .out_tile   (merged_tile),
    .out_data   (merged_data),
    .out_first  (merged_first),
    .out_last   (merged_last),
    .out_valid  (merged_valid),
    .out_ready  (merged_ready),
    .ram0       (sw_ram0_request),
    .ram1       (sw_ram1_request),
    .ram0_read  (sw_ram0_read),
    .ram1_read  (sw_ram1_read)
  );

  // ROTATION
  logic rotate_empty;
  ram_request_t [15:0] bank_request;
  logic [15:0][31:0] bank_read;

  ovf_rotate u_rotate (
    .clock        (core_clock[0]),
    .reset_n      (core_reset_n),
    .settings     (settings),
    .in_tile      (merged_tile),
    .in_data      (merged_data),
    .in_first     (merged_first),
    .in_last      (merged_last),
    .in_valid     (merged_valid),
    .in_ready     (merged_ready),
    .out_data     (transmit_data),
    .out_valid    (transmit_valid),
    .out_ready    (transmit_ready),
    .empty        (rotate_empty),
    .input_taken  (input_taken),
    .input_busy   (input_busy),
    .bank_request (bank_request),
    .bank_read    (bank_read)
  );

  // LINK TRANSMIT
  logic link_valid_out;

  ovf_link_tx u_link_tx (
    .core_clock   (core_clock[0]),
    .core_reset_n (core_reset_n),
    .word_data    (transmit_data),
    .word_valid   (transmit_valid),
    .word_ready   (transmit_ready),
    .link_clock   (link_clock[3]),
    .link_reset_n (link_east_reset_n),
    .link_data    (link_data_out),
    .link_valid   (link_valid_out),
    .link_ready   (lo_ready)
  );

  // MEMORY BIST
  logic bist_start;
  logic [11:0] bist_inject;
  logic bist_done;
  logic [11:0] bist_fail;
  logic bist_enable;
  ram_request_t [21:0] bist_request;
  logic [21:0][31:0] bist_read;

  ovf_mbist u_mbist (
    .clock          (core_clock[0]),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .start          (bist_start),
    .inject         (bist_inject),
    .done           (bist_done),
    .fail           (bist_fail),
    .sequencer_idle (sequencer_idle && rotate_empty),
    .active         (bist_active),
    .bist_enable    (bist_enable),
    .bist_request   (bist_request),
    .bist_read      (bist_read)
  );

  // TRANSPOSER RAMS
  ovf_sram_2p_256x32 u_xp_ram0 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (xp_ram0_a),
    .port_b      (xp_ram0_b),
    .bist_a      (bist_request[0]),
    .bist_b      (bist_request[1]),
    .read_a      (xp_ram0_read_a),
    .read_b      (xp_ram0_read_b)
  );

  ovf_sram_2p_256x32 u_xp_ram1 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (xp_ram1_a),
    .port_b      (xp_ram1_b),
    .bist_a      (bist_request[2]),
    .bist_b      (bist_request[3]),
    .read_a      (xp_ram1_read_a),
    .read_b      (xp_ram1_read_b)
  );

  assign bist_read[0] = xp_ram0_read_a;
  assign bist_read[1] = xp_ram0_read_b;
  assign bist_read[2] = xp_ram1_read_a;
  assign bist_read[3] = xp_ram1_read_b;

  // SHEET TILE RAMS
  ovf_sram_1p_512x32 u_sw_ram0 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (sw_ram0_request),
    .bist_a      (bist_request[4]),
    .read_a      (sw_ram0_read)
  );

  ovf_sram_1p_512x32 u_sw_ram1 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (sw_ram1_request),
    .bist_a      (bist_request[5]),
    .read_a      (sw_ram1_read)
  );

  assign bist_read[4] = sw_ram0_read;
  assign bist_read[5] = sw_ram1_read;

  // LINE-BUFFER BANKS
  ovf_sram_2p_512x32 u_lb_bank0 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[0]),
    .port_b      (bank_request[1]),
    .bist_a      (bist_request[6]),
    .bist_b      (bist_request[7]),
    .read_a      (bank_read[0]),
    .read_b      (bank_read[1])
  );

  ovf_sram_2p_512x32 u_lb_bank1 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[2]),
    .port_b      (bank_request[3]),
    .bist_a      (bist_request[8]),
    .bist_b      (bist_request[9]),
    .read_a      (bank_read[2]),
    .read_b      (bank_read[3])
  );

  ovf_sram_2p_512x32 u_lb_bank2 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[4]),
    .port_b      (bank_request[5]),
    .bist_a      (bist_request[10]),
    .bist_b      (bist_request[11]),
    .read_a      (bank_read[4]),
    .read_b      (bank_read[5])
  );

  ovf_sram_2p_512x32 u_lb_bank3 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[6]),
    .port_b      (bank_request[7]),
    .bist_a      (bist_request[12]),
    .bist_b      (bist_request[13]),
    .read_a      (bank_read[6]),
    .read_b      (bank_read[7])
  );

  ovf_sram_2p_512x32 u_lb_bank4 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[8]),
    .port_b      (bank_request[9]),
    .bist_a      (bist_request[14]),
    .bist_b      (bist_request[15]),
    .read_a      (bank_read[8]),
    .read_b      (bank_read[9])
  );

  ovf_sram_2p_512x32 u_lb_bank5 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[10]),
    .port_b      (bank_request[11]),
    .bist_a      (bist_request[16]),
    .bist_b      (bist_request[17]),
    .read_a      (bank_read[10]),
    .read_b      (bank_read[11])
  );

  ovf_sram_2p_512x32 u_lb_bank6 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[12]),
    .port_b      (bank_request[13]),
    .bist_a      (bist_request[18]),
    .bist_b      (bist_request[19]),
    .read_a      (bank_read[12]),
    .read_b      (bank_read[13])
  );

  ovf_sram_2p_512x32 u_lb_bank7 (
    .clk         (core_clock[0]),
    .test_mode   (test_mode),
    .bist_enable (bist_enable),
    .port_a      (bank_request[14]),
    .port_b      (bank_request[15]),
    .bist_a      (bist_request[20]),
    .bist_b      (bist_request[21]),
    .read_a      (bank_read[14]),
    .read_b      (bank_read[15])
  );

  for (genvar port = 0; port < 16; port++) begin : g_bank_read
    assign bist_read[6 + port] = bank_read[port];
  end

  // TEST ACCESS PORT
  logic [69:0] boundary_capture;
  logic [69:0] boundary_update;
  logic extest;
  logic [13:0] bist_status;
  logic [13:0] bist_status_tck;

  assign boundary_capture = {
    rst_n,                // 69
    li_valid,             // 68
    li_data,              // 67 to 52
    link_ready,           // 51
    apb_presetn,          // 50
    apb_psel,             // 49
    apb_penable,          // 48
    apb_pwrite,           // 47
    apb_paddr,            // 46 to 39
    apb_pwdata,           // 38 to 31
    register_pready,      // 30
    register_pslverr,     // 29
    lo_ready,             // 28
    link_valid_out,       // 27
    lo_data_scan,         // 26 to 11
    link_clock[3],        // 10
    register_prdata,      // 9 to 2
    register_irq,         // 1
    test_se               // 0
  };

  ovf_tap u_tap (
    .tck              (jtag_tck),
    .reset_n          (tap_reset_n),
    .tms              (jtag_tms),
    .tdi              (jtag_tdi),
    .tdo              (jtag_tdo),
    .tdo_enable       (jtag_tdo_enable),
    .boundary_capture (boundary_capture),
    .boundary_update  (boundary_update),
    .extest           (extest),
    .mbist_run        (bist_start),
    .mbist_inject     (bist_inject),
    .mbist_done       (bist_status_tck[0]),
    .mbist_running    (bist_status_tck[1]),
    .mbist_fail       (bist_status_tck[13:2])
  );

  // BIST STATUS TO THE TAP
  assign bist_status = {bist_fail, bist_active, bist_done};

  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_status
    ovf_sync u_status_sync (
      .clock    (jtag_tck),
      .reset_n  (tap_reset_n),
      .data_in  (bist_status[bit_index]),
      .data_out (bist_status_tck[bit_index])
    );
  end

  // OUTPUT BOUNDARY MUXES
  assign li_ready = extest ? boundary_update[51] : link_ready;
  assign apb_pready = extest ? boundary_update[30] : register_pready;
  assign apb_pslverr = extest ? boundary_update[29] : register_pslverr;
  assign lo_valid = extest ? boundary_update[27] : link_valid_out;
  assign lo_data = extest ? boundary_update[26:11] : lo_data_scan;
  assign apb_prdata = extest ? boundary_update[9:2] : register_prdata;
  assign irq = extest ? boundary_update[1] : register_irq;

  // The forwarded clock passes a kit mux, so that the constraints can name the pins of its boundary mux.
  ovf_clock_mux u_lo_clk_mux (
    .functional_clock (link_clock[3]),
    .test_clock       (boundary_update[10]),
    .select           (extest),
    .clock            (lo_clk)
  );

  // BIST_EN QUIET CYCLES
  // The macros need every MEN and BIST MEN low in the cycle before and the cycle after each change of BIST_EN.
  // No Liberty arc or model checks that, so this assertion does.
  logic [15:0] bank_enable;
  logic [21:0] bist_port_enable;
  logic memory_enable;

  for (genvar port = 0; port < 16; port++) begin : g_bank_enable
    assign bank_enable[port] = bank_request[port].enable;
  end

  for (genvar port = 0; port < 22; port++) begin : g_bist_enable
    assign bist_port_enable[port] = bist_request[port].enable;
  end

  assign memory_enable = xp_ram0_a.enable || xp_ram0_b.enable || xp_ram1_a.enable || xp_ram1_b.enable
                         || sw_ram0_request.enable || sw_ram1_request.enable
                         || (|bank_enable) || (|bist_port_enable);

  assert property (@(posedge core_clock[0]) disable iff (test_mode)
                   $changed(bist_enable) |-> !memory_enable && !$past(memory_enable));

  assert property (@(posedge core_clock[0]) disable iff (test_mode)
                   $changed(bist_enable) |=> !memory_enable);

endmodule
