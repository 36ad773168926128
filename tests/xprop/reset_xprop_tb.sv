// Four-state reset testbench

module reset_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 1.111;
  localparam real DRIVE_NS = 0.222;

  // Known beats the load may take before the core reset cuts it
  localparam int LOAD_BEATS = 96;

  // Edges after a release before the domain has surely left reset
  localparam int SETTLE_EDGES = 3;

  localparam logic [7:0] A_CTRL = 8'h00;
  localparam logic [7:0] A_STATUS = 8'h04;
  localparam logic [7:0] A_IRQ_STATUS = 8'h08;
  localparam logic [7:0] A_ID = 8'h14;
  localparam logic [31:0] ID_VALUE = 32'h4C55_4601;

  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  logic ld_valid;
  logic ld_ready;
  logic [127:0] ld_data;
  logic ul_valid;
  logic ul_ready;
  logic [127:0] ul_data;
  logic [527:0] opnd_in;
  logic [527:0] opnd_out;
  logic axil_awvalid;
  logic axil_awready;
  logic [7:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [7:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  aksu_luf dut (.*);

  int core_edges = 0;
  int axil_edges = 0;
  int core_release_edge = -1;
  int axil_release_edge = -1;
  int core_checks = 0;
  int axil_checks = 0;
  int unknown_count = 0;
  int error_count = 0;
  int beats_taken = 0;

  // Clocks
  // Both clocks come from one process, so the rising edges of axil_clk fall
  // in the same time step as those of clk.
  initial begin
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(PERIOD_NS / 2);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(PERIOD_NS / 2);
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axil_clk) begin
    axil_edges <= axil_edges + 1;
  end

  // Report an output that is unknown
  function automatic void unknown(input string name, input logic [31:0] value);
    unknown_count++;
    if (unknown_count <= 40) begin
      $display("[%0d] ERROR %s is unknown (%0b)", core_edges, name, value);
    end
  endfunction

  // Check the core domain's outputs, the partitions' included
  always @(negedge clk) begin
    if (core_release_edge >= 0 && core_edges >= core_release_edge + SETTLE_EDGES) begin
      core_checks++;
      if ($isunknown(ld_ready)) unknown("ld_ready", ld_ready);
      if ($isunknown(ul_valid)) unknown("ul_valid", ul_valid);
      if ($isunknown(dut.u_bank0.xout_valid)) unknown("u_bank0.xout_valid", dut.u_bank0.xout_valid);
      if ($isunknown(dut.u_bank1.xout_valid)) unknown("u_bank1.xout_valid", dut.u_bank1.xout_valid);
      if ($isunknown(dut.u_bank2.xout_valid)) unknown("u_bank2.xout_valid", dut.u_bank2.xout_valid);
      if ($isunknown(dut.u_bank3.xout_valid)) unknown("u_bank3.xout_valid", dut.u_bank3.xout_valid);
      if ($isunknown(dut.u_bank0.cand_valid)) unknown("u_bank0.cand_valid", dut.u_bank0.cand_valid);
      if ($isunknown(dut.u_bank1.cand_valid)) unknown("u_bank1.cand_valid", dut.u_bank1.cand_valid);
      if ($isunknown(dut.u_bank2.cand_valid)) unknown("u_bank2.cand_valid", dut.u_bank2.cand_valid);
      if ($isunknown(dut.u_bank3.cand_valid)) unknown("u_bank3.cand_valid", dut.u_bank3.cand_valid);
      if ($isunknown(dut.u_bank0.sts_busy)) unknown("u_bank0.sts_busy", dut.u_bank0.sts_busy);
      if ($isunknown(dut.u_bank1.sts_busy)) unknown("u_bank1.sts_busy", dut.u_bank1.sts_busy);
      if ($isunknown(dut.u_bank2.sts_busy)) unknown("u_bank2.sts_busy", dut.u_bank2.sts_busy);
      if ($isunknown(dut.u_bank3.sts_busy)) unknown("u_bank3.sts_busy", dut.u_bank3.sts_busy);
    end
  end

  // Check the AXI4-Lite outputs at the falling edges of clk inside a high
  // phase of axil_clk, where they are stable
  always @(negedge clk) begin
    if (axil_clk && axil_release_edge >= 0 && axil_edges >= axil_release_edge + SETTLE_EDGES) begin
      axil_checks++;
      if ($isunknown(axil_awready)) unknown("axil_awready", axil_awready);
      if ($isunknown(axil_wready)) unknown("axil_wready", axil_wready);
      if ($isunknown(axil_arready)) unknown("axil_arready", axil_arready);
      if ($isunknown(axil_bvalid)) unknown("axil_bvalid", axil_bvalid);
      if ($isunknown(axil_rvalid)) unknown("axil_rvalid", axil_rvalid);
      if ($isunknown(axil_irq)) unknown("axil_irq", axil_irq);
      if (axil_bvalid === 1'b1 && $isunknown(axil_bresp)) unknown("axil_bresp", axil_bresp);
      if (axil_rvalid === 1'b1 && $isunknown(axil_rresp)) unknown("axil_rresp", axil_rresp);
    end
  end

  // Count the load beats taken
  always @(posedge clk) begin
    if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
      beats_taken <= beats_taken + 1;
    end
  end

  // Drive the load stream with known beats until the count is reached
  task automatic load_beats(input int count);
    int offered;
    offered = 0;
    while (offered < count) begin
      ld_valid = 1'b1;
      ld_data = {32'h3F80_0000 + 4 * offered + 3, 32'h3F80_0000 + 4 * offered + 2,
                 32'h3F80_0000 + 4 * offered + 1, 32'h3F80_0000 + 4 * offered};
      @(posedge clk);
      if (ld_ready === 1'b1) begin
        offered++;
      end
      #(DRIVE_NS);
    end
    ld_valid = 1'b0;
  endtask

  task automatic axil_step();
    @(posedge axil_clk);
    #(DRIVE_NS);
  endtask

  // Write a register, address and data together
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data, output logic [1:0] response);
    int waited;
    bit address_done;
    bit data_done;
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < 50) begin
      @(posedge axil_clk);
      address_done |= axil_awready === 1'b1;
      data_done |= axil_wready === 1'b1;
      #(DRIVE_NS);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      waited++;
    end
    axil_bready = 1'b1;
    while (axil_bvalid !== 1'b1 && waited < 50) begin
      axil_step();
      waited++;
    end
    response = axil_bresp;
    axil_step();
    axil_bready = 1'b0;
    if (waited >= 50) begin
      error_count++;
      $display("[%0d] ERROR write of 0x%02h got no response", core_edges, address);
    end
  endtask

  // Read a register
  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    axil_arvalid = 1'b1;
    axil_araddr = address;
    waited = 0;
    do begin
      @(posedge axil_clk);
      waited++;
    end while (axil_arready !== 1'b1 && waited < 50);
    #(DRIVE_NS);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (axil_rvalid !== 1'b1 && waited < 50) begin
      axil_step();
      waited++;
    end
    data = axil_rdata;
    response = axil_rresp;
    axil_step();
    axil_rready = 1'b0;
    if (waited >= 50) begin
      error_count++;
      $display("[%0d] ERROR read of 0x%02h got no response", core_edges, address);
    end
  endtask

  // Read a register and require a known word
  task automatic read_known(input string name, input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read(address, data, response);
    $display("[%0d] read %s: 0x%08h, response %0d", core_edges, name, data, response);
    if ($isunknown(data) || response !== 2'd0) begin
      error_count++;
      $display("[%0d] ERROR read of %s returned 0x%08h with response %b", core_edges, name, data, response);
    end
  endtask

  // Assert one reset pin for some cycles and release it
  task automatic pulse_core_reset(input int cycles);
    @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    core_release_edge = core_edges;
    $display("[%0d] rst_n released", core_edges);
  endtask

  task automatic pulse_axil_reset(input int cycles);
    axil_step();
    axil_rst_n = 1'b0;
    repeat (cycles) @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b1;
    axil_release_edge = axil_edges;
    $display("[%0d] axil_rst_n released", core_edges);
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;

    // Power up with both reset pins asserted and every register unknown
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'h0000;
    ld_valid = 1'b0;
    ld_data = '0;
    ul_ready = 1'b0;
    opnd_in = '0;
    axil_awvalid = 1'b0;
    axil_awaddr = 8'h00;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0000_0000;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 8'h00;
    axil_rready = 1'b0;
    $display("[0] power-up with rst_n and axil_rst_n asserted");

    // Release the register reset first, while the core stays in reset
    repeat (6) @(posedge axil_clk);
    #(DRIVE_NS);
    axil_rst_n = 1'b1;
    axil_release_edge = axil_edges;
    $display("[%0d] axil_rst_n released", core_edges);
    repeat (SETTLE_EDGES) @(posedge axil_clk);
    #(DRIVE_NS);
    read_known("ID", A_ID, data);
    if (data !== ID_VALUE) begin
      error_count++;
      $display("[%0d] ERROR ID reads 0x%08h", core_edges, data);
    end
    read_known("STATUS in core reset", A_STATUS, data);

    // Release the core reset
    repeat (10) @(posedge clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    core_release_edge = core_edges;
    $display("[%0d] rst_n released", core_edges);
    repeat (SETTLE_EDGES) @(posedge clk);
    #(DRIVE_NS);

    // Read the registers, then start a load and give it some beats
    read_known("STATUS", A_STATUS, data);
    read_known("IRQ_STATUS", A_IRQ_STATUS, data);
    axil_write(A_CTRL, 32'h0000_0001, response);
    $display("[%0d] CTRL LOAD written, response %0d", core_edges, response);
    load_beats(LOAD_BEATS);
    $display("[%0d] %0d load beats taken", core_edges, beats_taken);
    repeat (100) @(posedge clk);
    #(DRIVE_NS);
    read_known("STATUS in load", A_STATUS, data);
    if (data[2:1] !== 2'd1) begin
      error_count++;
      $display("[%0d] ERROR STATUS shows phase %0d during the load", core_edges, data[2:1]);
    end

    // Reset the core alone in the open load
    pulse_core_reset(5);
    repeat (SETTLE_EDGES) @(posedge clk);
    #(DRIVE_NS);
    read_known("STATUS after core reset", A_STATUS, data);
    axil_write(A_CTRL, 32'h0000_0001, response);
    $display("[%0d] CTRL LOAD written, response %0d", core_edges, response);
    load_beats(LOAD_BEATS / 2);

    // Reset the register file alone with a read open
    axil_arvalid = 1'b1;
    axil_araddr = A_STATUS;
    pulse_axil_reset(4);
    axil_arvalid = 1'b0;
    repeat (SETTLE_EDGES) @(posedge axil_clk);
    #(DRIVE_NS);
    read_known("STATUS after register reset", A_STATUS, data);
    read_known("IRQ_STATUS after register reset", A_IRQ_STATUS, data);
    load_beats(LOAD_BEATS / 2);
    repeat (200) @(posedge clk);

    // Judge the run
    $display("[%0d] %0d load beats, %0d core-side and %0d AXI-side samples checked",
             core_edges, beats_taken, core_checks, axil_checks);
    if (core_checks < 500 || axil_checks < 250 || beats_taken < 2 * LOAD_BEATS) begin
      error_count++;
      $display("[%0d] ERROR the run checked fewer samples or beats than planned", core_edges);
    end
    if (unknown_count == 0 && error_count == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d unknown outputs, %0d other errors", unknown_count, error_count);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(20000 * PERIOD_NS);
    $error("XPROP FAIL: the run did not finish");
    $finish;
  end

endmodule
