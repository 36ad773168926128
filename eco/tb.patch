diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -10,22 +10,25 @@
 Files
 -----
 
-==========================  ==================================================
-File                        Content
-==========================  ==================================================
-``aksu_luf_tb.sv``          clocks, resets, the design, the monitors, the
-                            workload and case tests
-``aksu_luf_tb_pkg.sv``      register map, field masks, time limits and the
-                            random generator
-``aksu_luf_tb_tasks.svh``   AXI4-Lite and stream tasks, phases, case files and
-                            comparisons
-``aksu_luf_tb_axi.svh``     the register file test
-``aksu_luf_tb_resets.svh``  the reset tests and the identity panel
-``aksu_luf_tb_sparse.svh``  sparse panels and their expected factorization
-``aksu_luf_tb.f``           file list for the simulators, from the project's
-                            root
-``macros/``                 simulation models of the two SRAM macros
-==========================  ==================================================
+============================  ================================================
+File                          Content
+============================  ================================================
+``aksu_luf_tb.sv``            clocks, resets, the design, the monitors, the
+                              workload and case tests
+``aksu_luf_tb_pkg.sv``        register map, field masks, time limits and the
+                              random generator
+``aksu_luf_tb_model.svh``     the phase state model, which gives what
+                              ``STATUS`` must show at each edge
+``aksu_luf_tb_tasks.svh``     AXI4-Lite and stream tasks, phases, case files
+                              and comparisons
+``aksu_luf_tb_axi.svh``       the register file test
+``aksu_luf_tb_resets.svh``    the reset tests and the identity panel
+``aksu_luf_tb_sparse.svh``    sparse panels and their expected factorization
+``aksu_luf_tb_factored.svh``  the test of the FACTORED bit
+``aksu_luf_tb.f``             file list for the simulators, from the
+                              project's root
+``macros/``                   simulation models of the two SRAM macros
+============================  ================================================
 
 Running
 -------
@@ -44,9 +47,11 @@
 Plusarg            Meaning
 =================  ==========================================================
 ``+test=NAME``     ``workload``, ``cases``, ``sparse``, ``axi``,
-                   ``core_reset``, ``axil_reset`` or ``column_reset``
+                   ``core_reset``, ``axil_reset``, ``column_reset`` or
+                   ``factored``
 ``+cases=A,B``     cases for ``+test=cases``, run one after another
-``+case=NAME``     the case that the reset tests finish with
+``+case=NAME``     the case that the reset tests and the ``factored`` run
+                   finish with
 ``+panels=N``      sparse panels for ``+test=sparse`` (default 4)
 ``+stall=P``       percentage of cycles in which ``ld_valid`` or ``ul_ready``
                    is held low
@@ -62,8 +67,9 @@
 Runs
 ----
 
-The sign-off runs the bench once for each of these lines, all of them
-together in about 16 seconds of processor time in Verilator::
+The sign-off runs the bench once for each of these lines. On the release
+1.2 RTL the sign-off command's bench check measured 8.6 seconds of
+simulation in Verilator for all of them together::
 
     +test=workload
     +test=cases +cases=piv_banks,piv_same,piv_diag,scaled
@@ -75,6 +81,7 @@
     +test=axil_reset +case=special
     +test=sparse +panels=4 +seed=11
     +test=column_reset +case=workload
+    +test=factored
 
 ==============  ==============================================================
 Run             What it checks
@@ -108,6 +115,12 @@
                 columns 1, 6, 11 and 15 of the identity panel, the panel
                 unloaded unchanged after each column's resets, then a whole
                 case
+factored        FACTORED after reset, a load, a factor, an unload and a
+                second load, through a second factor of a factored panel,
+                through ``axil_rst_n`` alone, and through ``rst_n`` after a
+                factor and in mid-factor, read at the edges where it changes
+                and in the first cycle after each reset, then a whole case,
+                and the ``ID`` value
 ==============  ==============================================================
 
 Checks in every run
@@ -131,6 +144,8 @@
                      response codes OKAY or SLVERR
 either reset         no ready, valid or interrupt output high while its
                      domain is held in reset
+``STATUS``           every read made while the bench waits for a phase to
+                     end equals the phase state model
 ===================  ========================================================
 
 A domain counts as held in reset from the third edge after its pin falls to
@@ -139,6 +154,84 @@
 edge after the pin rises, the first edge at which the domain has surely left
 reset.
 
