// Scan flush and group capture on the final netlist, against the scan chain description.
`timescale 1ns/1ps

module scan_tb;

  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        test_se = 1'b0;
  logic [15:0] li_data = '0;
  wire  [15:0] lo_data;
  wire         jtag_tdo;

  overfall dut (
    .clk_core    (1'b0),
    .rst_n       (1'b1),
    .li_clk      (1'b0),
    .li_valid    (1'b0),
    .li_data     (li_data),
    .li_ready    (),
    .lo_clk      (),
    .lo_valid    (),
    .lo_data     (lo_data),
    .lo_ready    (1'b0),
    .apb_pclk    (1'b0),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (8'h00),
    .apb_pwdata  (8'h00),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .irq         (),
    .jtag_tck    (1'b0),
    .jtag_tms    (1'b1),
    .jtag_tdi    (1'b0),
    .jtag_tdo    (jtag_tdo),
    .jtag_trst_n (1'b0),
    .test_clk    (test_clk),
    .test_mode   (test_mode),
    .test_se     (test_se)
  );

  `include "chains.svh"

  int errors = 0;

  function automatic int group_of(int flop);
    for (int chain = 0; chain < 16; chain++) begin
      if (flop < first_flop[chain + 1]) begin
        return chain / 4;
      end
    end
    return -1;
  endfunction

  // ONE GROUP EDGE
  // The group's four scan inputs change in the low phase before its edge, and its four scan outputs are read just
  // before the edge.
  task automatic group_edge(input int group, input logic [3:0] scan_in, output logic [3:0] scan_out);
    li_data[4 * group +: 4] = scan_in;
    #4;
    scan_out = lo_data[4 * group +: 4];
    #1 test_clk = 1'b1;
    #5 test_clk = 1'b0;
  endtask

  task automatic shift_cycle(input logic [15:0] scan_in, output logic [15:0] scan_out);
    logic [3:0] seen;
    for (int group = 0; group < 4; group++) begin
      group_edge(group, scan_in[4 * group +: 4], seen);
      scan_out[4 * group +: 4] = seen;
    end
  endtask

  logic [15:0] stream_in [];
  logic [15:0] stream_out [];
  logic [15:0] unused;
  logic [FLOPS-1:0] q_before;
  logic [FLOPS-1:0] d_before;
  logic [FLOPS-1:0] q_after;
  int order_errors [16];
  int cycles;
  int mismatches;
  int changed;
  int position;

  initial begin
    void'($urandom(20261223));

    // DESCRIPTION
    for (int chain = 0; chain < 16; chain++) begin
      if (declared_length[chain] != listed_length[chain]) begin
        $display("ERROR chain %0d: the description gives length %0d and lists %0d flops", chain,
          declared_length[chain], listed_length[chain]);
        errors++;
      end
    end

    // TEST MODE
    // The phase counter is held at zero while test_mode is low, so the first edge goes to group 0. Each group takes
    // test_se on its first edge and shifts from its second.
    #20 test_mode = 1'b1;
    #20 test_se = 1'b1;
    shift_cycle('0, unused);

    // FLUSH
    // test_se falls before the last cycle, so every group registers the capture enable while it still shifts.
    cycles = 2 * LONGEST + 16;
    stream_in = new[cycles];
    stream_out = new[cycles];
    order_errors = '{default: 0};
    for (int cycle = 0; cycle < cycles; cycle++) begin
      stream_in[cycle] = 16'($urandom());
      if (cycle == cycles - 1) begin
        test_se = 1'b0;
      end
      shift_cycle(stream_in[cycle], stream_out[cycle]);

      // Once the chains are full, the flop at position p holds the bit shifted in p cycles ago.
      if (cycle >= LONGEST) begin
        for (int chain = 0; chain < 16; chain++) begin
          for (int flop = first_flop[chain]; flop < first_flop[chain + 1]; flop++) begin
            if (flop_q[flop] !== stream_in[cycle - (flop - first_flop[chain])][chain]) begin
              order_errors[chain]++;
            end
          end
        end
      end
    end
    for (int chain = 0; chain < 16; chain++) begin
      mismatches = 0;
      for (int cycle = declared_length[chain]; cycle < cycles; cycle++) begin
        if (stream_out[cycle][chain] !== stream_in[cycle - declared_length[chain]][chain]) begin
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        $display("ERROR chain %0d: %0d of %0d flushed bits wrong at length %0d", chain, mismatches,
          cycles - declared_length[chain], declared_length[chain]);
        errors++;
      end
    end

    // ORDER
    for (int chain = 0; chain < 16; chain++) begin
      if (order_errors[chain] > 0) begin
        $display("ERROR chain %0d: %0d flop states differ from their place in the description", chain,
          order_errors[chain]);
        errors++;
      end
    end

    // CAPTURE
    // test_se is high again, and each group captures on its next edge, group 0 first.
    test_se = 1'b1;
    for (int group = 0; group < 4; group++) begin
      #4;
      q_before = flop_q;
      d_before = flop_d;
      #1 test_clk = 1'b1;
      #1;
      q_after = flop_q;
      mismatches = 0;
      changed = 0;
      for (int flop = 0; flop < FLOPS; flop++) begin
        if (group_of(flop) == group) begin
          if (q_after[flop] !== d_before[flop]) begin
            mismatches++;
          end
          if (d_before[flop] !== q_before[flop]) begin
            changed++;
          end
        end else if (q_after[flop] !== q_before[flop]) begin
          mismatches++;
        end
      end
      $display("capture group %0d: %0d flops, %0d changed, %0d wrong", group,
        first_flop[4 * group + 4] - first_flop[4 * group], changed, mismatches);
      if (mismatches > 0 || changed == 0) begin
        errors++;
      end
      #4 test_clk = 1'b0;
    end

    // UNLOAD
    q_after = flop_q;
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      shift_cycle(16'($urandom()), stream_out[cycle]);
    end
    for (int chain = 0; chain < 16; chain++) begin
      mismatches = 0;
      for (int cycle = 0; cycle < declared_length[chain]; cycle++) begin
        position = first_flop[chain] + declared_length[chain] - 1 - cycle;
        if (position >= first_flop[chain + 1] || stream_out[cycle][chain] !== q_after[position]) begin
          mismatches++;
        end
      end
      if (mismatches > 0) begin
        $display("ERROR chain %0d: %0d of %0d unloaded bits differ from the captured state", chain, mismatches,
          declared_length[chain]);
        errors++;
      end
    end

    $display("flops %0d, shift cycles %0d, errors %0d", FLOPS, cycles + LONGEST + 1, errors);
    if (errors == 0) begin
      $display("SCAN SIM PASS");
    end else begin
      $display("SCAN SIM FAIL");
    end
    $finish;
  end

endmodule
