// Bank partition

module lu_bank
  import aksu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [2:0]  cmd_op,
  input  logic [7:0]  cmd_row,
  input  logic [7:0]  cmd_row2,
  input  logic [2:0]  cmd_word,
  input  logic        xin_valid,
  input  logic        xin_write,
  input  logic        xin_pivot,
  input  logic [7:0]  xin_row,
  input  logic [2:0]  xin_word,
  input  logic [63:0] xin_data,
  output logic        xout_valid,
  output logic [63:0] xout_data,
  output logic        cand_valid,
  output logic [31:0] cand_value,
  output logic [7:0]  cand_row,
  input  logic        piv_valid,
  input  logic [3:0]  piv_col,
  input  logic [31:0] piv_recip,
  input  logic        piv_zero,
  input  logic [7:0]  piv_first,
  output logic        sts_busy,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Register the reset
  logic rst_n_q;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  // Register the input ports
  logic        cmd_valid_q;
  logic [2:0]  cmd_op_q;
  logic [7:0]  cmd_row_q;
  logic [7:0]  cmd_row2_q;
  logic [2:0]  cmd_word_q;
  logic        xin_valid_q;
  logic        xin_write_q;
  logic        xin_pivot_q;
  logic [7:0]  xin_row_q;
  logic [2:0]  xin_word_q;
  logic [63:0] xin_data_q;
  logic        piv_valid_q;
  logic [3:0]  piv_col_q;
  logic [31:0] piv_recip_q;
  logic        piv_zero_q;
  logic [7:0]  piv_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      cmd_valid_q <= 1'b0;
      xin_valid_q <= 1'b0;
      piv_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      xin_valid_q <= xin_valid;
      piv_valid_q <= piv_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_row_q <= cmd_row;
    cmd_row2_q <= cmd_row2;
    cmd_word_q <= cmd_word;
    xin_write_q <= xin_write;
    xin_pivot_q <= xin_pivot;
    xin_row_q <= xin_row;
    xin_word_q <= xin_word;
    xin_data_q <= xin_data;
    piv_col_q <= piv_col;
    piv_recip_q <= piv_recip;
    piv_zero_q <= piv_zero;
    piv_first_q <= piv_first;
  end

  // Decode the command
  logic cmd_read;
  logic cmd_search;
  logic cmd_exchange;
  logic cmd_keeps_pivot;

  assign cmd_read = cmd_valid_q & (cmd_op_q == OP_READ);
  assign cmd_search = cmd_valid_q & (cmd_op_q == OP_SEARCH);
  assign cmd_exchange = cmd_valid_q & ((cmd_op_q == OP_EXCH_SRC) | (cmd_op_q == OP_EXCH_DST) | (cmd_op_q == OP_EXCH_SELF));
  assign cmd_keeps_pivot = (cmd_op_q == OP_EXCH_SRC) | (cmd_op_q == OP_EXCH_SELF);

  // Step through the search, with row 0 read straight from the command
  logic       search_active;
  logic [7:0] search_row;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      search_active <= 1'b0;
    end else if (cmd_search) begin
      search_active <= 1'b1;
    end else if (search_active & (search_row == 8'd255)) begin
      search_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_search) begin
      search_row <= 8'd1;
    end else if (search_active) begin
      search_row <= search_row + 8'd1;
    end
  end

  // Step through the exchange. Step 0 comes straight from the command. In
  // step s macro s reads the pivot row. In an exchange inside the bank macro
  // s - 1 also reads row k, macro s - 4 writes row k's word into row p, and
  // macro s - 12 writes the pivot word into row k. The step decodes are
  // registered so that no comparator lies before the SRAM controls.
  logic       exchange_active;
  logic       exchange_self;
  logic       exchange_keeps;
  logic [4:0] exchange_step;
  logic [4:0] exchange_next;
  logic [7:0] exchange_row_p;
  logic [7:0] exchange_row_k;
  logic       exchange_end;
  logic       exchange_reading;
  logic       exchange_second;
  logic       exchange_write_p;
  logic       exchange_write_k;
  logic [2:0] exchange_second_macro;

  assign exchange_next = exchange_step + 5'd1;
  assign exchange_end = exchange_self ? exchange_step == 5'd19 : exchange_step == 5'd7;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      exchange_active <= 1'b0;
      exchange_reading <= 1'b0;
      exchange_second <= 1'b0;
      exchange_write_p <= 1'b0;
      exchange_write_k <= 1'b0;
    end else if (cmd_exchange) begin
      exchange_active <= 1'b1;
      exchange_reading <= 1'b1;
      exchange_second <= cmd_op_q == OP_EXCH_SELF;
      exchange_write_p <= 1'b0;
      exchange_write_k <= 1'b0;
    end else if (exchange_active) begin
      exchange_active <= ~exchange_end;
      exchange_reading <= exchange_next <= 5'd7;
      exchange_second <= exchange_self & (exchange_next <= 5'd8);
      exchange_write_p <= exchange_self & (exchange_next >= 5'd4) & (exchange_next <= 5'd11);
      exchange_write_k <= exchange_self & (exchange_next >= 5'd12) & (exchange_next <= 5'd19);
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_exchange) begin
      exchange_self <= cmd_op_q == OP_EXCH_SELF;
      exchange_keeps <= cmd_keeps_pivot;
      exchange_step <= 5'd1;
      exchange_second_macro <= 3'd0;
      exchange_row_p <= cmd_row_q;
      exchange_row_k <= cmd_row2_q;
    end else if (exchange_active) begin
      exchange_step <= exchange_next;
      exchange_second_macro <= exchange_step[2:0];
    end
  end

  // Connect the update engine, which reads and writes up to one even and
  // one odd macro a cycle
  logic [1:0]       update_read_valid;
  logic [1:0][1:0]  update_read_index;
  logic [1:0][7:0]  update_read_row;
  logic [1:0]       update_write_valid;
  logic [1:0][1:0]  update_write_index;
  logic [1:0][7:0]  update_write_row;
  logic [1:0][63:0] update_write_data;
  logic        update_cand_valid;
  logic [31:0] update_cand_value;
  logic [7:0]  update_cand_row;
  logic        update_busy;
  logic        update_done;

  // Choose the primary read of the cycle
  typedef struct packed {
    logic to_xout;
    logic to_pivot;
    logic to_search;
    logic search_last;
    logic busy;
  } read_use_t;

  logic       primary_valid;
  logic [2:0] primary_macro;
  logic [7:0] primary_row;
  read_use_t  primary_use;

  always_comb begin
    primary_valid = 1'b1;
    primary_macro = 3'd0;
    primary_row = cmd_row_q;
    primary_use = '0;
    if (search_active) begin
      primary_row = search_row;
      primary_use.to_search = 1'b1;
      primary_use.search_last = search_row == 8'd255;
      primary_use.busy = 1'b1;
    end else if (exchange_reading) begin
      primary_macro = exchange_step[2:0];
      primary_row = exchange_row_p;
      primary_use.to_xout = 1'b1;
      primary_use.to_pivot = exchange_keeps;
      primary_use.busy = 1'b1;
    end else if (cmd_read) begin
      primary_macro = cmd_word_q;
      primary_use.to_xout = 1'b1;
    end else if (cmd_search) begin
      primary_row = 8'd0;
      primary_use.to_search = 1'b1;
      primary_use.busy = 1'b1;
    end else if (cmd_exchange) begin
      primary_use.to_xout = 1'b1;
      primary_use.to_pivot = cmd_keeps_pivot;
      primary_use.busy = 1'b1;
    end else begin
      primary_valid = 1'b0;
    end
  end

  // Read row k beside it in an exchange inside the bank
  logic       secondary_valid;
  logic [2:0] secondary_macro;

  assign secondary_valid = exchange_second;
  assign secondary_macro = exchange_second_macro;

  // Hold the pivot row and reciprocal for the lanes
  logic [WORDS-1:0][63:0] pivot_word;
  logic [WORDS-1:0]       pivot_word_loaded;
  logic [31:0]            pivot_recip;
  logic                   pivot_recip_loaded;

  // Keep one read data register for the even macros and one for the odd
  logic [WORDS-1:0][63:0] macro_rdata;
  logic [63:0]            read_even;
  logic [63:0]            read_odd;
  logic [63:0]            read_word;

  // Choose the other write of the cycle
  logic        write_valid;
  logic [2:0]  write_macro;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic        self_write_valid;
  logic [7:0]  self_write_row;
  logic [63:0] self_write_data;
  logic [2:0]  self_write_word;

  // Subtracting 4 from a 3-bit macro number flips its top bit
  assign self_write_word = {~exchange_step[2], exchange_step[1:0]};

  always_comb begin
    self_write_valid = exchange_write_p | exchange_write_k;
    if (exchange_write_k) begin
      self_write_row = exchange_row_k;
      self_write_data = pivot_word[self_write_word];
    end else begin
      self_write_row = exchange_row_p;
      self_write_data = self_write_word[0] ? read_odd : read_even;
    end
  end

  always_comb begin
    write_valid = 1'b1;
    write_macro = xin_word_q;
    write_row = xin_row_q;
    write_data = xin_data_q;
    if (self_write_valid) begin
      write_macro = self_write_word;
      write_row = self_write_row;
      write_data = self_write_data;
    end else if (!(xin_valid_q & xin_write_q)) begin
      write_valid = 1'b0;
    end
  end

  // Register the SRAM controls next to the macros, with one write data
  // register for the even macros and one for the odd
  logic [WORDS-1:0]      sram_enable;
  logic [WORDS-1:0]      sram_write;
  logic [WORDS-1:0][7:0] sram_addr;
  logic [1:0][63:0]      sram_wdata;

  for (genvar macro = 0; macro < WORDS; macro++) begin : g_macro
    localparam int PARITY = macro % 2;

    logic update_read_hit;
    logic update_write_hit;
    logic primary_hit;
    logic secondary_hit;
    logic write_hit;

    assign update_read_hit = update_read_valid[PARITY] & (update_read_index[PARITY] == 2'(macro / 2));
    assign update_write_hit = update_write_valid[PARITY] & (update_write_index[PARITY] == 2'(macro / 2));
    assign primary_hit = primary_valid & (primary_macro == 3'(macro));
    assign secondary_hit = secondary_valid & (secondary_macro == 3'(macro));
    assign write_hit = write_valid & (write_macro == 3'(macro));

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        sram_enable[macro] <= 1'b0;
        sram_write[macro] <= 1'b0;
      end else begin
        sram_enable[macro] <= update_read_hit | update_write_hit | primary_hit | secondary_hit | write_hit;
        sram_write[macro] <= update_write_hit | write_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (update_write_hit) begin
        sram_addr[macro] <= update_write_row[PARITY];
      end else if (write_hit) begin
        sram_addr[macro] <= write_row;
      end else if (update_read_hit) begin
        sram_addr[macro] <= update_read_row[PARITY];
      end else if (primary_hit) begin
        sram_addr[macro] <= primary_row;
      end else begin
        sram_addr[macro] <= exchange_row_k;
      end
    end

    lu_sram_256x64 u_sram (
      .clk(clk),
      .enable(sram_enable[macro]),
      .write(sram_write[macro]),
      .addr(sram_addr[macro]),
      .wdata(sram_wdata[PARITY]),
      .rdata(macro_rdata[macro])
    );
  end

  for (genvar parity = 0; parity < 2; parity++) begin : g_wdata
    always_ff @(posedge clk) begin
      if (update_write_valid[parity]) begin
        sram_wdata[parity] <= update_write_data[parity];
      end else begin
        sram_wdata[parity] <= write_data;
      end
    end
  end

  // Track each read to its data register by macro parity. The primary and
  // the secondary read always fall on macros of opposite parity.
  logic [1:0]      parity_read;
  logic [1:0][1:0] parity_index;

  always_comb begin
    for (int parity = 0; parity < 2; parity++) begin
      if (update_read_valid[parity]) begin
        parity_read[parity] = 1'b1;
        parity_index[parity] = update_read_index[parity];
      end else if (primary_valid & (primary_macro[0] == parity[0])) begin
        parity_read[parity] = 1'b1;
        parity_index[parity] = primary_macro[2:1];
      end else begin
        parity_read[parity] = secondary_valid & (secondary_macro[0] == parity[0]);
        parity_index[parity] = secondary_macro[2:1];
      end
    end
  end

  logic [1:0]      read_pending [2];
  logic [1:0][1:0] read_index [2];
  logic [2:0]      read_primary_macro [3];
  read_use_t       read_use [3];
  logic [7:0]      read_row [3];

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      read_pending[0] <= 2'b00;
      read_pending[1] <= 2'b00;
      for (int stage = 0; stage < 3; stage++) begin
        read_use[stage] <= '0;
      end
    end else begin
      read_pending[0] <= parity_read;
      read_pending[1] <= read_pending[0];
      read_use[0] <= primary_valid ? primary_use : '0;
      read_use[1] <= read_use[0];
      read_use[2] <= read_use[1];
    end
  end

  always_ff @(posedge clk) begin
    read_index[0] <= parity_index;
    read_index[1] <= read_index[0];
    read_primary_macro[0] <= primary_macro;
    read_primary_macro[1] <= read_primary_macro[0];
    read_primary_macro[2] <= read_primary_macro[1];
    read_row[0] <= primary_row;
    read_row[1] <= read_row[0];
    read_row[2] <= read_row[1];
  end

  always_ff @(posedge clk) begin
    if (read_pending[1][0]) begin
      read_even <= macro_rdata[{read_index[1][0], 1'b0}];
    end
    if (read_pending[1][1]) begin
      read_odd <= macro_rdata[{read_index[1][1], 1'b1}];
    end
  end

  assign read_word = read_primary_macro[2][0] ? read_odd : read_even;

  // Load the pivot row from this bank's own read or from the crossbar
  logic own_pivot;
  logic crossbar_pivot;
  logic column_done;

  assign own_pivot = read_use[2].to_pivot;
  assign crossbar_pivot = xin_valid_q & xin_pivot_q;
  assign column_done = update_done;

  for (genvar word = 0; word < WORDS; word++) begin : g_pivot
    logic own_hit;
    logic crossbar_hit;

    assign own_hit = own_pivot & (read_primary_macro[2] == 3'(word));
    assign crossbar_hit = crossbar_pivot & (xin_word_q == 3'(word));

    always_ff @(posedge clk) begin
      if (own_hit) begin
        pivot_word[word] <= read_word;
      end else if (crossbar_hit) begin
        pivot_word[word] <= xin_data_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n_q) begin
        pivot_word_loaded[word] <= 1'b0;
      end else if (own_hit | crossbar_hit) begin
        pivot_word_loaded[word] <= 1'b1;
      end else if (column_done) begin
        pivot_word_loaded[word] <= 1'b0;
      end
    end
  end

  // Hold the column setup from piv_valid to the end of the update
  logic [3:0] pivot_column;
  logic [7:0] pivot_first;
  logic       pivot_zero;
  logic       update_start;

  always_ff @(posedge clk) begin
    if (piv_valid_q) begin
      pivot_recip <= piv_recip_q;
      pivot_column <= piv_col_q;
      pivot_first <= piv_first_q;
      pivot_zero <= piv_zero_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      pivot_recip_loaded <= 1'b0;
    end else if (piv_valid_q) begin
      pivot_recip_loaded <= 1'b1;
    end else if (column_done) begin
      pivot_recip_loaded <= 1'b0;
    end
  end

  // Start once the pivot row and reciprocal are in and every exchange write
  // has been issued
  assign update_start = pivot_recip_loaded & (&pivot_word_loaded) & ~update_busy & ~exchange_active & ~(xin_valid_q & xin_write_q);

  lu_update u_update (
    .clk(clk),
    .rst_n(rst_n_q),
    .start(update_start),
    .column(pivot_column),
    .first_row(pivot_first),
    .zero_pivot(pivot_zero),
    .recip(pivot_recip),
    .pivot_word(pivot_word),
    .read_valid(update_read_valid),
    .read_index(update_read_index),
    .read_row(update_read_row),
    .read_data({read_odd, read_even}),
    .write_valid(update_write_valid),
    .write_index(update_write_index),
    .write_row(update_write_row),
    .write_data(update_write_data),
    .cand_valid(update_cand_valid),
    .cand_value(update_cand_value),
    .cand_row(update_cand_row),
    .busy(update_busy),
    .done(update_done)
  );

  // Track the candidate of the search or the next column
  logic        search_hit;
  logic        search_final;
  logic [31:0] best_value;
  logic [7:0]  best_row;

  assign search_hit = read_use[2].to_search;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      search_final <= 1'b0;
    end else begin
      search_final <= read_use[2].search_last;
    end
  end

  lu_candidate u_candidate (
    .clk(clk),
    .rst_n(rst_n_q),
    .clear(cmd_search | update_start),
    .in_valid(search_hit | update_cand_valid),
    .in_value(search_hit ? read_word[31:0] : update_cand_value),
    .in_row(search_hit ? read_row[2] : update_cand_row),
    .best_value(best_value),
    .best_row(best_row)
  );

  // Register the output ports
  logic candidate_ready;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      candidate_ready <= 1'b0;
    end else begin
      candidate_ready <= search_final;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      xout_valid <= 1'b0;
      cand_valid <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      xout_valid <= read_use[2].to_xout;
      cand_valid <= candidate_ready | update_done;
      sts_busy <= cmd_search | cmd_exchange | search_active | exchange_active | read_use[0].busy | read_use[1].busy | read_use[2].busy | search_final | candidate_ready | pivot_recip_loaded | update_busy;
    end
  end

  always_ff @(posedge clk) begin
    xout_data <= read_word;
    cand_value <= best_value;
    cand_row <= best_row;
  end

  // Tie off scan, which is stitched after placement
  assign scan_out = 4'd0;

endmodule