+Phase state model
+-----------------
+
+The bench keeps a model of the core state that ``STATUS`` shows (BUSY,
+PHASE, SINGULAR, CORE_RESET and FACTORED) and changes it at the core edge
+where each of its own actions takes effect. A ``STATUS`` read takes its data
+at the register edge after its address is accepted and returns the state
+held just before that edge, so the bench compares it with the model there.
+The model reads nothing inside the design:
+
+=====================  ======================================================
+Event                  Change in the model
+=====================  ======================================================
+``CTRL`` write, OKAY   the phase starts at the third core edge after the
+                       write's handshakes, because the register file takes
+                       the write at the next register edge and the core the
+                       start at its own edge after that. A load or factor
+                       clears FACTORED, and a factor clears SINGULAR.
+phase end              the done bit is set at the first register edge after
+                       the core edge that ends the phase. A factor end sets
+                       FACTORED, and SINGULAR to the value the panel gives.
+``rst_n`` falls        CORE_RESET shows from the second core edge after the
+                       pin, the core state clears one edge later and the
+                       bank busy bits one edge after that
+``rst_n`` rises        CORE_RESET clears at the second core edge after the
+                       pin
+``axil_rst_n``         no change
+=====================  ======================================================
+
+Until its interrupt, the end of a phase is known only from the reads. A read
+that shows the phase running places the end at or after its edge, and one
+that shows it ended places the end before. The interrupt, the next start or
+a core reset must then agree with every such read, so the model fails a
+read that sees the phase end on the wrong side of its interrupt. The bank
+busy bits are left out while a factor phase runs, and SINGULAR while a
+factor phase runs on a panel with a zero pivot or on a panel whose result
+the run does not know. The checks written before the model compare their
+own bits as they always did, and FACTORED with the model.
+
+FACTORED run
+------------
+
+The ``factored`` run loads the identity panel (section Identity panel), so
+every factor phase gives the same result in the same number of cycles. It
+takes that number from its first factor phase and times its reads from it.
+It ends with the case of ``+case``, loaded and factored twice, and reads
+at the interrupt's edge of the second factor phase. A register edge falls
+on every other core edge, and these reads take their data at exactly the
+edges named:
+
+===============================================  ==========================
+Data taken at                                    ``STATUS`` must show
+===============================================  ==========================
+two core edges after the handshakes of the       BUSY 0, FACTORED 1
+``CTRL`` write that starts a load on a factored
+panel
+four core edges after the handshakes of the      BUSY 1, PHASE 2,
+``CTRL`` write that starts a factor on a         FACTORED 0
+factored panel
+the register edge before the factor's            BUSY 1, PHASE 2,
+interrupt, where the factor phase ends           FACTORED 0
+the interrupt's register edge                    BUSY 0, FACTORED 1
+two core edges after the first edge that         CORE_RESET 1 beside the
+samples ``rst_n`` low, where the core clears     old BUSY, PHASE and
+                                                 FACTORED
+four core edges after that first edge            CORE_RESET 1, the rest 0
+the first register edge after CORE_RESET falls   0
+===============================================  ==========================
+
+A phase starts at the core edge between two register edges, so no read can
+take its data at the edge that clears FACTORED, and the two reads around
+that edge stand for it. Where a factor phase ends depends on the panel. The
+identity panel's ends on a register edge, so the read before the interrupt
+takes its data at the edge that sets FACTORED. The ``piv_banks`` case's
+ends between two register edges, so the read at its interrupt follows the
+end by one core edge. The reads of both kinds are needed to fix the edge
+that sets the bit.
+
 Sparse panels
 -------------
 
diff -ruN a/tb/aksu_luf_tb.sv b/tb/aksu_luf_tb.sv
--- a/tb/aksu_luf_tb.sv
+++ b/tb/aksu_luf_tb.sv
@@ -176,6 +176,7 @@
   longint unload_phase_cycles;
   bit bank_busy_seen;
 
+  `include "aksu_luf_tb_model.svh"
   `include "aksu_luf_tb_tasks.svh"
 
   // Read the plusargs
@@ -280,6 +281,7 @@
     unload_cycles = 0;
     unload_phase_cycles = 0;
     bank_busy_seen = 1'b0;
+    model_init();
   endtask
 
   // Drive both clocks
@@ -611,6 +613,7 @@
     axil_pin_low = 1'b0;
     core_release_edge = core_edges + 1;
     axil_release_edge = axil_edges + 1;
+    model_core_release(core_release_edge);
     note("both resets released");
     axil_wait(3);
   endtask
@@ -645,6 +648,7 @@
   `include "aksu_luf_tb_axi.svh"
   `include "aksu_luf_tb_resets.svh"
   `include "aksu_luf_tb_sparse.svh"
+  `include "aksu_luf_tb_factored.svh"
 
   // Run the test named by +test
   initial begin : main
@@ -673,6 +677,8 @@
       test_axil_reset();
     else if (test_name == "column_reset")
       test_column_reset();
+    else if (test_name == "factored")
+      test_factored();
     else
       fail($sformatf("no test named %s", test_name));
     end_bench();
