--- a/rtl/ovf_pkg.sv
+++ b/rtl/ovf_pkg.sv
@@ -31,6 +31,7 @@
 
   // PAGE TILE DESCRIPTOR
   typedef struct packed {
+    logic        mirror;         // page column mirrored after the turn
     logic        empty;          // position with no page tile
     logic        position_first; // first page tile of its position
     logic        position_last;  // last page tile of its position
--- a/rtl/ovf_seq.sv
+++ b/rtl/ovf_seq.sv
@@ -63,6 +63,7 @@
   logic [3:0]              pair_first;
   logic [3:0]              pair_last;
   logic [1:0]              turn;
+  logic                    mirror;
   logic [1:0]              rule;
   logic [3:0]              pair_index;
   logic [4:0]              row_index;
@@ -260,6 +261,7 @@
       pair_first <= 4'd0;
       pair_last <= 4'd0;
       turn <= 2'd0;
+      mirror <= 1'b0;
       rule <= 2'd0;
       pair_index <= 4'd0;
       row_index <= 5'd0;
@@ -293,6 +295,7 @@
         pair_first <= word_data[3:0];
         pair_last <= word_data[7:4];
         turn <= word_data[9:8];
+        mirror <= word_data[12];
         rule <= word_data[11:10];
       end
 
@@ -324,8 +327,9 @@
     end else begin
       next_tile.position_first = first_tile;
       next_tile.position_last = last_tile;
-      next_tile.swath_last = last_position & last_band & last_tile;
+      next_tile.swath_last = last_position & last_band;
       next_tile.turn = turn;
+      next_tile.mirror = mirror;
       next_tile.rule = rule;
       next_tile.pair_first = pair_first;
       next_tile.pair_last = pair_last;
--- a/rtl/ovf_tap.sv
+++ b/rtl/ovf_tap.sv
@@ -23,7 +23,7 @@
   localparam logic [3:0] MBIST_CONTROL = 4'b1000;
   localparam logic [3:0] MBIST_STATUS = 4'b1001;
 
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_A04F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5E_A04F;
   localparam logic [3:0] IR_CAPTURE = 4'b0101;
 
   // CONTROLLER
--- a/rtl/ovf_xpose.sv
+++ b/rtl/ovf_xpose.sv
@@ -235,11 +235,12 @@
   // QUARTER TURN
 
   // Sheet (r, c) takes page (r, c), (31-c, r), (31-r, 31-c) or (c, 31-r) for turns 0 to 3, and 31 - x is ~x.
+  // A mirror then takes page column 31 - pc.
   assign column_even = {sheet_pair, 1'b0};
   assign column_odd = {sheet_pair, 1'b1};
   assign swap = issue_tile.turn[0];
   assign row_invert = issue_tile.turn[0] ^ issue_tile.turn[1];
-  assign column_invert = issue_tile.turn[1];
+  assign column_invert = issue_tile.turn[1] ^ issue_tile.mirror;
 
   assign page_row_even = (swap ? column_even : sheet_row) ^ {5{row_invert}};
   assign page_row_odd = (swap ? column_odd : sheet_row) ^ {5{row_invert}};
