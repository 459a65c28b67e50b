diff -ru a/rtl/ovf_regs.sv b/rtl/ovf_regs.sv
--- a/rtl/ovf_regs.sv
+++ b/rtl/ovf_regs.sv
@@ -35,7 +35,7 @@
   localparam logic [7:0] ADDRESS_BANDS_HIGH = 8'h09;
 
   localparam logic [7:0] CHIP_ID = 8'h4F;
-  localparam logic [7:0] CHIP_REVISION = 8'h01;
+  localparam logic [7:0] CHIP_REVISION = 8'h03;
 
   typedef enum logic [1:0] {
     BUS_IDLE,
@@ -72,16 +72,18 @@
   logic [39:0]      row2_offset;
   logic [31:0]      row2_step;
 
-  logic [1:0]       irq_status;
-  logic [1:0]       irq_enable;
-  logic [1:0]       irq_set;
-  logic [1:0]       irq_clear;
-  logic [1:0]       irq_status_next;
-  logic [1:0]       irq_enable_next;
+  logic [2:0]       irq_status;
+  logic [2:0]       irq_enable;
+  logic [2:0]       irq_set;
+  logic [2:0]       irq_clear;
+  logic [2:0]       irq_status_next;
+  logic [2:0]       irq_enable_next;
 
   logic             busy_seen;
   logic             pending_seen;
   logic             bist_seen;
+  logic             bist_seen_previous;
+  logic             bist_end;
   logic             core_running_seen;
   logic             core_in_reset;
   logic             acknowledge_seen;
@@ -196,8 +198,8 @@
         read_value = {4'h0, bist_seen, core_in_reset, pending_seen, busy_seen};
         writable = 1'b0;
       end
-      ADDRESS_IRQ_STATUS: read_value = {6'h00, irq_status};
-      ADDRESS_IRQ_ENABLE: read_value = {6'h00, irq_enable};
+      ADDRESS_IRQ_STATUS: read_value = {5'h00, irq_status};
+      ADDRESS_IRQ_ENABLE: read_value = {5'h00, irq_enable};
       ADDRESS_COMMIT: read_value = 8'h00;
       ADDRESS_CONTROL: read_value = {7'h00, direction};
       ADDRESS_BACKGROUND: read_value = background;
@@ -345,18 +347,22 @@
   assign settings.background = background;
 
   // INTERRUPTS
-  // A status bit set and cleared in the same cycle stays set.
-  assign irq_set = {commit_reject, swath_done_event};
-  assign irq_clear = (register_write & (paddr == ADDRESS_IRQ_STATUS)) ? pwdata[1:0] : 2'b00;
+  // A status bit set and cleared in the same cycle stays set. BIST_END is set when the
+  // synchronized BIST status falls, so a hold shorter than the synchronizer may be missed.
+  assign bist_end = bist_seen_previous & !bist_seen;
+  assign irq_set = {bist_end, commit_reject, swath_done_event};
+  assign irq_clear = (register_write & (paddr == ADDRESS_IRQ_STATUS)) ? pwdata[2:0] : 3'b000;
   assign irq_status_next = (irq_status & ~irq_clear) | irq_set;
-  assign irq_enable_next = (register_write & (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[1:0] : irq_enable;
+  assign irq_enable_next = (register_write & (paddr == ADDRESS_IRQ_ENABLE)) ? pwdata[2:0] : irq_enable;
 
   always_ff @(posedge pclk or negedge presetn) begin
     if (!presetn) begin
-      irq_status <= 2'b00;
-      irq_enable <= 2'b00;
+      bist_seen_previous <= 1'b0;
+      irq_status <= 3'b000;
+      irq_enable <= 3'b000;
       irq <= 1'b0;
     end else begin
+      bist_seen_previous <= bist_seen;
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
       irq <= |(irq_status_next & irq_enable_next);
diff -ru a/rtl/ovf_tap.sv b/rtl/ovf_tap.sv
--- a/rtl/ovf_tap.sv
+++ b/rtl/ovf_tap.sv
@@ -23,7 +23,7 @@
   localparam logic [3:0] MBIST_CONTROL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h2A5E_A04F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h3A5E_A04F;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
 
   // CONTROLLER
