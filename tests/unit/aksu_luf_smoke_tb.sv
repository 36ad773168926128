// Top-level smoke testbench

`timescale 1ps / 1ps

module aksu_luf_smoke_tb;

  localparam int CLK_HALF = 555;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int BEATS = 4096;
  localparam int WORDS = 16384;

  logic         clk = 1'b1;
  logic         axil_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axil_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [127:0] ld_data = '0;
  logic         ul_valid;
  logic         ul_ready = 1'b0;
  logic [127:0] ul_data;
  logic [527:0] opnd_in = '0;
  logic [527:0] opnd_out;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [7:0]   axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [7:0]   axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         axil_irq;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // Both clocks rise together. The testbench samples and drives at the
  // falling edge of clk, where nothing in the design changes.
  always #(CLK_HALF) clk = ~clk;
  always #(CLK_PERIOD) axil_clk = ~axil_clk;

  aksu_luf u_dut (.*);

  // Panels
  logic [31:0] panel_in [WORDS];
  logic [31:0] panel_out [WORDS];
  logic [31:0] pivots [17];
  logic [31:0] unloaded [WORDS];
  int          errors = 0;
  string       case_name;
  string       case_dir;
  int          ld_gap_percent = 0;
  int          ul_gap_percent = 0;
  int          ul_drop_at = -1;

  // Edge counter, read at the falling edge as the number of the last rising edge
  longint edges = 0;
  longint load_first;
  longint load_last;
  longint unload_first;
  longint unload_last;
  longint write_edge;
  longint irq_edge;
  bit     ld_transfer;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Register access
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] SINGULAR_COL = 8'h10;
  localparam logic [7:0] ID = 8'h14;
  localparam logic [7:0] PIVOT = 8'h40;

  // Step to the falling edge of clk in the first half of a register cycle
  task automatic axil_step();
    do begin
      @(negedge clk);
    end while (!axil_clk);
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data, output logic [1:0] resp);
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    axil_step();
    axil_awvalid = 1'b1;
    axil_awaddr = addr;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    axil_wstrb = 4'hF;
    while (axil_awvalid || axil_wvalid) begin
      aw_fire = axil_awvalid && axil_awready;
      w_fire = axil_wvalid && axil_wready;
      write_edge = edges + 2;
      axil_step();
      if (aw_fire) begin
        axil_awvalid = 1'b0;
      end
      if (w_fire) begin
        axil_wvalid = 1'b0;
      end
    end
    axil_bready = 1'b1;
    do begin
      b_fire = axil_bvalid && axil_bready;
      resp = axil_bresp;
      axil_step();
    end while (!b_fire);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit fire;
    axil_step();
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    do begin
      fire = axil_arvalid && axil_arready;
      axil_step();
    end while (!fire);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      fire = axil_rvalid && axil_rready;
      data = axil_rdata;
      resp = axil_rresp;
      axil_step();
    end while (!fire);
    axil_rready = 1'b0;
  endtask

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      $display("aksu_luf_smoke_tb: ERROR %s", what);
    end
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] value, input string what,
                             input logic [1:0] expected_resp = 2'b00);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, data, resp);
    check(resp == expected_resp && data == value,
          $sformatf("%s: read 0x%08x resp %0d, expected 0x%08x resp %0d", what, data, resp, value, expected_resp));
  endtask

  task automatic expect_write(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] expected_resp,
                              input string what);
    logic [1:0] resp;
    axil_write(addr, data, resp);
    check(resp == expected_resp, $sformatf("%s: write answered %0d, expected %0d", what, resp, expected_resp));
  endtask

  // Responses and conflicts of the register file
  task automatic register_checks();
    $display("aksu_luf_smoke_tb: register responses");
    expect_read(8'h18, 32'h0, "unmapped 0x18", 2'b10);
    expect_read(8'h80, 32'h0, "unmapped 0x80", 2'b10);
    expect_read(8'hFC, 32'h0, "unmapped 0xFC", 2'b10);
    expect_write(8'h3C, 32'h1, 2'b10, "unmapped 0x3C");
    expect_write(ID, 32'h0, 2'b10, "ID");
    expect_write(STATUS, 32'hFFFF_FFFF, 2'b10, "STATUS");
    expect_write(PIVOT + 8'd12, 32'h3FF, 2'b10, "PIVOT[3]");
    expect_read(ID, 32'h4C554601, "ID after write");
    expect_read(PIVOT + 8'd12, 32'h0, "PIVOT[3] after write");
    expect_read(CTRL, 32'h0, "CTRL");
    expect_read(8'h0C, 32'hF, "IRQ_ENABLE at reset");
    expect_write(CTRL, 32'h0, 2'b00, "CTRL with no bit");
    expect_read(STATUS, 32'h0, "STATUS after an empty CTRL");
    expect_write(CTRL, 32'h3, 2'b10, "CTRL with two bits");
    expect_read(STATUS, 32'h0, "STATUS after two bits");
    expect_read(IRQ_STATUS, 32'h8, "START_ERROR");
    check(axil_irq, "no interrupt on START_ERROR");
    expect_write(8'h0C, 32'h0, 2'b00, "IRQ_ENABLE off");
    @(negedge clk);
    check(!axil_irq, "interrupt with every enable off");
    expect_write(8'h0C, 32'hF, 2'b00, "IRQ_ENABLE on");
    expect_write(IRQ_STATUS, 32'h8, 2'b00, "clear START_ERROR");
    expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after clear");
  endtask

  // A core reset in mid-load, then an axil reset in mid-factor
  task automatic reset_checks();
    logic [1:0] resp;
    $display("aksu_luf_smoke_tb: core reset in mid-load");
    start_phase(0, "load before reset");
    expect_write(CTRL, 32'h2, 2'b10, "CTRL while a load runs");
    expect_read(STATUS, 32'h3, "STATUS in a load");
    load_panel(1000);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!ld_ready && !ul_valid, "stream ports active in core reset");
    expect_read(STATUS, 32'h10, "STATUS in core reset");
    expect_read(SINGULAR_COL, 32'h0, "SINGULAR_COL in core reset");
    expect_write(CTRL, 32'h1, 2'b10, "CTRL in core reset");
    expect_read(IRQ_STATUS, 32'h8, "START_ERROR kept through core reset");
    expect_write(IRQ_STATUS, 32'h8, 2'b00, "clear START_ERROR in core reset");
    @(negedge clk);
    rst_n = 1'b1;
    while (!u_dut.core_rst_n) begin
      @(negedge clk);
    end
    expect_read(STATUS, 32'h0, "STATUS after core reset");

    $display("aksu_luf_smoke_tb: register reset in mid-factor");
    start_phase(0, "load");
    load_panel();
    wait_irq(0, 2000, "load");
    start_phase(1, "factor");
    repeat (3000) @(negedge clk);
    axil_rst_n = 1'b0;
    repeat (6) @(negedge clk);
    check(!axil_awready && !axil_wready && !axil_arready && !axil_bvalid && !axil_rvalid && !axil_irq,
          "AXI ports active in register reset");
    check(u_dut.core_busy, "factor stopped by the register reset");
    axil_rst_n = 1'b1;

    // Offer a read so that it is taken at the first edge after the release
    axil_arvalid = 1'b1;
    axil_araddr = STATUS;
    while (!u_dut.axil_core_rst_n) begin
      @(negedge clk);
    end
    while (!axil_clk) begin
      @(negedge clk);
    end
    check(axil_arready, "no read taken at the first edge after the register reset");
    axil_step();
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    while (!axil_rvalid) begin
      axil_step();
    end
    check((axil_rdata & 32'h7) == 32'h5 && axil_rresp == 2'b00, $sformatf("STATUS after register reset 0x%08x", axil_rdata));
    axil_step();
    axil_rready = 1'b0;
    expect_read(8'h0C, 32'hF, "IRQ_ENABLE after register reset");
    wait_irq(1, 40000, "factor after register reset");

    // The banks keep the panel through a core reset in mid-unload
    $display("aksu_luf_smoke_tb: core reset in mid-unload");
    start_phase(2, "unload before reset");
    unload_panel(1500);
    core_reset();
    start_phase(2, "unload after reset");
    unload_panel();
    wait_irq(2, 2000, "unload after reset");
    check(compare_panel(panel_out, "unload after core reset") == 0, "unload after core reset differs");

    $display("aksu_luf_smoke_tb: core reset in mid-factor");
    start_phase(1, "factor before reset");
    repeat (5000) @(negedge clk);
    core_reset();
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    check(!ld_ready && !ul_valid, "stream ports active in core reset");
    rst_n = 1'b1;
    while (!u_dut.core_rst_n) begin
      @(negedge clk);
    end
    expect_read(STATUS, 32'h0, "STATUS after core reset");
  endtask

  task automatic start_phase(input int bit_index, input string name);
    logic [1:0] resp;
    axil_write(CTRL, 32'(1) << bit_index, resp);
    check(resp == 2'b00, $sformatf("%s start answered %0d", name, resp));
  endtask

  task automatic wait_irq(input int bit_index, input longint limit, input string name);
    longint begin_edge = edges;
    while (!axil_irq && (edges - begin_edge < limit)) begin
      @(negedge clk);
    end
    irq_edge = edges;
    check(axil_irq, $sformatf("%s: no interrupt within %0d cycles", name, limit));
    expect_read(IRQ_STATUS, 32'(1) << bit_index, $sformatf("%s IRQ_STATUS", name));
    begin
      logic [1:0] resp;
      axil_write(IRQ_STATUS, 32'hF, resp);
    end
  endtask

  // Load stream, with optional gaps in ld_valid
  task automatic load_panel(input int limit = BEATS);
    int     beat = 0;
    int     next = 0;
    longint begin_edge = edges;
    load_first = -1;
    ld_transfer = 1'b0;
    while (beat < limit && (edges - begin_edge < 200000)) begin
      @(negedge clk);
      if (ld_transfer) begin
        ld_valid = 1'b0;
      end
      if (!ld_valid) begin
        if (next < limit && ($urandom_range(99) >= ld_gap_percent)) begin
          for (int c = 0; c < 4; c++) begin
            ld_data[32 * c +: 32] = panel_in[4 * next + c];
          end
          ld_valid = 1'b1;
          next++;
        end
      end
      if (ld_valid && ld_ready) begin
        if (load_first < 0) begin
          load_first = edges + 1;
        end
        load_last = edges + 1;
        beat++;
        ld_transfer = 1'b1;
      end else begin
        ld_transfer = 1'b0;
      end
    end
    @(negedge clk);
    ld_valid = 1'b0;
    check(beat == limit, $sformatf("load took %0d beats", beat));
  endtask

  // Unload stream, with optional gaps in ul_ready
  // A drop takes ul_ready low for one cycle wherever the beat falls at
  // that place in a stream buffer
  task automatic unload_panel(input int limit = BEATS);
    int     beat = 0;
    bit     dropped = 0;
    longint begin_edge = edges;
    unload_first = -1;
    while (beat < limit && (edges - begin_edge < 200000)) begin
      @(negedge clk);
      ul_ready = ($urandom_range(99) >= ul_gap_percent);
      if (ul_drop_at >= 0 && (beat % 256) == ul_drop_at && !dropped) begin
        ul_ready = 1'b0;
        dropped = 1;
      end else if ((beat % 256) != ul_drop_at) begin
        dropped = 0;
      end
      if (ul_valid && ul_ready) begin
        if (unload_first < 0) begin
          unload_first = edges + 1;
        end
        unload_last = edges + 1;
        for (int c = 0; c < 4; c++) begin
          unloaded[4 * beat + c] = ul_data[32 * c +: 32];
        end
        beat++;
      end
    end
    @(negedge clk);
    ul_ready = 1'b0;
    check(beat == limit, $sformatf("unload took %0d beats", beat));
  endtask

  function automatic int compare_panel(input logic [31:0] expected [WORDS], input string what);
    int mismatches = 0;
    for (int i = 0; i < WORDS; i++) begin
      if (unloaded[i] !== expected[i]) begin
        if (mismatches < 8) begin
          $display("aksu_luf_smoke_tb: ERROR %s row %0d column %0d: 0x%08x, expected 0x%08x",
                   what, i / 16, i % 16, unloaded[i], expected[i]);
        end
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // Pivot loop probe: edge 0 is the last candidate in its bank port
  // register, and the broadcast must be in the bank port registers by 18
  longint cand_edge;
  longint last_word_edge;
  int     loop_worst = 0;
  int     word_worst = 0;

  always @(negedge clk) begin
    if (u_dut.u_sequencer.cand_last) begin
      cand_edge = edges;
    end
    if (|(u_dut.xin_valid & u_dut.xin_pivot)) begin
      last_word_edge = edges + 1;
    end
    if (u_dut.piv_valid) begin
      if (edges + 1 - cand_edge > loop_worst) begin
        loop_worst = int'(edges + 1 - cand_edge);
      end
      if (last_word_edge - cand_edge > word_worst) begin
        word_worst = int'(last_word_edge - cand_edge);
      end
    end
  end

  // Bank access probe: request to the word at the crossbar output
  longint read_request [$];
  int     access_min = 1000;
  int     access_max = 0;
  bit     monitor_reset_seen = 1'b0;

  always @(negedge clk) begin
    longint issued;
    if (!u_dut.core_rst_n) begin
      read_request.delete();
      monitor_reset_seen = 1'b1;
    end else if (monitor_reset_seen) begin
      for (int o = 0; o < 4; o++) begin
        if (u_dut.u_crossbar.capture_low[o] && read_request.size() > 0) begin
          issued = read_request.pop_front();
          if (int'(edges - issued) < access_min) begin
            access_min = int'(edges - issued);
          end
          if (int'(edges - issued) > access_max) begin
            access_max = int'(edges - issued);
          end
        end
      end
      if (u_dut.u_sequencer.unload_issue) begin
        read_request.push_back(edges + 1);
      end
    end
  end

  // Operand bus: the word driven two falling edges ago must be at the output
  logic [527:0] opnd_history [2];
  int           opnd_checked = 0;

  always @(negedge clk) begin
    if (edges > 4) begin
      if (opnd_out !== opnd_history[1]) begin
        errors++;
        if (errors < 10) begin
          $display("aksu_luf_smoke_tb: ERROR operand bus at edge %0d", edges);
        end
      end
      opnd_checked++;
    end
    opnd_history[1] = opnd_history[0];
    opnd_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
               $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 16'($urandom)};
    opnd_history[0] = opnd_in;
  end

  // Stop a run that hangs
  initial begin
    #(longint'(CLK_PERIOD) * 200000);
    $display("aksu_luf_smoke_tb: FAIL, timed out at edge %0d", edges);
    $finish;
  end

  initial begin
    logic [31:0] data;
    logic [1:0]  resp;
    int          mismatches;
    longint      factor_cycles;
    longint      factor_start;
    longint      phase_start;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "workload";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    void'($value$plusargs("ld_gaps=%d", ld_gap_percent));
    void'($value$plusargs("ul_gaps=%d", ul_gap_percent));
    void'($value$plusargs("ul_drop=%d", ul_drop_at));
    $readmemh({case_dir, "/", case_name, "_in.hex"}, panel_in);
    $readmemh({case_dir, "/", case_name, "_out.hex"}, panel_out);
    $readmemh({case_dir, "/", case_name, "_piv.hex"}, pivots);
    $display("aksu_luf_smoke_tb: case %s, load gaps %0d%%, unload gaps %0d%%", case_name, ld_gap_percent, ul_gap_percent);

    // Release both resets
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    axil_rst_n <= 1'b1;
    repeat (8) @(posedge clk);
    expect_read(ID, 32'h4C554601, "ID");
    expect_read(STATUS, 32'h0, "STATUS after reset");
    register_checks();
    reset_checks();

    // Round trip: load, then unload without factoring
    $display("aksu_luf_smoke_tb: load");
    start_phase(0, "load");
    phase_start = write_edge;
    load_panel();
    wait_irq(0, 2000, "load");
    $display("aksu_luf_smoke_tb: load_cycles %0d, load phase %0d cycles", load_last - load_first + 1,
             irq_edge - phase_start);
    if (ld_gap_percent == 0) begin
      check(load_last - load_first + 1 == BEATS, "load_cycles is not 4096");
    end

    $display("aksu_luf_smoke_tb: unload of the loaded panel");
    start_phase(2, "unload");
    phase_start = write_edge;
    unload_panel();
    wait_irq(2, 2000, "unload");
    $display("aksu_luf_smoke_tb: unload_cycles %0d, unload phase %0d cycles", unload_last - unload_first + 1,
             irq_edge - phase_start);
    if (ul_gap_percent == 0 && ul_drop_at < 0) begin
      check(unload_last - unload_first + 1 == BEATS, "unload_cycles is not 4096");
    end
    mismatches = compare_panel(panel_in, "round trip");
    check(mismatches == 0, $sformatf("round trip: %0d words differ", mismatches));
    $display("aksu_luf_smoke_tb: round trip %s", mismatches == 0 ? "matches" : "differs");

    // Factor the resident panel
    $display("aksu_luf_smoke_tb: factor");
    start_phase(1, "factor");
    factor_start = write_edge;
    wait_irq(1, 40000, "factor");
    factor_cycles = irq_edge - factor_start;
    $display("aksu_luf_smoke_tb: factor_cycles %0d", factor_cycles);
    for (int k = 0; k < 16; k++) begin
      expect_read(PIVOT + 8'(4 * k), pivots[k], $sformatf("PIVOT[%0d]", k));
    end
    expect_read(SINGULAR_COL, pivots[16], "SINGULAR_COL");
    $display("aksu_luf_smoke_tb: pivot loop %0d cycles to the broadcast, last pivot word at %0d",
             loop_worst, word_worst);

    $display("aksu_luf_smoke_tb: unload of the factored panel");
    start_phase(2, "unload");
    unload_panel();
    wait_irq(2, 2000, "unload");
    $display("aksu_luf_smoke_tb: unload_cycles %0d", unload_last - unload_first + 1);
    mismatches = compare_panel(panel_out, "factored panel");
    check(mismatches == 0, $sformatf("factored panel: %0d words differ", mismatches));
    $display("aksu_luf_smoke_tb: bank access %0d to %0d cycles, operand bus checked on %0d edges",
             access_min, access_max, opnd_checked);
    check(access_min == 6 && access_max == 6, "bank access is not 6 cycles");
    check(loop_worst > 0 && loop_worst <= 20 && word_worst < loop_worst, "pivot loop over 20 cycles");
    check(opnd_checked > 0, "operand bus not checked");

    if (errors == 0) begin
      $display("aksu_luf_smoke_tb: PASS");
    end else begin
      $display("aksu_luf_smoke_tb: FAIL with %0d errors", errors);
    end
    $finish;
  end

endmodule
