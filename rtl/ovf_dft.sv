// Test clocking: root clock muxes, scan group gates, registered scan enables and scan outputs.
module ovf_dft (
  input  logic        core_clock_in,   // clk_core pad
  input  logic        link_clock_in,   // li_clk pad
  input  logic        apb_clock_in,    // apb_pclk pad
  input  logic        test_clock,      // test_clk pad
  input  logic        test_mode,
  input  logic        test_se,
  input  logic [15:0] link_data,       // lo_data from link transmit
  output logic [3:0]  core_clock,
  output logic [3:0]  link_clock,      // 0: west tree, 3: east tree
  output logic [3:0]  apb_clock,
  output logic [3:0]  scan_enable,
  output logic [15:0] scan_data        // lo_data towards the pads
);

  // ROOT CLOCK MUXES
  logic core_root;
  logic link_root;
  logic apb_root;

  ovf_clock_mux u_core_mux (
    .functional_clock (core_clock_in),
    .test_clock       (test_clock),
    .select           (test_mode),
    .clock            (core_root)
  );

  ovf_clock_mux u_link_mux (
    .functional_clock (link_clock_in),
    .test_clock       (test_clock),
    .select           (test_mode),
    .clock            (link_root)
  );

  ovf_clock_mux u_apb_mux (
    .functional_clock (apb_clock_in),
    .test_clock       (test_clock),
    .select           (test_mode),
    .clock            (apb_root)
  );

  // PHASE COUNTER
  // Held at zero outside test mode, so that the first test_clk edge after test_mode rises always starts group 0.
  logic [1:0] phase;

  always_ff @(posedge test_clock or negedge test_mode) begin
    if (!test_mode) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // GROUP GATE ENABLES
  logic [3:0] group_open;

  assign group_open[0] = !test_mode || (phase == 2'd0);
  assign group_open[1] = !test_mode || (phase == 2'd1);
  assign group_open[2] = !test_mode || (phase == 2'd2);
  assign group_open[3] = !test_mode || (phase == 2'd3);

  // CORE GROUP GATES
  ovf_clock_gate u_core_gate0 (.clock(core_root), .enable(group_open[0]), .gated_clock(core_clock[0]));
  ovf_clock_gate u_core_gate1 (.clock(core_root), .enable(group_open[1]), .gated_clock(core_clock[1]));
  ovf_clock_gate u_core_gate2 (.clock(core_root), .enable(group_open[2]), .gated_clock(core_clock[2]));
  ovf_clock_gate u_core_gate3 (.clock(core_root), .enable(group_open[3]), .gated_clock(core_clock[3]));

  // LINK GROUP GATES
  ovf_clock_gate u_link_gate0 (.clock(link_root), .enable(group_open[0]), .gated_clock(link_clock[0]));
  ovf_clock_gate u_link_gate1 (.clock(link_root), .enable(group_open[1]), .gated_clock(link_clock[1]));
  ovf_clock_gate u_link_gate2 (.clock(link_root), .enable(group_open[2]), .gated_clock(link_clock[2]));
  ovf_clock_gate u_link_gate3 (.clock(link_root), .enable(group_open[3]), .gated_clock(link_clock[3]));

  // APB GROUP GATES
  ovf_clock_gate u_apb_gate0 (.clock(apb_root), .enable(group_open[0]), .gated_clock(apb_clock[0]));
  ovf_clock_gate u_apb_gate1 (.clock(apb_root), .enable(group_open[1]), .gated_clock(apb_clock[1]));
  ovf_clock_gate u_apb_gate2 (.clock(apb_root), .enable(group_open[2]), .gated_clock(apb_clock[2]));
  ovf_clock_gate u_apb_gate3 (.clock(apb_root), .enable(group_open[3]), .gated_clock(apb_clock[3]));

  // SCAN ENABLES
  // test_se is registered on each group's own edge, so the enable that a group sees changes just after that group
  // has been clocked and has nearly a whole group period to reach its flops. An unregistered test_se could not
  // switch between the staggered group edges. These four flops must stay out of the chains.
  (* keep *) logic shift_enable0;
  (* keep *) logic shift_enable1;
  (* keep *) logic shift_enable2;
  (* keep *) logic shift_enable3;

  always_ff @(posedge core_clock[0]) begin
    shift_enable0 <= test_se;
  end

  always_ff @(posedge core_clock[1]) begin
    shift_enable1 <= test_se;
  end

  always_ff @(posedge core_clock[2]) begin
    shift_enable2 <= test_se;
  end

  always_ff @(posedge core_clock[3]) begin
    shift_enable3 <= test_se;
  end

  (* keep *) sg13g2_and2_1 u_scan_enable_and0 (.A(shift_enable0), .B(test_mode), .X(scan_enable[0]));
  (* keep *) sg13g2_and2_1 u_scan_enable_and1 (.A(shift_enable1), .B(test_mode), .X(scan_enable[1]));
  (* keep *) sg13g2_and2_1 u_scan_enable_and2 (.A(shift_enable2), .B(test_mode), .X(scan_enable[2]));
  (* keep *) sg13g2_and2_1 u_scan_enable_and3 (.A(shift_enable3), .B(test_mode), .X(scan_enable[3]));

  // SCAN OUTPUT MUXES
  // The ties stand in for the chain ends. The flow joins each mux's A1 to the last flop of its chain.
  logic [15:0] chain_end;

  sg13g2_tielo u_scan_tie0 (.L_LO(chain_end[0]));
  sg13g2_tielo u_scan_tie1 (.L_LO(chain_end[1]));
  sg13g2_tielo u_scan_tie2 (.L_LO(chain_end[2]));
  sg13g2_tielo u_scan_tie3 (.L_LO(chain_end[3]));
  sg13g2_tielo u_scan_tie4 (.L_LO(chain_end[4]));
  sg13g2_tielo u_scan_tie5 (.L_LO(chain_end[5]));
  sg13g2_tielo u_scan_tie6 (.L_LO(chain_end[6]));
  sg13g2_tielo u_scan_tie7 (.L_LO(chain_end[7]));
  sg13g2_tielo u_scan_tie8 (.L_LO(chain_end[8]));
  sg13g2_tielo u_scan_tie9 (.L_LO(chain_end[9]));
  sg13g2_tielo u_scan_tie10 (.L_LO(chain_end[10]));
  sg13g2_tielo u_scan_tie11 (.L_LO(chain_end[11]));
  sg13g2_tielo u_scan_tie12 (.L_LO(chain_end[12]));
  sg13g2_tielo u_scan_tie13 (.L_LO(chain_end[13]));
  sg13g2_tielo u_scan_tie14 (.L_LO(chain_end[14]));
  sg13g2_tielo u_scan_tie15 (.L_LO(chain_end[15]));

  sg13g2_mux2_1 u_scan_mux0 (.A0(link_data[0]), .A1(chain_end[0]), .S(test_mode), .X(scan_data[0]));
  sg13g2_mux2_1 u_scan_mux1 (.A0(link_data[1]), .A1(chain_end[1]), .S(test_mode), .X(scan_data[1]));
  sg13g2_mux2_1 u_scan_mux2 (.A0(link_data[2]), .A1(chain_end[2]), .S(test_mode), .X(scan_data[2]));
  sg13g2_mux2_1 u_scan_mux3 (.A0(link_data[3]), .A1(chain_end[3]), .S(test_mode), .X(scan_data[3]));
  sg13g2_mux2_1 u_scan_mux4 (.A0(link_data[4]), .A1(chain_end[4]), .S(test_mode), .X(scan_data[4]));
  sg13g2_mux2_1 u_scan_mux5 (.A0(link_data[5]), .A1(chain_end[5]), .S(test_mode), .X(scan_data[5]));
  sg13g2_mux2_1 u_scan_mux6 (.A0(link_data[6]), .A1(chain_end[6]), .S(test_mode), .X(scan_data[6]));
  sg13g2_mux2_1 u_scan_mux7 (.A0(link_data[7]), .A1(chain_end[7]), .S(test_mode), .X(scan_data[7]));
  sg13g2_mux2_1 u_scan_mux8 (.A0(link_data[8]), .A1(chain_end[8]), .S(test_mode), .X(scan_data[8]));
  sg13g2_mux2_1 u_scan_mux9 (.A0(link_data[9]), .A1(chain_end[9]), .S(test_mode), .X(scan_data[9]));
  sg13g2_mux2_1 u_scan_mux10 (.A0(link_data[10]), .A1(chain_end[10]), .S(test_mode), .X(scan_data[10]));
  sg13g2_mux2_1 u_scan_mux11 (.A0(link_data[11]), .A1(chain_end[11]), .S(test_mode), .X(scan_data[11]));
  sg13g2_mux2_1 u_scan_mux12 (.A0(link_data[12]), .A1(chain_end[12]), .S(test_mode), .X(scan_data[12]));
  sg13g2_mux2_1 u_scan_mux13 (.A0(link_data[13]), .A1(chain_end[13]), .S(test_mode), .X(scan_data[13]));
  sg13g2_mux2_1 u_scan_mux14 (.A0(link_data[14]), .A1(chain_end[14]), .S(test_mode), .X(scan_data[14]));
  sg13g2_mux2_1 u_scan_mux15 (.A0(link_data[15]), .A1(chain_end[15]), .S(test_mode), .X(scan_data[15]));

endmodule
