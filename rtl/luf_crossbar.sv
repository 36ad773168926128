// Bank row crossbar

module luf_crossbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Bank read ports
  input  logic [3:0]       xout_valid,
  input  logic [3:0][63:0] xout_data,

  // Requests, issued with the bank commands
  input  logic             req_exch,
  input  logic [2:0]       req_word,
  input  logic [3:0]       req_unload_low,
  input  logic [3:0]       req_unload_high,

  // Exchange routing
  input  logic [3:0][3:0]  exch_source,
  input  logic [3:0]       exch_enable,
  input  logic [3:0]       exch_write,
  input  logic [3:0]       exch_pivot,
  input  logic [3:0][7:0]  exch_row,

  // Load words, one cycle ahead of their capture
  input  logic [3:0]       load_low_select,
  input  logic [63:0]      load_low_data,
  input  logic [7:0]       load_low_row,
  input  logic [2:0]       load_low_word,
  input  logic [3:0]       load_high_select,
  input  logic [63:0]      load_high_data,
  input  logic [7:0]       load_high_row,
  input  logic [2:0]       load_high_word,

  // Bank write ports
  output logic [3:0]       xin_valid,
  output logic [3:0]       xin_write,
  output logic [3:0]       xin_pivot,
  output logic [3:0][7:0]  xin_row,
  output logic [3:0][2:0]  xin_word,
  output logic [3:0][63:0] xin_data,

  // Unload entries, two words of one row
  output logic             entry_valid,
  output logic [127:0]     entry_data
);

  // Bank access edges: request 0, bank command register 1, bank read port
  // register 5, capture 6. The request tags wait in stages 1 to 4.
  localparam int WAIT_STAGES = 4;

  logic [WAIT_STAGES-1:0]      wait_exch;
  logic [WAIT_STAGES-1:0][2:0] wait_word;
  logic [WAIT_STAGES-1:0][3:0] wait_low;
  logic [WAIT_STAGES-1:0][3:0] wait_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_exch <= '0;
      wait_low <= '0;
      wait_high <= '0;
    end else begin
      wait_exch <= {wait_exch[WAIT_STAGES-2:0], req_exch};
      wait_low <= {wait_low[WAIT_STAGES-2:0], req_unload_low};
      wait_high <= {wait_high[WAIT_STAGES-2:0], req_unload_high};
    end
  end

  always_ff @(posedge clk) begin
    wait_word <= {wait_word[WAIT_STAGES-2:0], req_word};
  end

  // Stage 5 holds the decoded select of every capture register, so that
  // the bank hop sees only the AND-OR of the select
  logic [3:0][3:0] select;
  logic [3:0]      hop_valid;
  logic [3:0]      hop_write;
  logic [3:0]      hop_pivot;
  logic [3:0][7:0] hop_row;
  logic [2:0]      hop_word;
  logic [3:0]      hop_low;
  logic [3:0]      hop_high;
  logic            exch_last;

  assign exch_last = wait_exch[WAIT_STAGES-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
      hop_valid <= 4'b0000;
      hop_write <= 4'b0000;
      hop_pivot <= 4'b0000;
      hop_low <= 4'b0000;
      hop_high <= 4'b0000;
    end else begin
      for (int o = 0; o < 4; o++) begin
        if (exch_last && exch_enable[o]) begin
          select[o] <= exch_source[o];
        end else if (wait_low[WAIT_STAGES-1][o] || wait_high[WAIT_STAGES-1][o]) begin
          select[o] <= 4'b0001 << o;
        end else begin
          select[o] <= 4'b0000;
        end
        hop_valid[o] <= exch_last & exch_enable[o];
        hop_write[o] <= exch_last & exch_write[o];
        hop_pivot[o] <= exch_last & exch_pivot[o];
        hop_low[o] <= wait_low[WAIT_STAGES-1][o];
        hop_high[o] <= wait_high[WAIT_STAGES-1][o];
      end
    end
  end

  always_ff @(posedge clk) begin
    hop_row <= exch_row;
    hop_word <= wait_word[WAIT_STAGES-1];
  end

  // Capture registers, the word at the crossbar output
  logic [3:0] capture_low;
  logic [3:0] capture_high;

  for (genvar o = 0; o < 4; o++) begin : g_output
    logic        capture_enable;
    logic        capture_clk;
    logic [63:0] bank_word;
    logic [63:0] load_word;

    assign capture_enable = (|select[o]) | load_low_select[o] | load_high_select[o];

    aksu_clock_gate u_gate (
      .clk(clk),
      .enable(capture_enable),
      .scan_en(scan_en),
      .gated_clk(capture_clk)
    );

    always_comb begin
      bank_word = '0;
      for (int b = 0; b < 4; b++) begin
        bank_word = bank_word | (xout_data[b] & {64{select[o][b]}});
      end
    end

    // Join the load words after the bank select
    assign load_word = (load_low_data & {64{load_low_select[o]}}) | (load_high_data & {64{load_high_select[o]}});

    logic [63:0] captured;

    always_ff @(posedge capture_clk) begin
      captured <= bank_word | load_word;
    end

    assign xin_data[o] = captured;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        xin_valid[o] <= 1'b0;
        xin_write[o] <= 1'b0;
        xin_pivot[o] <= 1'b0;
        capture_low[o] <= 1'b0;
        capture_high[o] <= 1'b0;
      end else begin
        xin_valid[o] <= hop_valid[o] | load_low_select[o] | load_high_select[o];
        xin_write[o] <= hop_write[o] | load_low_select[o] | load_high_select[o];
        xin_pivot[o] <= hop_pivot[o];
        capture_low[o] <= hop_low[o];
        capture_high[o] <= hop_high[o];
      end
    end

    always_ff @(posedge clk) begin
      if (load_low_select[o]) begin
        xin_row[o] <= load_low_row;
        xin_word[o] <= load_low_word;
      end else if (load_high_select[o]) begin
        xin_row[o] <= load_high_row;
        xin_word[o] <= load_high_word;
      end else begin
        xin_row[o] <= hop_row[o];
        xin_word[o] <= hop_word;
      end
    end
  end

  // Collect registers pair the low and high word of an unload entry
  logic [3:0][127:0] collect;
  logic [3:0]        collect_valid;

  for (genvar o = 0; o < 4; o++) begin : g_collect
    logic low_clk;
    logic high_clk;

    aksu_clock_gate u_low_gate (
      .clk(clk),
      .enable(capture_low[o]),
      .scan_en(scan_en),
      .gated_clk(low_clk)
    );

    aksu_clock_gate u_high_gate (
      .clk(clk),
      .enable(capture_high[o]),
      .scan_en(scan_en),
      .gated_clk(high_clk)
    );

    logic [63:0] low_word;
    logic [63:0] high_word;

    always_ff @(posedge low_clk) begin
      low_word <= xin_data[o];
    end

    always_ff @(posedge high_clk) begin
      high_word <= xin_data[o];
    end

    assign collect[o] = {high_word, low_word};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        collect_valid[o] <= 1'b0;
      end else begin
        collect_valid[o] <= capture_high[o];
      end
    end
  end

  // At most one bank completes an entry in a cycle
  always_comb begin
    entry_data = '0;
    for (int o = 0; o < 4; o++) begin
      entry_data = entry_data | (collect[o] & {128{collect_valid[o]}});
    end
  end

  assign entry_valid = |collect_valid;

endmodule