diff -ruN a/tb/aksu_luf_tb_axi.svh b/tb/aksu_luf_tb_axi.svh
--- a/tb/aksu_luf_tb_axi.svh
+++ b/tb/aksu_luf_tb_axi.svh
@@ -100,7 +100,7 @@
   // Check the reset values
   note("axi: reset values");
   reg_expect(REG_CTRL, 32'h0);
-  reg_expect(REG_STATUS, 32'h0);
+  status_expect("STATUS after reset", 32'h0);
   reg_expect(REG_IRQ_STATUS, 32'h0);
   reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
   reg_expect(REG_SINGULAR_COL, 32'h0);
@@ -118,7 +118,7 @@
   end
   reg_expect(REG_IRQ_STATUS, 32'h0);
   reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
-  reg_expect(REG_STATUS, 32'h0);
+  status_expect("STATUS after the unmapped accesses", 32'h0);
 
   // Write the read-only registers
   note("axi: writes to read-only registers");
@@ -127,7 +127,7 @@
   reg_write(REG_ID, 32'h0, 4'hF, RESP_SLVERR);
   reg_write(REG_PIVOT, 32'h3FF, 4'hF, RESP_SLVERR);
   reg_write(REG_PIVOT + 8'd60, 32'h3FF, 4'hF, RESP_SLVERR);
-  reg_expect(REG_STATUS, 32'h0);
+  status_expect("STATUS after writes to read-only registers", 32'h0);
   reg_expect(REG_SINGULAR_COL, 32'h0);
   reg_expect(REG_ID, ID_VALUE);
   reg_expect(REG_PIVOT, 32'h0);
@@ -249,7 +249,7 @@
   reg_write(REG_CTRL, CTRL_LOAD, 4'h0);
   reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'hE);
   core_wait(16);
-  reg_expect(REG_STATUS, 32'h0);
+  status_expect("STATUS after CTRL writes that start nothing", 32'h0);
   reg_expect(REG_IRQ_STATUS, 32'h0);
 
   // Write CTRL with several bits
@@ -271,7 +271,7 @@
   reg_write(REG_CTRL, CTRL_LOAD | CTRL_FACTOR | CTRL_UNLOAD, 4'hF, RESP_SLVERR);
   reg_expect(REG_IRQ_STATUS, IRQ_START_ERROR);
   core_wait(16);
-  reg_expect(REG_STATUS, 32'h0);
+  status_expect("STATUS after refused CTRL writes", 32'h0);
   reg_write(REG_IRQ_STATUS, IRQ_START_ERROR);
 
   // Start phases while the load runs
@@ -280,12 +280,12 @@
   load_restart(0, 1'b1);
   start_phase(CTRL_LOAD, accept_edge);
   core_wait(8);
-  reg_expect(REG_STATUS, STATUS_BUSY | 32'(PHASE_LOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS during the load", STATUS_BUSY | 32'(PHASE_LOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_write(REG_CTRL, CTRL_FACTOR, 4'hF, RESP_SLVERR);
   reg_write(REG_CTRL, CTRL_UNLOAD, 4'hF, RESP_SLVERR);
   reg_write(REG_CTRL, CTRL_LOAD, 4'hF, RESP_SLVERR);
   reg_expect(REG_IRQ_STATUS, IRQ_START_ERROR);
-  reg_expect(REG_STATUS, STATUS_BUSY | 32'(PHASE_LOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS after refused starts during the load", STATUS_BUSY | 32'(PHASE_LOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_write(REG_IRQ_STATUS, IRQ_START_ERROR);
   expect_irq(1'b0, 4, "START_ERROR cleared during the load");
 
@@ -296,7 +296,7 @@
   wait_load_beats(PANEL_BEATS, LOAD_TIMEOUT);
   reg_write(REG_IRQ_STATUS, IRQ_LOAD_DONE);
   reg_expect(REG_IRQ_STATUS, 32'h0);
-  reg_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS after the load", 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
 
   // Unload before factoring with UNLOAD_DONE masked
   note("axi: unload before factoring with UNLOAD_DONE masked");
@@ -304,12 +304,12 @@
   unload_restart(0);
   start_phase(CTRL_UNLOAD, accept_edge);
   core_wait(8);
-  reg_expect(REG_STATUS, STATUS_BUSY | 32'(PHASE_UNLOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS during the unload", STATUS_BUSY | 32'(PHASE_UNLOAD << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   wait_unload_beats(PANEL_BEATS, UNLOAD_TIMEOUT);
   axil_wait(100);
   expect_irq(1'b0, 0, "UNLOAD_DONE set but masked");
   reg_expect(REG_IRQ_STATUS, IRQ_UNLOAD_DONE);
-  reg_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS after the unload", 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_write(REG_IRQ_ENABLE, IRQ_LOAD_DONE | IRQ_FACTOR_DONE | IRQ_START_ERROR);
   expect_irq(1'b0, 4, "UNLOAD_DONE set, other bits enabled");
   reg_write(REG_IRQ_ENABLE, IRQ_UNLOAD_DONE);
diff -ruN a/tb/aksu_luf_tb_factored.svh b/tb/aksu_luf_tb_factored.svh
--- a/tb/aksu_luf_tb_factored.svh
+++ b/tb/aksu_luf_tb_factored.svh
@@ -0,0 +1,242 @@
+// Aksu-LUF testbench: FACTORED test
+
+// Read STATUS with the address offered at once, so that it is accepted at
+// the next register edge from any drive point
+task automatic status_read_next(output logic [31:0] status, output longint data_edge);
+  logic [1:0] response;
+  longint accept_edge;
+  fork
+    axil_send_read_address(REG_STATUS, 0, accept_edge);
+    axil_take_read_data(status, response);
+  join
+  expect_response("read of STATUS", response, RESP_OKAY);
+  data_edge = accept_edge + READ_EDGES;
+endtask
+
+// Compare a STATUS read with the model, and its phase bits with the case
+task automatic expect_phase_bits(input string what, input logic [31:0] status, input longint data_edge,
+                                 input logic [31:0] expected);
+  note($sformatf("%s: 0x%08h, data taken at cycle %0d", what, status, data_edge));
+  model_compare(what, status, data_edge);
+  expect_word(what, status & (STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET | STATUS_FACTORED), expected);
+endtask
+
+task automatic status_check(input string what, input logic [31:0] expected);
+  logic [31:0] status;
+  longint data_edge;
+  status_read(status, data_edge);
+  expect_phase_bits(what, status, data_edge, expected);
+endtask
+
+// Require a read to have taken its data at the intended register edge
+function automatic void expect_read_edge(input string what, input longint data_edge, input longint intended);
+  expect_true($sformatf("%s: data taken at cycle %0d, not at cycle %0d", what, data_edge, intended), data_edge == intended);
+endfunction
+
+// Stand at the drive point after a register edge
+task automatic to_register_edge(input longint target);
+  axil_align();
+  while (axil_rise_core_edge < target)
+    axil_to_drive();
+  expect_true($sformatf("register edge %0d passed before the bench reached it", target), axil_rise_core_edge == target);
+endtask
+
+// Read STATUS with its data taken at a given register edge
+task automatic status_read_at(input longint intended, output logic [31:0] status, output longint data_edge);
+  to_register_edge(intended - 2 * READ_EDGES);
+  status_read_next(status, data_edge);
+endtask
+
+// Start a phase and read STATUS some register cycles after the CTRL write's
+// handshakes
+task automatic start_with_read(input logic [31:0] command, input int read_delay, output longint accept_edge,
+                               output logic [31:0] status, output longint data_edge);
+  axil_align();
+  fork
+    start_phase(command, accept_edge);
+    begin
+      axil_wait(read_delay);
+      status_read_next(status, data_edge);
+    end
+  join
+endtask
+
+// Wait for the interrupt of a phase and end the phase in the model there
+task automatic wait_interrupt(input int rises, input int phase, input int timeout, output longint irq_edge);
+  longint start;
+  start = core_edges;
+  irq_edge = -1;
+  while (irq_rise_count == rises) begin
+    if (core_edges - start > timeout) begin
+      fail($sformatf("no interrupt within %0d cycles of the %s phase", timeout, phase_name(phase)));
+      return;
+    end
+    axil_to_drive();
+  end
+  irq_edge = irq_rise_edge;
+  model_end_at_interrupt(irq_edge, phase);
+endtask
+
+// Assert rst_n with a STATUS read that takes its data some register cycles
+// after the edge where the core clears. A read at that edge itself returns
+// CORE_RESET beside the core's old state.
+task automatic core_reset_with_read(input string what, input int delay, input logic [31:0] expected);
+  logic [31:0] status;
+  longint data_edge;
+  axil_align();
+  fork
+    begin
+      axil_wait(delay);
+      status_read_next(status, data_edge);
+    end
+    core_reset_assert();
+  join
+  expect_read_edge(what, data_edge, core_assert_edge + 2 + 2 * delay);
+  expect_phase_bits(what, status, data_edge, expected);
+endtask
+
+// Release rst_n and read STATUS at the first register edge after CORE_RESET falls
+task automatic core_release_with_read(input string what, input bit on_axil_edge);
+  logic [31:0] status;
+  longint data_edge;
+  core_reset_release(on_axil_edge);
+  status_read_next(status, data_edge);
+  expect_true($sformatf("%s: data taken at cycle %0d, not at the first register edge after cycle %0d",
+                        what, data_edge, core_release_edge + 1),
+              data_edge > core_release_edge + 1 && data_edge - 2 <= core_release_edge + 1);
+  expect_phase_bits(what, status, data_edge, 32'h0);
+endtask
+
+task automatic test_factored();
+  longint accept_edge;
+  longint irq_edge;
+  longint data_edge;
+  logic [31:0] status;
+  int rises;
+  bit ok;
+
+  // Check the state after reset and the revision
+  note("factored: after reset");
+  status_check("STATUS after reset", 32'h0);
+  reg_expect(REG_ID, ID_VALUE);
+
+  // Load, factor and unload the identity panel
+  fill_identity_panel();
+  do_load(0, 1'b0);
+  status_check("STATUS after a load", 32'h0);
+  do_factor(1'b0);
+  status_check("STATUS after a factor", STATUS_FACTORED);
+  do_unload(0, 1'b0);
+  compare_panel("identity panel after a factor", 1'b1);
+  status_check("STATUS after an unload of a factored panel", STATUS_FACTORED);
+
+  // Reset the register file alone
+  note("factored: register reset with FACTORED set");
+  axil_reset_assert();
+  axil_wait_held();
+  axil_wait(8);
+  axil_reset_release();
+  axil_to_axil_release();
+  status_check("first STATUS read after the register reset", STATUS_FACTORED);
+  reg_expect(REG_IRQ_STATUS, 32'h0);
+
+  // Load again with a read beside the CTRL write, before the load starts
+  note("factored: second load, read beside its CTRL write");
+  load_restart(0);
+  start_with_read(CTRL_LOAD, 0, accept_edge, status, data_edge);
+  expect_read_edge("STATUS read beside the second load's CTRL write", data_edge, accept_edge + READ_EDGES);
+  expect_phase_bits("STATUS at the last register edge before the second load starts", status, data_edge, STATUS_FACTORED);
+  wait_phase_end(PHASE_LOAD, LOAD_TIMEOUT, irq_edge);
+  expect_true($sformatf("load phase ended after %0d of %0d beats", ld_taken, PANEL_BEATS), ld_taken == PANEL_BEATS);
+  finish_phase(IRQ_LOAD_DONE);
+  status_check("STATUS after a second load", 32'h0);
+
+  // Factor with a read at the last register edge before the end
+  note($sformatf("factored: factor with a read %0d cycles after its CTRL write", factor_cycles - READ_EDGES));
+  model_expect_singular(1'b1, 1'b0);
+  rises = irq_rise_count;
+  start_phase(CTRL_FACTOR, accept_edge);
+  core_wait(1000);
+  status_check("STATUS in a factor phase", STATUS_BUSY | 32'(PHASE_FACTOR << 1));
+  status_read_at(accept_edge + factor_cycles - READ_EDGES, status, data_edge);
+  expect_phase_bits("STATUS at the last register edge before the factor ends", status, data_edge,
+                    STATUS_BUSY | 32'(PHASE_FACTOR << 1));
+  wait_interrupt(rises, PHASE_FACTOR, FACTOR_TIMEOUT, irq_edge);
+  expect_read_edge("STATUS read before the factor's interrupt", data_edge, irq_edge - READ_EDGES);
+  finish_phase(IRQ_FACTOR_DONE);
+  status_check("STATUS after the factor", STATUS_FACTORED);
+
+  // Factor the factored panel again, with reads after its start and at its end
+  note("factored: second factor on a factored panel");
+  model_expect_singular(1'b1, 1'b0);
+  rises = irq_rise_count;
+  start_with_read(CTRL_FACTOR, 1, accept_edge, status, data_edge);
+  expect_read_edge("STATUS read after the second factor's CTRL write", data_edge, accept_edge + 2 * READ_EDGES);
+  expect_phase_bits("STATUS at the first register edge after the second factor starts", status, data_edge,
+                    STATUS_BUSY | 32'(PHASE_FACTOR << 1));
+  status_read_at(accept_edge + factor_cycles, status, data_edge);
+  expect_phase_bits("STATUS at the first register edge after the second factor ends", status, data_edge, STATUS_FACTORED);
+  wait_interrupt(rises, PHASE_FACTOR, FACTOR_TIMEOUT, irq_edge);
+  expect_read_edge("STATUS read at the second factor's interrupt", data_edge, irq_edge);
+  finish_phase(IRQ_FACTOR_DONE);
+  status_check("STATUS after the second factor", STATUS_FACTORED);
+
+  // Reset the core after a finished factor
+  note("factored: core reset after a finished factor");
+  core_reset_with_read("STATUS where the core clears after a factor", 0, STATUS_CORE_RESET | STATUS_FACTORED);
+  status_check("STATUS once the core reset has acted after a factor", STATUS_CORE_RESET);
+  reg_expect(REG_IRQ_STATUS, 32'h0);
+  core_release_with_read("first STATUS read after the core reset that follows a factor", 1'b1);
+
+  // Reset the core in mid-factor
+  note("factored: core reset in mid-factor");
+  model_expect_singular(1'b1, 1'b0);
+  start_phase(CTRL_FACTOR, accept_edge);
+  core_wait(2000);
+  status_check("STATUS in mid-factor", STATUS_BUSY | 32'(PHASE_FACTOR << 1));
+  core_reset_with_read("STATUS where the core clears in mid-factor", 0,
+                       STATUS_CORE_RESET | STATUS_BUSY | 32'(PHASE_FACTOR << 1));
+  status_check("STATUS once the core reset has acted in mid-factor", STATUS_CORE_RESET);
+  reg_expect(REG_IRQ_STATUS, 32'h0);
+  core_release_with_read("first STATUS read after the core reset in mid-factor", 1'b0);
+
+  // Factor the panel once more and unload it unchanged
+  note("factored: factor after the core resets");
+  model_expect_singular(1'b1, 1'b0);
+  do_factor(1'b0);
+  status_check("STATUS after a factor that follows the core resets", STATUS_FACTORED);
+  do_unload(0, 1'b0);
+  compare_panel("identity panel after the core resets", 1'b1);
+
+  // Reset the core again and read at the next register edge after it clears
+  note("factored: core reset with a read one register cycle after the core clears");
+  core_reset_with_read("STATUS a register cycle after the core clears", 1, STATUS_CORE_RESET);
+  core_release_with_read("first STATUS read after the third core reset", 1'b1);
+
+  // Load and factor a case twice, and read at the second interrupt's edge.
+  // Unlike the identity panel's, the factor phase of the default case ends
+  // between two register edges, so this read follows the end by one core
+  // edge.
+  note($sformatf("factored: case %s, read at its interrupt edge", reset_case));
+  read_case(reset_case, ok);
+  if (!ok)
+    return;
+  do_load(0, 1'b0);
+  do_factor(1'b0);
+  check_pivots(reset_case);
+  status_check($sformatf("STATUS after a factor of case %s", reset_case), STATUS_FACTORED);
+  do_load(0, 1'b0);
+  status_check($sformatf("STATUS after a load of case %s on its factored panel", reset_case), 32'h0);
+  model_expect_singular(1'b1, case_pivot[PANEL_COLS][31]);
+  rises = irq_rise_count;
+  start_phase(CTRL_FACTOR, accept_edge);
+  status_read_at(accept_edge + factor_cycles, status, data_edge);
+  expect_phase_bits($sformatf("STATUS at the first register edge after case %s is factored", reset_case),
+                    status, data_edge, STATUS_FACTORED);
+  wait_interrupt(rises, PHASE_FACTOR, FACTOR_TIMEOUT, irq_edge);
+  expect_read_edge($sformatf("STATUS read at the interrupt of case %s", reset_case), data_edge, irq_edge);
+  finish_phase(IRQ_FACTOR_DONE);
+  check_pivots(reset_case);
+  do_unload(0, 1'b0);
+  compare_panel($sformatf("case %s", reset_case), 1'b0);
+endtask
diff -ruN a/tb/aksu_luf_tb_model.svh b/tb/aksu_luf_tb_model.svh
--- a/tb/aksu_luf_tb_model.svh
+++ b/tb/aksu_luf_tb_model.svh
@@ -0,0 +1,238 @@
+// Aksu-LUF testbench: phase state model
+
+// What the core state bits of STATUS hold after a core edge
+typedef struct {
+  longint after_edge;
+  bit busy;
+  int phase;
+  bit singular;
+  bit singular_known;
+  bit core_reset;
+  bit factored;
+  bit banks_known;
+} phase_state_t;
+
+// States in edge order, each valid from the edge after its own
+phase_state_t model_states [$];
+
+// The running phase whose end is not known yet, and the state after it
+// A read that shows the phase still running at edge T places the end at or
+// after T, and one that shows it ended places the end before T. The
+// interrupt or the next start then fixes the end and fails on a read that
+// disagrees with it.
+bit model_open;
+longint model_end_first;
+longint model_end_last;
+phase_state_t model_ended;
+
+// SINGULAR that the next factor phase leaves, where the panel fixes it
+bit model_singular_known;
+bit model_singular_value;
+
+// Start the model with both resets asserted
+function automatic void model_init();
+  phase_state_t state;
+  state.after_edge = 0;
+  state.busy = 1'b0;
+  state.phase = PHASE_IDLE;
+  state.singular = 1'b0;
+  state.singular_known = 1'b1;
+  state.core_reset = 1'b1;
+  state.factored = 1'b0;
+  state.banks_known = 1'b1;
+  model_states.delete();
+  model_states.push_back(state);
+  model_open = 1'b0;
+  model_end_first = 0;
+  model_end_last = 0;
+  model_ended = state;
+  model_singular_known = 1'b0;
+  model_singular_value = 1'b0;
+endfunction
+
+// Give the STATUS word of a state and the bits that the state fixes
+function automatic void model_word(input phase_state_t state, output logic [31:0] word, output logic [31:0] known);
+  word = 32'(state.phase) << 1;
+  if (state.busy)
+    word |= STATUS_BUSY;
+  if (state.singular)
+    word |= STATUS_SINGULAR;
+  if (state.core_reset)
+    word |= STATUS_CORE_RESET;
+  if (state.factored)
+    word |= STATUS_FACTORED;
+  known = 32'hFFFF_FFFF;
+  if (!state.singular_known)
+    known &= ~STATUS_SINGULAR;
+  if (!state.banks_known)
+    known &= ~STATUS_BANK_BUSY;
+endfunction
+
+function automatic phase_state_t model_last();
+  return model_states[model_states.size() - 1];
+endfunction
+
+// Add a state at its edge, and drop those that no read can reach any more
+function automatic void model_push(input phase_state_t state);
+  int index;
+  while (model_states.size() > 1 && model_states[1].after_edge < core_edges - 4000)
+    void'(model_states.pop_front());
+  index = model_states.size();
+  while (index > 0 && model_states[index - 1].after_edge > state.after_edge)
+    index--;
+  model_states.insert(index, state);
+endfunction
+
+// Declare the SINGULAR bit that the next factor phase must leave
+function automatic void model_expect_singular(input bit known, input bit value);
+  model_singular_known = known;
+  model_singular_value = value;
+endfunction
+
+// Fix the end of the open phase at the latest edge left to it
+function automatic void model_close(input longint latest, input string what);
+  if (!model_open)
+    return;
+  if (latest < model_end_last)
+    model_end_last = latest;
+  check_count++;
+  if (model_end_last < model_end_first) begin
+    fail($sformatf("%s: the reads and the interrupt need an end at or after cycle %0d and before cycle %0d",
+                   what, model_end_first, model_end_last + 1));
+    model_end_last = model_end_first;
+  end
+  model_ended.after_edge = model_end_last;
+  model_push(model_ended);
+  model_open = 1'b0;
+endfunction
+
+// Start a phase at the edge that follows a CTRL write
+function automatic void model_start(input logic [31:0] command, input longint accept_edge);
+  phase_state_t running;
+  longint start;
+  start = accept_edge + START_EDGES;
+  model_close(start - 1, "phase end before a start");
+  running = model_last();
+  running.after_edge = start;
+  running.busy = 1'b1;
+  if (command == CTRL_LOAD)
+    running.phase = PHASE_LOAD;
+  else if (command == CTRL_FACTOR)
+    running.phase = PHASE_FACTOR;
+  else
+    running.phase = PHASE_UNLOAD;
+
+  // Clear FACTORED at a load or factor start, and SINGULAR at a factor start
+  if (running.phase != PHASE_UNLOAD)
+    running.factored = 1'b0;
+  if (running.phase == PHASE_FACTOR) begin
+    running.singular = 1'b0;
+    running.singular_known = model_singular_known && !model_singular_value;
+    running.banks_known = 1'b0;
+  end
+
+  // Set FACTORED at a factor end
+  model_ended = running;
+  model_ended.busy = 1'b0;
+  model_ended.phase = PHASE_IDLE;
+  model_ended.banks_known = 1'b1;
+  if (running.phase == PHASE_FACTOR) begin
+    model_ended.factored = 1'b1;
+    model_ended.singular = model_singular_value;
+    model_ended.singular_known = model_singular_known;
+    model_singular_known = 1'b0;
+  end
+
+  model_push(running);
+  model_open = 1'b1;
+  model_end_first = start;
+  model_end_last = 64'sh7FFF_FFFF_FFFF_FFFF;
+endfunction
+
+// End the open phase where its done bit was set
+// The register file sets the done bit at the first register edge after the
+// core edge that ends the phase, which is one or two core edges earlier.
+function automatic void model_end_at_interrupt(input longint irq_edge, input int phase);
+  if (!model_open) begin
+    fail($sformatf("%s phase: interrupt at cycle %0d with no phase running in the model", phase_name(phase), irq_edge));
+    return;
+  end
+  if (irq_edge - 2 > model_end_first)
+    model_end_first = irq_edge - 2;
+  model_close(irq_edge - 1, $sformatf("%s phase ended by the interrupt at cycle %0d", phase_name(phase), irq_edge));
+endfunction
+
+// Assert the core reset, whose synchronizer output follows the pin's first
+// edge by one edge and clears the core one edge later, and the banks one
+// edge after the top
+function automatic void model_core_reset(input longint assert_edge);
+  phase_state_t state;
+
+  // Keep a running phase until the reset abandons it, unless a read saw it end
+  if (model_open) begin
+    if (model_end_last < assert_edge + 2)
+      model_close(model_end_last, "phase end before a core reset");
+    else
+      model_open = 1'b0;
+  end
+
+  state = model_last();
+  state.after_edge = assert_edge + 1;
+  state.core_reset = 1'b1;
+  model_push(state);
+  state.after_edge = assert_edge + 2;
+  state.busy = 1'b0;
+  state.phase = PHASE_IDLE;
+  state.singular = 1'b0;
+  state.singular_known = 1'b1;
+  state.factored = 1'b0;
+  model_push(state);
+  state.after_edge = assert_edge + 3;
+  state.banks_known = 1'b1;
+  model_push(state);
+endfunction
+
+function automatic void model_core_release(input longint release_edge);
+  phase_state_t state;
+  state = model_last();
+  state.after_edge = release_edge + 1;
+  state.core_reset = 1'b0;
+  model_push(state);
+endfunction
+
+// Give the state that a read shows when its data is taken at an edge
+// While the end of the open phase is unknown, the read's own BUSY bit
+// decides, and narrows the end.
+function automatic phase_state_t model_read(input logic [31:0] status, input longint data_edge);
+  int index;
+  index = 0;
+  foreach (model_states[position]) begin
+    if (model_states[position].after_edge < data_edge)
+      index = position;
+  end
+  if (model_open && index == model_states.size() - 1 && data_edge > model_end_first) begin
+    if (data_edge > model_end_last) begin
+      return model_ended;
+    end else if ((status & STATUS_BUSY) == 0) begin
+      model_end_last = data_edge - 1;
+      return model_ended;
+    end else begin
+      model_end_first = data_edge;
+    end
+  end
+  return model_states[index];
+endfunction
+
+// Compare a STATUS word with the model over the bits of a mask
+function automatic void model_compare(input string what, input logic [31:0] status, input longint data_edge,
+                                      input logic [31:0] mask = 32'hFFFF_FFFF);
+  phase_state_t state;
+  logic [31:0] expected;
+  logic [31:0] known;
+  state = model_read(status, data_edge);
+  model_word(state, expected, known);
+  check_count++;
+  if (((status ^ expected) & known & mask) != 0)
+    fail($sformatf("%s: STATUS 0x%08h at cycle %0d, the model gives 0x%08h over bits 0x%08h",
+                   what, status, data_edge, expected & known & mask, known & mask));
+endfunction
diff -ruN a/tb/aksu_luf_tb_pkg.sv b/tb/aksu_luf_tb_pkg.sv
--- a/tb/aksu_luf_tb_pkg.sv
+++ b/tb/aksu_luf_tb_pkg.sv
@@ -36,6 +36,7 @@
   localparam logic [31:0] STATUS_PHASE = 32'h6;
   localparam logic [31:0] STATUS_SINGULAR = 32'h8;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h10;
+  localparam logic [31:0] STATUS_FACTORED = 32'h20;
   localparam logic [31:0] STATUS_BANK_BUSY = 32'hF00;
   localparam int PHASE_IDLE = 0;
   localparam int PHASE_LOAD = 1;
@@ -43,7 +44,7 @@
   localparam int PHASE_UNLOAD = 3;
 
   // Fixed values
-  localparam logic [31:0] ID_VALUE = 32'h4C55_4601;
+  localparam logic [31:0] ID_VALUE = 32'h4C55_4602;
   localparam logic [31:0] PIVOT_MASK = 32'h0000_03FF;
   localparam logic [31:0] SINGULAR_MASK = 32'h8000_000F;
 
@@ -54,6 +55,14 @@
   // The synchronizers act at most this many edges after a reset pin changes
   localparam int RESET_EDGES = 3;
 
+  // A CTRL write starts its phase at the third core edge after its
+  // handshakes: the register file takes the write at the next register edge
+  // and the core takes the start at its own edge after that
+  localparam int START_EDGES = 3;
+
+  // A read takes its data at the register edge after its address
+  localparam int READ_EDGES = 2;
+
   // Time limits in cycles
   localparam int AXI_TIMEOUT = 4000;
   localparam int LOAD_TIMEOUT = 40000;
diff -ruN a/tb/aksu_luf_tb_resets.svh b/tb/aksu_luf_tb_resets.svh
--- a/tb/aksu_luf_tb_resets.svh
+++ b/tb/aksu_luf_tb_resets.svh
@@ -5,7 +5,7 @@
   while (!core_held(core_edges + 1))
     core_to_drive();
   core_wait(2);
-  reg_expect(REG_STATUS, STATUS_CORE_RESET);
+  status_expect("STATUS while rst_n holds the core", STATUS_CORE_RESET);
   for (int column = 0; column < PANEL_COLS; column++)
     reg_expect(REG_PIVOT + 8'(4 * column), 32'h0);
   reg_expect(REG_SINGULAR_COL, 32'h0);
@@ -17,7 +17,7 @@
   reg_expect(REG_IRQ_STATUS, irq_status | IRQ_START_ERROR);
   reg_write(REG_IRQ_STATUS, IRQ_START_ERROR);
   reg_expect(REG_IRQ_STATUS, irq_status);
-  reg_expect(REG_STATUS, STATUS_CORE_RESET);
+  status_expect("STATUS after refused starts in the core reset", STATUS_CORE_RESET);
   note("core reset: register file answered, starts refused");
 endtask
 
@@ -84,7 +84,7 @@
   note("core reset: in mid-factor");
   start_phase(CTRL_FACTOR, accept_edge);
   core_wait(3000);
-  reg_expect(REG_STATUS, STATUS_BUSY | 32'(PHASE_FACTOR << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS in mid-factor", STATUS_BUSY | 32'(PHASE_FACTOR << 1), STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_read(REG_PIVOT, value);
   note($sformatf("core reset: PIVOT[0] 0x%08h before the reset", value));
   core_reset_assert();
@@ -106,7 +106,7 @@
   core_wait(2);
   rst_n = 1'b0;
   core_wait(8);
-  reg_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS during an rst_n pulse with test_mode set", 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   core_to_drive();
   rst_n = 1'b1;
   core_wait(4);
@@ -170,7 +170,7 @@
                  accept_edge - axil_release_core_edge));
   reg_expect(REG_IRQ_STATUS, 32'h0);
   expect_irq(1'b0, 0, "load ended while the register file was in reset");
-  reg_expect(REG_STATUS, 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
+  status_expect("STATUS after the AXI reset in mid-load", 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
 
   // Reset the register file in mid-factor after a lone write address
   note("AXI reset: in mid-factor, with a write address sent alone");
@@ -210,9 +210,8 @@
 
   // Read STATUS as the first access after the release
   axil_to_axil_release();
-  reg_read(REG_STATUS, value);
-  expect_word("STATUS after the AXI reset in mid-unload", value & (STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET),
-              STATUS_BUSY | 32'(PHASE_UNLOAD << 1));
+  status_expect("STATUS after the AXI reset in mid-unload", STATUS_BUSY | 32'(PHASE_UNLOAD << 1),
+                STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_expect(REG_IRQ_ENABLE, IRQ_ENABLE_RESET);
   wait_phase_end(PHASE_UNLOAD, UNLOAD_TIMEOUT, accept_edge);
   expect_true("unload ended before all beats were taken", ul_taken == PANEL_BEATS);
@@ -256,6 +255,7 @@
       load_words[row * PANEL_COLS + column] = value;
     end
   end
+  model_expect_singular(1'b1, 1'b0);
 endtask
 
 // Start a factor phase and poll PIVOT[k] until column k is pivoted
@@ -299,17 +299,15 @@
 
 // Hold rst_n until the core is surely in reset and release it
 task automatic pulse_core_reset(input string where, input bit on_axil_edge);
-  logic [31:0] value;
   note($sformatf("column reset: core reset %s", where));
   core_reset_assert();
   while (!core_held(core_edges + 1))
     core_to_drive();
-  reg_expect(REG_STATUS, STATUS_CORE_RESET);
+  status_expect($sformatf("STATUS during a core reset %s", where), STATUS_CORE_RESET);
   core_reset_release(on_axil_edge);
   axil_to_core_release();
-  reg_read(REG_STATUS, value);
-  expect_word($sformatf("STATUS after a core reset %s", where),
-              value & (STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET | STATUS_BANK_BUSY), 32'h0);
+  status_expect($sformatf("STATUS after a core reset %s", where), 32'h0,
+                STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET | STATUS_BANK_BUSY);
 
   // Clear the done bit of a phase that ended before the reset acted
   reg_write(REG_IRQ_STATUS, IRQ_FACTOR_DONE);
diff -ruN a/tb/aksu_luf_tb_tasks.svh b/tb/aksu_luf_tb_tasks.svh
--- a/tb/aksu_luf_tb_tasks.svh
+++ b/tb/aksu_luf_tb_tasks.svh
@@ -92,6 +92,7 @@
   core_assert_edge = core_edges + 1;
   ld_armed = 1'b0;
   ul_armed = 1'b0;
+  model_core_reset(core_assert_edge);
   note("rst_n asserted");
 endtask
 
@@ -103,6 +104,7 @@
   rst_n = 1'b1;
   core_pin_low = 1'b0;
   core_release_edge = core_edges + 1;
+  model_core_release(core_release_edge);
   note("rst_n released");
 endtask
 
@@ -325,6 +327,31 @@
   expect_word($sformatf("register 0x%02h", address), data & mask, expected & mask);
 endtask
 
+// Read STATUS with the edge that took its data
+task automatic status_read(output logic [31:0] status, output longint data_edge);
+  logic [1:0] response;
+  longint accept_edge;
+  axil_read(REG_STATUS, 0, status, response, accept_edge);
+  expect_response("read of STATUS", response, RESP_OKAY);
+  data_edge = accept_edge + READ_EDGES;
+endtask
+
+// Compare STATUS with an expected word, and FACTORED with the model
+task automatic status_expect(input string what, input logic [31:0] expected,
+                             input logic [31:0] mask = 32'hFFFF_FFFF);
+  logic [31:0] status;
+  longint data_edge;
+  phase_state_t state;
+  logic [31:0] model_value;
+  logic [31:0] model_known;
+  status_read(status, data_edge);
+  state = model_read(status, data_edge);
+  model_word(state, model_value, model_known);
+  expected = (expected & ~STATUS_FACTORED) | (model_value & STATUS_FACTORED);
+  mask |= STATUS_FACTORED;
+  expect_word(what, status & mask, expected & mask);
+endtask
+
 // Wait for axil_irq to reach a level and hold it
 task automatic expect_irq(input logic level, input int allowance, input string what);
   int waited;
@@ -413,12 +440,16 @@
   logic [1:0] response;
   axil_write(REG_CTRL, command, 4'hF, 0, 0, command, response, accept_edge);
   expect_response($sformatf("CTRL write 0x%0h", command), response, RESP_OKAY);
+  if (response == RESP_OKAY)
+    model_start(command, accept_edge);
 endtask
 
 // Check a STATUS word read while a phase should run
-task automatic check_busy_status(input logic [31:0] status, input int phase, inout bit idle_seen, inout longint idle_edge);
+task automatic check_busy_status(input logic [31:0] status, input longint data_edge, input int phase,
+                                 inout bit idle_seen, inout longint idle_edge);
+  model_compare($sformatf("STATUS during the %s phase", phase_name(phase)), status, data_edge);
   check_count++;
-  if ((status & ~(STATUS_BUSY | STATUS_PHASE | STATUS_SINGULAR | STATUS_BANK_BUSY | STATUS_CORE_RESET)) != 0)
+  if ((status & ~(STATUS_BUSY | STATUS_PHASE | STATUS_SINGULAR | STATUS_BANK_BUSY | STATUS_CORE_RESET | STATUS_FACTORED)) != 0)
     fail($sformatf("STATUS 0x%08h has bits set that are not named", status));
   if ((status & STATUS_CORE_RESET) != 0)
     fail($sformatf("STATUS 0x%08h shows CORE_RESET while the core runs", status));
@@ -446,6 +477,7 @@
   bit idle_seen;
   longint idle_edge;
   logic [31:0] status;
+  longint status_edge;
   rises = irq_rise_count;
   start = core_edges;
   until_poll = 40;
@@ -464,8 +496,8 @@
       idle_edge = core_edges + timeout;
     end
     if (until_poll == 0) begin
-      reg_read(REG_STATUS, status);
-      check_busy_status(status, phase, idle_seen, idle_edge);
+      status_read(status, status_edge);
+      check_busy_status(status, status_edge, phase, idle_seen, idle_edge);
       until_poll = 300;
     end else begin
       until_poll--;
@@ -473,14 +505,13 @@
     end
   end
   irq_edge = irq_rise_edge;
+  model_end_at_interrupt(irq_edge, phase);
 endtask
 
 // Check the end of a phase and clear its interrupt
 task automatic finish_phase(input logic [31:0] done_bit);
-  logic [31:0] status;
   reg_expect(REG_IRQ_STATUS, done_bit);
-  reg_read(REG_STATUS, status);
-  expect_word("STATUS after the phase", status & (STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET), 32'h0);
+  status_expect("STATUS after the phase", 32'h0, STATUS_BUSY | STATUS_PHASE | STATUS_CORE_RESET);
   reg_write(REG_IRQ_STATUS, done_bit);
   reg_expect(REG_IRQ_STATUS, 32'h0);
   expect_irq(1'b0, 4, "after IRQ_STATUS is cleared");
@@ -581,6 +612,7 @@
     fail($sformatf("case %s: %0d words missing or out of range in its files", name, bad));
   for (int index = 0; index < PANEL_WORDS; index++)
     load_words[index] = case_in[index][31:0];
+  model_expect_singular(1'b1, case_pivot[PANEL_COLS][31]);
   note($sformatf("case %s read, singular word 0x%08h", name, case_pivot[PANEL_COLS][31:0]));
 endtask
 
@@ -589,6 +621,7 @@
     panel_state = next_random(panel_state);
     load_words[index] = panel_state;
   end
+  model_expect_singular(1'b0, 1'b0);
 endtask
 
 // Compare the unloaded panel with the expected one, word by word
