--- a/tests/xprop/reset_xprop_tb.sv
+++ b/tests/xprop/reset_xprop_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] A_STATUS = 8'h04;
   localparam logic [7:0] A_IRQ_STATUS = 8'h08;
   localparam logic [7:0] A_ID = 8'h14;
-  localparam logic [31:0] ID_VALUE = 32'h4C55_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4C55_4602;
 
   logic clk;
   logic axil_clk;
@@ -236,6 +236,12 @@
       error_count++;
       $display("[%0d] ERROR read of %s returned 0x%08h with response %b", core_edges, name, data, response);
     end
+
+    // No factorization runs here, so FACTORED must read 0 after every reset
+    if (address == A_STATUS && data[5] !== 1'b0) begin
+      error_count++;
+      $display("[%0d] ERROR %s shows FACTORED (%b) with no factorization run", core_edges, name, data[5]);
+    end
   endtask
 
   // Assert one reset pin for some cycles and release it
