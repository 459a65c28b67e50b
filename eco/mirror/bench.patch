--- a/tests/overfall_tb.sv
+++ b/tests/overfall_tb.sv
@@ -86,7 +86,7 @@
   // FIXED FIGURES
   localparam int COMMIT_WAIT_LIMIT = 12;
   localparam int STATUS_DELAY = 3;           // apb_pclk cycles for a core level to reach STATUS
-  localparam logic [31:0] IDCODE_VALUE = 32'h1A5E_A04F;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2A5E_A04F;
   localparam int BOUNDARY_LENGTH = 70;
   localparam int INPUT_CELLS = 40;
   localparam int OUTPUT_CELLS = 30;
@@ -377,6 +377,12 @@
   endtask
 
   // CASE FILES
+  function automatic string case_folder(input string name);
+    if (name == "mirror")
+      return "eco/mirror/cases/";
+    return "tests/cases/";
+  endfunction
+
   function automatic int band_length(input int first);
     int index;
     int tiles;
@@ -410,10 +416,10 @@
     logic [7:0] address;
     int bands;
     int length;
-    folder = {"tests/cases/", name, "/"};
+    folder = {case_folder(name), name, "/"};
     file = $fopen({folder, "counts.hex"}, "r");
     if (file == 0) begin
-      fail({"case ", name, " is missing from tests/cases"});
+      fail({"case ", name, " is missing from ", case_folder(name)});
       return;
     end
     $fclose(file);
@@ -1958,8 +1964,8 @@
     fork
       begin
         #100.0;
-        link_checks_on = test_name inside {"workload", "workload_negative", "turns", "residues", "backpressure",
-                                           "overwrite", "registers", "resets", "mbist"};
+        link_checks_on = test_name inside {"workload", "workload_negative", "turns", "mirror", "residues",
+                                           "backpressure", "overwrite", "registers", "resets", "mbist"};
         forward_checks_on = link_checks_on;
       end
     join_none
@@ -1968,6 +1974,7 @@
       "workload": run_case("workload_pos45", 1'b1, 0);
       "workload_negative": run_case("workload_neg45", 1'b1, 0);
       "turns": run_case("turns", 1'b0, 0);
+      "mirror": run_case("mirror", 1'b0, 0);
       "residues": run_case("residues", 1'b0, 0);
       "backpressure": run_case("small", 1'b0, 1);
       "overwrite": begin
