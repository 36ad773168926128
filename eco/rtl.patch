diff -ru a/rtl/aksu_luf.sv b/rtl/aksu_luf.sv
--- a/rtl/aksu_luf.sv
+++ b/rtl/aksu_luf.sv
@@ -104,6 +104,7 @@
   logic             core_busy;
   logic [1:0]       core_phase;
   logic             core_singular;
+  logic             core_factored;
   logic [3:0]       core_singular_col;
   logic [15:0][9:0] pivot_rows;
   logic [2:0]       done_event;
@@ -134,6 +135,7 @@
     .core_busy(core_busy),
     .core_phase(core_phase),
     .core_singular(core_singular),
+    .core_factored(core_factored),
     .core_singular_col(core_singular_col),
     .bank_busy(sts_busy),
     .pivot_rows(pivot_rows),
@@ -197,7 +199,8 @@
     .singular(core_singular),
     .singular_col(core_singular_col),
     .pivot_rows(pivot_rows),
-    .done_event(done_event)
+    .done_event(done_event),
+    .factored(core_factored)
   );
 
   // Load path
diff -ru a/rtl/luf_regfile.sv b/rtl/luf_regfile.sv
--- a/rtl/luf_regfile.sv
+++ b/rtl/luf_regfile.sv
@@ -29,6 +29,7 @@
   input  logic         core_busy,
   input  logic [1:0]   core_phase,
   input  logic         core_singular,
+  input  logic         core_factored,
   input  logic [3:0]   core_singular_col,
   input  logic [3:0]   bank_busy,
   input  logic [159:0] pivot_rows,
@@ -38,7 +39,7 @@
 
   localparam logic [1:0] OKAY = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
-  localparam logic [31:0] ID_VALUE = 32'h4C55_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4C55_4602;
 
   // Word addresses
   localparam logic [5:0] A_CTRL = 6'h00;
@@ -201,7 +202,7 @@
   logic [31:0] status_word;
   logic [9:0]  pivot_row;
 
-  assign status_word = {20'd0, bank_busy, 3'd0, !core_rst_n, core_singular, core_phase, core_busy};
+  assign status_word = {20'd0, bank_busy, 2'd0, core_factored, !core_rst_n, core_singular, core_phase, core_busy};
   assign pivot_row = pivot_rows[ar_word[3:0] * 10 +: 10];
   assign read_mapped = (ar_word <= A_ID) | (ar_word[5:4] == 2'b01);
 
diff -ru a/rtl/luf_sequencer.sv b/rtl/luf_sequencer.sv
--- a/rtl/luf_sequencer.sv
+++ b/rtl/luf_sequencer.sv
@@ -53,7 +53,8 @@
   output logic             singular,
   output logic [3:0]       singular_col,
   output logic [15:0][9:0] pivot_rows,
-  output logic [2:0]       done_event
+  output logic [2:0]       done_event,
+  output logic             factored
 );
 
   localparam logic [1:0] PH_IDLE = 2'd0;
@@ -431,4 +432,21 @@
   // clock edge samples it
   assign done_event = done_pulse | done_hold;
 
+  // The banks hold a finished factorization. The bit rises with the
+  // registered end pulse at the edge where a factor phase ends, and falls
+  // with the phase register at the edge where a load or a factor phase
+  // starts, so only core registers feed it. An unload keeps it, and the
+  // core reset clears it.
+  logic factored_q;
+
+  assign factored = done_pulse[1] | (factored_q & ((phase == PH_IDLE) | (phase == PH_UNLOAD)));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      factored_q <= 1'b0;
+    end else begin
+      factored_q <= factored;
+    end
+  end
+
 endmodule
