--- a/tests/overfall_tb.sv
+++ b/tests/overfall_tb.sv
@@ -82,11 +82,13 @@
   localparam logic [7:0] STATUS_BIST = 8'h08;
   localparam logic [7:0] IRQ_SWATH_DONE = 8'h01;
   localparam logic [7:0] IRQ_REJECT = 8'h02;
+  localparam logic [7:0] IRQ_BIST_END = 8'h04;
 
   // FIXED FIGURES
   localparam int COMMIT_WAIT_LIMIT = 12;
   localparam int STATUS_DELAY = 3;           // apb_pclk cycles for a core level to reach STATUS
-  localparam logic [31:0] IDCODE_VALUE = 32'h2A5E_A04F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3A5E_A04F;
+  localparam logic [7:0] REVISION_VALUE = 8'h03;
   localparam int BOUNDARY_LENGTH = 70;
   localparam int INPUT_CELLS = 40;
   localparam int OUTPUT_CELLS = 30;
@@ -1049,7 +1051,7 @@
     for (int address = 0; address < 256; address++)
       expected[address] = 8'h00;
     expected[REG_ID] = 8'h4F;
-    expected[REG_REVISION] = 8'h01;
+    expected[REG_REVISION] = REVISION_VALUE;
     expected[REG_STATUS] = STATUS_CORE_RESET;
     for (int address = 0; address < 256; address++)
       if (is_mapped(8'(address)))
@@ -1064,7 +1066,7 @@
         if (is_settings_register(8'(address)) || address == int'(REG_IRQ_ENABLE)) begin
           pattern = (round == 0) ? 8'hFF : (round == 1) ? 8'h00 : 8'(random_word());
           write_register(8'(address), pattern);
-          expected[address] = pattern & ((address == int'(REG_IRQ_ENABLE)) ? 8'h03 : settings_mask(8'(address)));
+          expected[address] = pattern & ((address == int'(REG_IRQ_ENABLE)) ? 8'h07 : settings_mask(8'(address)));
         end
       end
       for (int address = 0; address < 256; address++)
@@ -1093,6 +1095,13 @@
         expect_register(8'(address), expected[address], "after writes to unmapped and read-only addresses");
     expect_register(REG_IRQ_STATUS, 8'h00, "after writes that must change nothing");
 
+    // BIST_END is set only by a BIST release
+    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
+    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
+    expect_register(REG_IRQ_STATUS, 8'h00, "a write of 1 to BIST_END must not set it");
+    if (irq)
+      fail("irq high with IRQ_STATUS clear and BIST_END enabled");
+
     // COMMIT bit 0 clear commits nothing
     write_register(REG_IRQ_ENABLE, 8'h00);
     write_register(REG_BANDS_LOW, 8'h00);
@@ -1344,6 +1353,67 @@
     finish_swath(swath);
   endtask
 
+  // rst_n ends a BIST hold, which is reported once. A hold that ends while apb_presetn is low is not reported, and one
+  // that STATUS shows again after apb_presetn is.
+  task automatic episode_bist_end_by_resets();
+    $display("%0.3f ns: rst_n ends a BIST hold", $realtime);
+    clear_interrupts();
+    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
+    mbist_control(12'h000, 1'b1);
+    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core");
+    expect_register(REG_IRQ_STATUS, 8'h00, "while BIST holds the core");
+    #(random_below(5000) * 1.0);
+    pulse_core_reset(RESET_MINIMUM);
+    wait_status(8'hFF, 8'h00, 40, "an idle core after rst_n ended BIST");
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after rst_n ended a BIST hold");
+    if (!irq)
+      fail("irq low with BIST_END set and enabled");
+    mbist_control(12'h000, 1'b0);
+    repeat (STATUS_DELAY + 1)
+      @(negedge apb_pclk);
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "BIST_END is set once for each hold");
+
+    // The hold ends while apb_presetn is low, and the reset also clears the BIST_END left from rst_n.
+    $display("%0.3f ns: BIST hold ends during apb_presetn", $realtime);
+    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE | IRQ_REJECT | IRQ_BIST_END);
+    mbist_control(12'h000, 1'b1);
+    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core again");
+    apb_reset_start = $realtime;
+    apb_presetn = 1'b0;
+    #1.0;
+    if (irq)
+      fail("irq high during apb_presetn");
+    mbist_control(12'h000, 1'b0);
+    #(RESET_MINIMUM * 2.0);
+    apb_presetn = 1'b1;
+    resets_first_cycle_checks(1'b0, 1'b1, 1'b0);
+    wait_status(8'hFF, 8'h00, 40, "an idle core after BIST ended during apb_presetn");
+    repeat (STATUS_DELAY + 1)
+      @(negedge apb_pclk);
+    expect_register(REG_IRQ_ENABLE, 8'h00, "after apb_presetn");
+    expect_register(REG_IRQ_STATUS, 8'h00, "a BIST hold that ends during apb_presetn must not be reported");
+    if (irq)
+      fail("irq high after apb_presetn");
+
+    // apb_presetn in the middle of a hold that goes on after it
+    $display("%0.3f ns: apb_presetn within a BIST hold", $realtime);
+    mbist_control(12'h000, 1'b1);
+    wait_status(STATUS_BIST, STATUS_BIST, 100, "BIST to hold the core a third time");
+    apb_reset_start = $realtime;
+    apb_presetn = 1'b0;
+    wait_apb_reset_length();
+    apb_presetn = 1'b1;
+    resets_first_cycle_checks(1'b0, 1'b1, 1'b0);
+    wait_status(STATUS_BIST, STATUS_BIST, 10, "STATUS to show the hold after apb_presetn");
+    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
+    mbist_control(12'h000, 1'b0);
+    wait_status(8'hFF, 8'h00, 40, "an idle core after BIST");
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "a hold that STATUS shows after apb_presetn is reported");
+    if (!irq)
+      fail("irq low with BIST_END set and enabled");
+    clear_interrupts();
+  endtask
+
   // rst_n lands at each clk_core cycle of a commit handshake, half of the offsets in each seed.
   task automatic sweep_core_reset_over_commit(input int swath, input int offsets);
     bit accepted;
@@ -1480,6 +1550,7 @@
     episode_apb_reset_with_pending(0);
     episode_tap_reset_mid_swath(1);
     episode_all_resets(random_below(2));
+    episode_bist_end_by_resets();
 
     // resets across transfers between clocks
     start_swath(0, 1'b1);
@@ -1626,6 +1697,65 @@
       fail($sformatf("fail flags %b with injection %b", status[13:2], inject));
     mbist_control(12'h000, 1'b0);
     wait_status(STATUS_BIST, 8'h00, 100, "BIST to release the core");
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after a run with injected fails");
+    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
+  endtask
+
+  // SHORT BIST HOLDS
+  // jtag_trst_n falls at most five clk_core periods after the update that starts a run, so the run ends in Request,
+  // Hold or Settle and holds the core for at most eight periods (70 ns), under two apb_pclk periods. BIST_END may then
+  // be set or not. A STATUS read that shows the hold makes it certain.
+  task automatic mbist_short_hold(input real delay);
+    logic [7:0] value;
+    bit unused;
+    bit shown;
+    bit ended;
+    if (tap_instruction != IR_MBIST_CONTROL)
+      tap_instruction_load(IR_MBIST_CONTROL);
+    shown = 1'b0;
+    ended = 1'b0;
+    fork
+      begin
+        // run = 1 up to the update edge
+        tck_cycle(1'b1, 1'b0, unused);
+        tck_cycle(1'b0, 1'b0, unused);
+        tck_cycle(1'b0, 1'b0, unused);
+        for (int i = 0; i < 13; i++)
+          tck_cycle(i == 12, i == 0, unused);
+        tck_cycle(1'b1, 1'b0, unused);
+        @(negedge jtag_tck);
+        jtag_tms = 1'b0;
+        #(delay);
+        jtag_trst_n = 1'b0;
+        #(RESET_MINIMUM);
+        jtag_trst_n = 1'b1;
+        tap_instruction = IR_IDCODE;
+        tap_idle(1);
+        ended = 1'b1;
+      end
+      while (!ended) begin
+        read_register(REG_STATUS, value);
+        if ((value & STATUS_BIST) != 0)
+          shown = 1'b1;
+      end
+    join
+
+    repeat (STATUS_DELAY + 1)
+      @(negedge apb_pclk);
+    read_register(REG_IRQ_STATUS, value);
+    $display("%0.3f ns: run ended by jtag_trst_n %0.3f ns after its update, hold seen in STATUS %b, BIST_END %b",
+             $realtime, delay, shown, value[2]);
+    if ((value & ~IRQ_BIST_END) != 8'h00)
+      fail($sformatf("IRQ_STATUS reads %02h after a short BIST hold", value));
+    if (shown && value != IRQ_BIST_END)
+      fail("STATUS showed a BIST hold, but BIST_END is clear after it");
+    if (irq !== (value == IRQ_BIST_END))
+      fail($sformatf("irq is %b with IRQ_STATUS %02h and BIST_END enabled", irq, value));
+    if (value != 8'h00) begin
+      write_register(REG_IRQ_STATUS, IRQ_BIST_END);
+      expect_register(REG_IRQ_STATUS, 8'h00, "BIST_END is set once for each hold");
+    end
+    expect_register(REG_STATUS, 8'h00, "an idle core after a short BIST hold");
   endtask
 
   // The functional clocks stop before test_mode changes, and test_clk stays low, so no domain sees an edge.
@@ -1702,8 +1832,33 @@
       fail($sformatf("STATUS reads %02h after BIST is done and before run is cleared", register));
     mbist_control(12'h000, 1'b0);
     wait_status(8'hFF, 8'h00, 100, "an idle core after BIST");
+
+    // BIST_END masked, enabled and cleared
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after BIST released the core");
+    if (irq)
+      fail("irq high with BIST_END set and IRQ_ENABLE clear");
+    write_register(REG_IRQ_ENABLE, IRQ_SWATH_DONE | IRQ_REJECT);
+    @(negedge apb_pclk);
+    if (irq)
+      fail("irq high with BIST_END set and only SWATH_DONE and REJECT enabled");
+    write_register(REG_IRQ_ENABLE, IRQ_BIST_END);
+    @(negedge apb_pclk);
+    if (!irq)
+      fail("irq low with BIST_END set and enabled");
+    write_register(REG_IRQ_STATUS, 8'h00);
+    write_register(REG_IRQ_STATUS, IRQ_SWATH_DONE | IRQ_REJECT);
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "writing 0 or the other bits must not clear BIST_END");
+    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
+    @(negedge apb_pclk);
+    if (irq)
+      fail("irq high after BIST_END was cleared");
+    expect_register(REG_IRQ_STATUS, 8'h00, "after clearing BIST_END");
+
     start_swath(1, 1'b1);
     finish_swath(1);
+    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "BIST_END is set once for each run");
+    if (irq)
+      fail("irq high with SWATH_DONE set and only BIST_END enabled");
     clear_interrupts();
 
     // injected fails, each memory flagged alone
@@ -1737,8 +1892,18 @@
     jtag_trst_n = 1'b1;
     resets_first_cycle_checks(1'b0, 1'b0, 1'b1);
     wait_status(8'hFF, 8'h00, 100, "an idle core after jtag_trst_n ended BIST");
+    expect_register(REG_IRQ_STATUS, IRQ_BIST_END, "after jtag_trst_n ended a BIST run");
+    if (!irq)
+      fail("irq low with BIST_END set and enabled");
+    write_register(REG_IRQ_STATUS, IRQ_BIST_END);
+
+    // runs ended by jtag_trst_n in their first cycles
+    for (int step = 0; step < 5; step++)
+      mbist_short_hold((1.0 + 0.8 * (step + random_below(1000) / 1000.0)) * core_period);
+
     start_swath(0, 1'b1);
     finish_swath(0);
+    expect_register(REG_IRQ_STATUS, IRQ_SWATH_DONE, "after the last swath");
   endtask
 
   // SCAN HOLD RUN
