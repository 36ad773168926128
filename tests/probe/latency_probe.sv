// Bank access and pivot loop probe

`timescale 1ps / 1ps

module latency_probe;

  import aksu_pkg::*;

  localparam int CLK_HALF = 555;
  localparam int CLK_PERIOD = 2 * CLK_HALF;
  localparam int BEATS = 4096;
  localparam int PANEL_WORDS = 16384;
  localparam int READS_PER_BANK = PANEL_WORDS / 2 / BANKS;
  localparam int PIVOT_WAIT_LIMIT = 200;
  localparam longint WATCHDOG_CYCLES = 400000;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] PIVOT = 8'h40;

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

  // Both clocks rise together. Inputs are driven and outputs sampled at the
  // falling edge of clk, where no register of the design changes.
  always #(CLK_HALF) clk = ~clk;
  always #(CLK_PERIOD) axil_clk = ~axil_clk;

  aksu_luf u_dut (.*);

  // Count rising edges, so that a falling-edge sample reads the last one
  longint edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Limits and results
  int    access_limit = 7;
  int    pivot_limit = 20;
  int    errors = 0;
  string case_dir = "tests/cases";

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("[%0d] probe: ERROR %s", edges, message);
    end
  endtask

  // Register access
  // Step to the falling edge of clk in the first half of a register cycle
  task automatic axil_step();
    do begin
      @(negedge clk);
    end while (!axil_clk);
  endtask

  task automatic axil_write(input logic [7:0] addr, input logic [31:0] data);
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
      b_fire = axil_bvalid;
      if (b_fire && axil_bresp != 2'b00) begin
        fail($sformatf("write of 0x%08x to 0x%02x answered %0d", data, addr, axil_bresp));
      end
      axil_step();
    end while (!b_fire);
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] addr, output logic [31:0] data);
    bit fire;
    axil_step();
    axil_arvalid = 1'b1;
    axil_araddr = addr;
    do begin
      fire = axil_arready;
      axil_step();
    end while (!fire);
    axil_arvalid = 1'b0;
    axil_rready = 1'b1;
    do begin
      fire = axil_rvalid;
      data = axil_rdata;
      if (fire && axil_rresp != 2'b00) begin
        fail($sformatf("read of 0x%02x answered %0d", addr, axil_rresp));
      end
      axil_step();
    end while (!fire);
    axil_rready = 1'b0;
  endtask

  // Start a phase and wait for its interrupt
  task automatic run_phase(input int phase_bit, input string name, input longint limit);
    longint      begin_edge;
    logic [31:0] status;
    axil_write(CTRL, 32'(1) << phase_bit);
    begin_edge = edges;
    while (!axil_irq && edges - begin_edge < limit) begin
      @(negedge clk);
    end
    if (!axil_irq) begin
      fail($sformatf("%s: no interrupt within %0d cycles", name, limit));
    end
    axil_read(IRQ_STATUS, status);
    if (status != 32'(1) << phase_bit) begin
      fail($sformatf("%s: IRQ_STATUS 0x%08x", name, status));
    end
    axil_write(IRQ_STATUS, 32'hF);
    $display("[%0d] probe: %s done after %0d cycles", edges, name, edges - begin_edge);
  endtask

  // Panel streams, with the other side always ready
  logic [31:0] panel [PANEL_WORDS];
  logic [31:0] expected [PANEL_WORDS];
  logic [31:0] unloaded [PANEL_WORDS];
  logic [31:0] pivots [17];

  task automatic load_stream();
    int  beat = 0;
    bit  taken;
    fork
      run_phase(0, "load", 20000);
      begin
        @(negedge clk);
        for (int c = 0; c < 4; c++) begin
          ld_data[32 * c +: 32] = panel[4 * beat + c];
        end
        ld_valid = 1'b1;
        while (beat < BEATS) begin
          taken = ld_ready;
          @(negedge clk);
          if (taken) begin
            beat++;
            if (beat < BEATS) begin
              for (int c = 0; c < 4; c++) begin
                ld_data[32 * c +: 32] = panel[4 * beat + c];
              end
            end else begin
              ld_valid = 1'b0;
            end
          end
        end
      end
    join
  endtask

  task automatic unload_stream();
    int beat = 0;
    fork
      run_phase(2, "unload", 20000);
      begin
        @(negedge clk);
        ul_ready = 1'b1;
        while (beat < BEATS) begin
          if (ul_valid) begin
            for (int c = 0; c < 4; c++) begin
              unloaded[4 * beat + c] = ul_data[32 * c +: 32];
            end
            beat++;
          end
          @(negedge clk);
        end
        ul_ready = 1'b0;
      end
    join
  endtask

  task automatic compare_panel(input string what);
    int mismatches = 0;
    for (int i = 0; i < PANEL_WORDS; i++) begin
      if (unloaded[i] !== expected[i]) begin
        if (mismatches < 4) begin
          fail($sformatf("%s: row %0d column %0d is 0x%08x, expected 0x%08x", what, i / 16, i % 16,
                         unloaded[i], expected[i]));
        end
        mismatches++;
      end
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d words differ", what, mismatches));
    end else begin
      $display("[%0d] probe: %s matches", edges, what);
    end
  endtask

  // Bank access monitor
  // A READ request is the sequencer's command register holding READ. Every
  // word of the probe panel is unique, so the word that appears in the
  // bank's capture register is matched to its request by value.
  logic [3:0][63:0] captured;

  assign captured[0] = u_dut.u_crossbar.g_output[0].captured;
  assign captured[1] = u_dut.u_crossbar.g_output[1].captured;
  assign captured[2] = u_dut.u_crossbar.g_output[2].captured;
  assign captured[3] = u_dut.u_crossbar.g_output[3].captured;

  bit     access_watch = 1'b0;
  longint access_pending [BANKS][logic [63:0]];
  int     access_reads [BANKS];
  int     access_min [BANKS];
  int     access_max [BANKS];
  int     access_requests [BANKS];

  always @(negedge clk) begin
    int     row;
    int     word;
    longint request_edge;
    logic [63:0] value;
    if (access_watch) begin
      for (int b = 0; b < BANKS; b++) begin

        // Match the captured word first, since a request cannot arrive at its own edge
        if (access_pending[b].exists(captured[b])) begin
          request_edge = access_pending[b][captured[b]];
          access_pending[b].delete(captured[b]);
          access_reads[b]++;
          if (int'(edges - request_edge) < access_min[b]) begin
            access_min[b] = int'(edges - request_edge);
          end
          if (int'(edges - request_edge) > access_max[b]) begin
            access_max[b] = int'(edges - request_edge);
          end
        end

        // Record a new request with the word that it must return
        if (u_dut.cmd_valid[b] && u_dut.cmd_op[b] == OP_READ) begin
          row = 4 * int'(u_dut.cmd_row[b]) + b;
          word = int'(u_dut.cmd_word[b]);
          value = {panel[16 * row + 2 * word + 1], panel[16 * row + 2 * word]};
          if (access_pending[b].exists(value)) begin
            fail($sformatf("bank %0d: row %0d word %0d requested twice", b, row, word));
          end
          access_pending[b][value] = edges;
          access_requests[b]++;
        end
      end
    end
  end

  // Pivot loop monitor
  // Edge 0 is the last bank's cand_valid pulse that opens column k. The
  // loop ends at the first edge where every bank holds all eight pivot
  // words and the reciprocal.
  logic [3:0] cand_pulse;
  logic [3:0] words_ready;
  logic [3:0] recip_ready;
  logic [3:0] bank_ready;

  assign cand_pulse[0] = u_dut.u_bank0.cand_valid;
  assign cand_pulse[1] = u_dut.u_bank1.cand_valid;
  assign cand_pulse[2] = u_dut.u_bank2.cand_valid;
  assign cand_pulse[3] = u_dut.u_bank3.cand_valid;
  assign words_ready[0] = u_dut.u_bank0.pivot_word_loaded == 8'hFF;
  assign words_ready[1] = u_dut.u_bank1.pivot_word_loaded == 8'hFF;
  assign words_ready[2] = u_dut.u_bank2.pivot_word_loaded == 8'hFF;
  assign words_ready[3] = u_dut.u_bank3.pivot_word_loaded == 8'hFF;
  assign recip_ready[0] = u_dut.u_bank0.pivot_recip_loaded;
  assign recip_ready[1] = u_dut.u_bank1.pivot_recip_loaded;
  assign recip_ready[2] = u_dut.u_bank2.pivot_recip_loaded;
  assign recip_ready[3] = u_dut.u_bank3.pivot_recip_loaded;
  assign bank_ready = words_ready & recip_ready;

  // Name the exchange of column k from the expected pivot row
  function automatic string exchange_kind(input int k);
    if (pivots[k] == 32'(k)) begin
      return "none";
    end else if (pivots[k][1:0] == 2'(k)) begin
      return "same_bank";
    end
    return "between_banks";
  endfunction

  bit     pivot_watch = 1'b0;
  bit     pivot_waiting = 1'b0;
  int     pivot_column = 0;
  logic [3:0] cand_seen = 4'b0000;
  longint cand_edge;
  longint words_edge;
  longint recip_edge;
  int     pivot_cycles [COLS];
  int     pivot_worst = 0;
  int     pivot_measured = 0;
  string  pivot_case;

  always @(negedge clk) begin
    if (pivot_watch && pivot_column < COLS) begin
      if (pivot_waiting) begin
        if (|cand_pulse) begin
          fail($sformatf("%s k=%0d: candidate pulse 0x%0h before the pivot row was in every bank",
                         pivot_case, pivot_column, cand_pulse));
        end
        if (&words_ready && words_edge < 0) begin
          words_edge = edges;
        end
        if (&recip_ready && recip_edge < 0) begin
          recip_edge = edges;
        end
        if (&bank_ready) begin
          pivot_cycles[pivot_column] = int'(edges - cand_edge);
          pivot_measured++;
          if (pivot_cycles[pivot_column] > pivot_worst) begin
            pivot_worst = pivot_cycles[pivot_column];
          end
          $display("PROBE pivot_loop case=%s k=%0d cycles=%0d words=%0d recip=%0d p=%0d exchange=%s", pivot_case,
                   pivot_column, pivot_cycles[pivot_column], words_edge - cand_edge, recip_edge - cand_edge,
                   pivots[pivot_column], exchange_kind(pivot_column));
          pivot_waiting = 1'b0;
          pivot_column++;
        end else if (edges - cand_edge > PIVOT_WAIT_LIMIT) begin
          fail($sformatf("%s k=%0d: pivot row and reciprocal not in every bank %0d cycles after the last candidate",
                         pivot_case, pivot_column, PIVOT_WAIT_LIMIT));
          pivot_waiting = 1'b0;
          pivot_column = COLS;
        end
      end else begin
        cand_seen = cand_seen | cand_pulse;
        if (&cand_seen) begin
          cand_edge = edges;
          words_edge = -1;
          recip_edge = -1;
          cand_seen = 4'b0000;
          pivot_waiting = 1'b1;
          if (&bank_ready) begin
            fail($sformatf("%s k=%0d: banks already hold a pivot row at the last candidate", pivot_case, pivot_column));
          end
        end
      end
    end
  end

  // Probe panel: every word is a normal number in [1, 2) whose low bits
  // hold its row and column
  task automatic make_probe_panel();
    for (int row = 0; row < 1024; row++) begin
      for (int column = 0; column < COLS; column++) begin
        panel[16 * row + column] = 32'h3F80_0000 | 32'((row << 4) | column);
        expected[16 * row + column] = panel[16 * row + column];
      end
    end
  endtask

  task automatic measure_access();
    $display("[%0d] probe: bank access on the unload of a panel of unique words", edges);
    make_probe_panel();
    load_stream();
    for (int b = 0; b < BANKS; b++) begin
      access_pending[b].delete();
      access_reads[b] = 0;
      access_requests[b] = 0;
      access_min[b] = 1000;
      access_max[b] = 0;
    end
    access_watch = 1'b1;
    unload_stream();
    repeat (20) @(negedge clk);
    access_watch = 1'b0;
    compare_panel("round trip of the probe panel");
  endtask

  task automatic measure_pivot(input string name);
    logic [31:0] pivot_row;
    $display("[%0d] probe: pivot loop of case %s", edges, name);
    $readmemh({case_dir, "/", name, "_in.hex"}, panel);
    $readmemh({case_dir, "/", name, "_out.hex"}, expected);
    $readmemh({case_dir, "/", name, "_piv.hex"}, pivots);
    load_stream();
    pivot_case = name;
    pivot_column = 0;
    pivot_measured = 0;
    pivot_waiting = 1'b0;
    cand_seen = 4'b0000;
    pivot_watch = 1'b1;
    run_phase(1, "factor", 40000);
    pivot_watch = 1'b0;
    if (pivot_measured != COLS) begin
      fail($sformatf("%s: %0d of %0d pivot loops measured", name, pivot_measured, COLS));
    end
    for (int k = 0; k < COLS; k++) begin
      axil_read(PIVOT + 8'(4 * k), pivot_row);
      if (pivot_row != pivots[k]) begin
        fail($sformatf("%s: PIVOT[%0d] is %0d, expected %0d", name, k, pivot_row, pivots[k]));
      end
    end
    unload_stream();
    compare_panel({"factored ", name});
  endtask

  // Stop a run that hangs
  initial begin
    #(longint'(CLK_PERIOD) * WATCHDOG_CYCLES);
    $display("[%0d] probe: timed out", edges);
    $display("PROBE FAIL");
    $fatal(1, "probe timed out");
  end

  initial begin
    int access_all_min = 1000;
    int access_all_max = 0;
    bit passed;

    void'($value$plusargs("access_limit=%d", access_limit));
    void'($value$plusargs("pivot_limit=%d", pivot_limit));
    void'($value$plusargs("cases=%s", case_dir));
    $display("[0] probe: limits %0d cycles for a bank access, %0d for the pivot loop", access_limit, pivot_limit);

    // Release both resets
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8) @(negedge clk);

    // Bank access
    measure_access();
    for (int b = 0; b < BANKS; b++) begin
      $display("PROBE bank_access bank=%0d min=%0d max=%0d reads=%0d", b, access_min[b], access_max[b], access_reads[b]);
      if (access_requests[b] != READS_PER_BANK) begin
        fail($sformatf("bank %0d: %0d READ requests, expected %0d", b, access_requests[b], READS_PER_BANK));
      end
      if (access_reads[b] != access_requests[b]) begin
        fail($sformatf("bank %0d: %0d of %0d words never reached the capture register", b,
                       access_requests[b] - access_reads[b], access_requests[b]));
      end
      if (access_reads[b] > 0) begin
        if (access_min[b] < access_all_min) begin
          access_all_min = access_min[b];
        end
        if (access_max[b] > access_all_max) begin
          access_all_max = access_max[b];
        end
      end
    end
    if (access_all_max == 0) begin
      fail("no bank access measured");
    end
    if (access_all_min != access_all_max) begin
      fail($sformatf("bank access varies from %0d to %0d cycles", access_all_min, access_all_max));
    end
    if (access_all_max > access_limit) begin
      fail($sformatf("bank access %0d cycles, limit %0d", access_all_max, access_limit));
    end

    // Pivot loop
    pivot_worst = 0;
    measure_pivot("workload");
    measure_pivot("piv_same");
    measure_pivot("piv_diag");
    if (pivot_worst > pivot_limit) begin
      fail($sformatf("pivot loop %0d cycles, limit %0d", pivot_worst, pivot_limit));
    end

    $display("FIGURE bank_access_cycles %0d", access_all_max);
    $display("FIGURE pivot_loop_cycles %0d", pivot_worst);
    passed = errors == 0;
    if (passed) begin
      $display("PROBE PASS");
      $finish;
    end else begin
      $display("[%0d] probe: %0d errors", edges, errors);
      $display("PROBE FAIL");
      $fatal(1, "probe failed");
    end
  end

endmodule
