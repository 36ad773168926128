// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  // Pattern bits checked beyond the longest chain
  localparam int OBSERVE = 512;

  logic clk;
  logic axil_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic ld_ready;
  logic ul_valid;
  logic [127:0] ul_data;
  logic [527:0] opnd_out;
  logic axil_awready;
  logic axil_wready;
  logic axil_bvalid;
  logic [1:0] axil_bresp;
  logic axil_arready;
  logic axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;
  logic axil_irq;

  // Functional inputs stay idle and both resets released
  aksu_luf dut (
    .clk(clk),
    .rst_n(1'b1),
    .axil_clk(axil_clk),
    .axil_rst_n(1'b1),
    .ld_valid(1'b0),
    .ld_ready(ld_ready),
    .ld_data(128'd0),
    .ul_valid(ul_valid),
    .ul_ready(1'b0),
    .ul_data(ul_data),
    .opnd_in(528'd0),
    .opnd_out(opnd_out),
    .axil_awvalid(1'b0),
    .axil_awready(axil_awready),
    .axil_awaddr(8'd0),
    .axil_wvalid(1'b0),
    .axil_wready(axil_wready),
    .axil_wdata(32'd0),
    .axil_wstrb(4'd0),
    .axil_bvalid(axil_bvalid),
    .axil_bready(1'b0),
    .axil_bresp(axil_bresp),
    .axil_arvalid(1'b0),
    .axil_arready(axil_arready),
    .axil_araddr(8'd0),
    .axil_rvalid(axil_rvalid),
    .axil_rready(1'b0),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_irq(axil_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  int unsigned state [CHAINS];
  logic [15:0] sent [$];
  logic [15:0] seen [$];
  real period;
  int seed;
  int longest;
  int cycles;
  int failures;

  // Step one chain's pattern generator
  function automatic bit next_bit(int chain);
    int unsigned value;
    value = state[chain];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    state[chain] = value;
    return value[0];
  endfunction

  // Compare a chain's output with its input delayed by a given length
  function automatic int mismatches(int chain, int delay, bit inverted);
    int count;
    count = 0;
    for (int edge_index = delay; edge_index <= cycles; edge_index++) begin
      if (seen[edge_index - 1][chain] !== (sent[edge_index - delay][chain] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    // Read the chains that the netlist trace found
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 10.0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain])) begin
        $error("no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) begin
        $error("no polarity for chain %0d", chain);
        $finish;
      end
      invert[chain] = value[0];
      state[chain] = 32'h2545_F491 ^ (chain * 32'h9E37_79B9) ^ seed;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = longest + OBSERVE;
    $display("scan: shifting %0d cycles at %0.1f ns, longest chain %0d", cycles, period, longest);

    // Enter shift mode with both clocks low
    clk = 1'b0;
    axil_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;

    // Shift. Each bit is applied a quarter period after a rising edge and
    // the output is read a quarter period before the next one, after the
    // lockup latches have passed the previous edge's data.
    for (int edge_index = 1; edge_index <= cycles; edge_index++) begin
      logic [15:0] word;
      for (int chain = 0; chain < CHAINS; chain++) begin
        word[chain] = next_bit(chain);
      end
      sent.push_back(word);
      scan_in = word;
      #(period / 4);
      clk = 1'b1;
      axil_clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      axil_clk = 1'b0;
      #(period / 4);
      seen.push_back(scan_out);
      if (edge_index % 500 == 0) begin
        $display("scan: %0d of %0d edges", edge_index, cycles);
      end
    end

    // Check each chain at its traced length, then find the length it shows
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int measured;
      bit measured_invert;
      errors = mismatches(chain, length[chain], invert[chain]);
      measured = 0;
      measured_invert = 1'b0;
      for (int delay = 1; delay <= cycles - OBSERVE + 1 && measured == 0; delay++) begin
        if (mismatches(chain, delay, 1'b0) == 0) begin
          measured = delay;
          measured_invert = 1'b0;
        end else if (mismatches(chain, delay, 1'b1) == 0) begin
          measured = delay;
          measured_invert = 1'b1;
        end
      end
      if (errors == 0 && measured == length[chain] && measured_invert == invert[chain]) begin
        $display("SCAN chain %0d length %0d %s: %0d bits match, PASS", chain, length[chain],
                 invert[chain] ? "inverting" : "non-inverting", cycles - length[chain] + 1);
      end else begin
        failures++;
        if (measured == 0) begin
          $display("SCAN chain %0d length %0d %s: %0d of %0d bits differ, no length up to %0d fits, FAIL",
                   chain, length[chain], invert[chain] ? "inverting" : "non-inverting", errors,
                   cycles - length[chain] + 1, cycles - OBSERVE + 1);
        end else begin
          $display("SCAN chain %0d length %0d %s: %0d of %0d bits differ, shows length %0d %s, FAIL",
                   chain, length[chain], invert[chain] ? "inverting" : "non-inverting", errors,
                   cycles - length[chain] + 1, measured, measured_invert ? "inverting" : "non-inverting");
        end
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
