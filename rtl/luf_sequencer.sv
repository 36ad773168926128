// Panel sequencer

module luf_sequencer
  import aksu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [2:0]       start,

  // Bank candidates
  input  logic [3:0]       cand_valid,
  input  logic [3:0][31:0] cand_value,
  input  logic [3:0][7:0]  cand_row,

  // Bank commands
  output logic [3:0]       cmd_valid,
  output logic [3:0][2:0]  cmd_op,
  output logic [3:0][7:0]  cmd_row,
  output logic [3:0][7:0]  cmd_row2,
  output logic [3:0][2:0]  cmd_word,

  // Pivot broadcast
  output logic             piv_valid,
  output logic [3:0]       piv_col,
  output logic [31:0]      piv_recip,
  output logic             piv_zero,
  output logic [3:0][7:0]  piv_first,

  // Crossbar requests, issued with the bank commands
  output logic             xbar_exch,
  output logic [2:0]       xbar_word,
  output logic [3:0]       xbar_unload_low,
  output logic [3:0]       xbar_unload_high,

  // Exchange routing of the column
  output logic [3:0][3:0]  exch_source,
  output logic [3:0]       exch_enable,
  output logic [3:0]       exch_write,
  output logic [3:0]       exch_pivot,
  output logic [3:0][7:0]  exch_row,

  // Stream paths
  output logic             load_start,
  input  logic             load_done,
  output logic             unload_start,
  input  logic             unload_credit,
  output logic             unload_issue,
  input  logic             unload_done,

  // Status
  output logic             busy,
  output logic [1:0]       phase,
  output logic             singular,
  output logic [3:0]       singular_col,
  output logic [15:0][9:0] pivot_rows,
  output logic [2:0]       done_event
);

  localparam logic [1:0] PH_IDLE = 2'd0;
  localparam logic [1:0] PH_LOAD = 2'd1;
  localparam logic [1:0] PH_FACTOR = 2'd2;
  localparam logic [1:0] PH_UNLOAD = 2'd3;

  // Column loop edges, counted from the last candidate in its port register
  localparam logic [4:0] EDGE_PIVOT = 5'd3;
  localparam logic [4:0] EDGE_BROADCAST = 5'd17;

  // Take each start once, on its rising level
  logic [2:0] start_seen;
  logic [2:0] start_rise;
  logic       take_load;
  logic       take_factor;
  logic       take_unload;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_seen <= 3'b000;
    end else begin
      start_seen <= start;
    end
  end

  assign start_rise = start & ~start_seen;
  assign take_load = (phase == PH_IDLE) & start_rise[0];
  assign take_factor = (phase == PH_IDLE) & start_rise[1];
  assign take_unload = (phase == PH_IDLE) & start_rise[2];

  // Candidate arrival
  logic [3:0] cand_seen;
  logic       cand_wait;
  logic       cand_last;
  logic       cand_all;
  logic       final_wait;

  assign cand_all = &(cand_seen | cand_valid);
  assign cand_last = (phase == PH_FACTOR) & cand_wait & cand_all;

  // Pivot select, stage 1 at edge 2, result registered here at edge 3
  logic        compare;
  logic        choose;
  logic [3:0]  column;
  logic [9:0]  select_row;
  logic [31:0] select_value;
  logic        select_zero;
  logic        select_is_column;
  logic [3:0]  select_bank;
  logic        select_in_column_bank;
  logic [1:0][7:0] pair_local;

  luf_pivot_select u_pivot_select (
    .clk(clk),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_row(cand_row),
    .compare(compare),
    .column(column),
    .pivot_row(select_row),
    .pivot_value(select_value),
    .pivot_zero(select_zero),
    .pivot_is_column(select_is_column),
    .pivot_bank(select_bank),
    .pivot_in_column_bank(select_in_column_bank),
    .pair_local(pair_local)
  );

  // Pivot row and exchange decode. A zero pivot gives p = k.
  logic [9:0] pivot_next;
  logic       no_exchange;
  logic [3:0] column_bank;
  logic [7:0] column_local;

  assign no_exchange = select_zero | select_is_column;
  assign pivot_next = select_zero ? {6'd0, column} : select_row;
  assign column_bank = 4'b0001 << column[1:0];
  assign column_local = {6'd0, column[3:2]};

  // Column loop
  logic [4:0] step;
  logic       stepping;
  logic [9:0] pivot_q;
  logic       no_exchange_q;
  logic       route;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_seen <= 4'b0000;
      cand_wait <= 1'b0;
      final_wait <= 1'b0;
      compare <= 1'b0;
      choose <= 1'b0;
      stepping <= 1'b0;
      step <= 5'd0;
      route <= 1'b0;
      column <= 4'd0;
      piv_valid <= 1'b0;
      xbar_exch <= 1'b0;
      xbar_word <= 3'd0;
    end else begin
      compare <= cand_last & !final_wait;
      choose <= compare;
      route <= choose;
      piv_valid <= stepping & (step == EDGE_BROADCAST - 5'd1);

      if (take_factor) begin
        cand_seen <= 4'b0000;
        cand_wait <= 1'b1;
        final_wait <= 1'b0;
        column <= 4'd0;
      end else if (cand_last) begin
        cand_seen <= 4'b0000;
        cand_wait <= 1'b0;
      end else if (cand_wait) begin
        cand_seen <= cand_seen | cand_valid;
      end

      if (choose) begin
        stepping <= 1'b1;
        step <= EDGE_PIVOT;
      end else if (stepping) begin
        step <= step + 5'd1;
        if (step == EDGE_BROADCAST - 5'd1) begin
          stepping <= 1'b0;
          cand_wait <= 1'b1;
          final_wait <= (column == 4'd15);
          column <= column + 4'd1;
        end
      end

      // One crossbar request a cycle for the eight words of the exchange
      if (choose) begin
        xbar_exch <= 1'b1;
        xbar_word <= 3'd0;
      end else if (xbar_exch) begin
        xbar_word <= xbar_word + 3'd1;
        if (xbar_word == 3'd7) begin
          xbar_exch <= 1'b0;
        end
      end
    end
  end

  // First local row of each bank below row k
  logic [3:0][6:0] first_sum;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      first_sum[b] = {3'd0, column} + 7'd4 - 7'(b);
    end
  end

  // Pivot, broadcast fields and pivot record
  logic        recip_start;
  logic [31:0] recip_x;
  logic        recip_valid;
  logic [31:0] recip_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_start <= 1'b0;
      singular <= 1'b0;
      singular_col <= 4'd0;
      pivot_rows <= '0;
      no_exchange_q <= 1'b0;
      pivot_q <= 10'd0;
      piv_col <= 4'd0;
      piv_zero <= 1'b0;
      piv_first <= '0;
    end else begin
      recip_start <= choose;
      if (take_factor) begin
        singular <= 1'b0;
        singular_col <= 4'd0;
      end
      if (choose) begin
        pivot_q <= pivot_next;
        no_exchange_q <= no_exchange;
        pivot_rows[column] <= pivot_next;
        piv_col <= column;
        piv_zero <= select_zero;
        for (int b = 0; b < 4; b++) begin
          piv_first[b] <= {3'd0, first_sum[b][6:2]};
        end
        if (select_zero && !singular) begin
          singular <= 1'b1;
          singular_col <= column;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (choose) begin
      recip_x <= select_value;
    end
    if (recip_valid) begin
      piv_recip <= recip_value;
    end
  end

  luf_recip u_recip (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(recip_start),
    .in_x(recip_x),
    .out_valid(recip_valid),
    .out_recip(recip_value)
  );

  // Exchange routing, registered at edge 4 from the pivot of edge 3
  logic [1:0] route_pivot_bank;
  logic [1:0] route_column_bank;
  logic       between_banks;

  assign route_pivot_bank = pivot_q[1:0];
  assign route_column_bank = piv_col[1:0];
  assign between_banks = !no_exchange_q & (route_pivot_bank != route_column_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exch_source <= '0;
      exch_enable <= 4'b0000;
      exch_write <= 4'b0000;
      exch_pivot <= 4'b0000;
      exch_row <= '0;
    end else if (route) begin
      for (int o = 0; o < 4; o++) begin
        if (2'(o) == route_pivot_bank) begin
          exch_source[o] <= 4'b0001 << route_column_bank;
          exch_enable[o] <= between_banks;
          exch_write[o] <= between_banks;
          exch_pivot[o] <= 1'b0;
          exch_row[o] <= pivot_q[9:2];
        end else begin
          exch_source[o] <= 4'b0001 << route_pivot_bank;
          exch_enable[o] <= 1'b1;
          exch_write[o] <= between_banks & (2'(o) == route_column_bank);
          exch_pivot[o] <= 1'b1;
          exch_row[o] <= {6'd0, piv_col[3:2]};
        end
      end
    end
  end

  // Unload reads, the low word of an entry and then its high word
  logic [12:0] unload_entry;
  logic        high_pending;
  logic [1:0]  high_bank;
  logic [7:0]  high_row;
  logic [2:0]  high_word;
  logic [1:0]  low_bank;

  assign low_bank = unload_entry[1:0];
  assign unload_issue = (phase == PH_UNLOAD) & !unload_entry[12] & unload_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_entry <= 13'd0;
      high_pending <= 1'b0;
    end else begin
      if (take_unload) begin
        unload_entry <= 13'd0;
      end else if (unload_issue) begin
        unload_entry <= unload_entry + 13'd1;
      end
      high_pending <= unload_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (unload_issue) begin
      high_bank <= low_bank;
      high_row <= unload_entry[11:4];
      high_word <= {unload_entry[3:2], 1'b1};
    end
  end

  // Bank commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 4'b0000;
      xbar_unload_low <= 4'b0000;
      xbar_unload_high <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        cmd_valid[b] <= 1'b0;
        xbar_unload_low[b] <= 1'b0;
        xbar_unload_high[b] <= 1'b0;

        if (take_factor) begin
          cmd_valid[b] <= 1'b1;
          cmd_op[b] <= OP_SEARCH;
          cmd_row[b] <= 8'd0;
          cmd_row2[b] <= 8'd0;
          cmd_word[b] <= 3'd0;
        end

        if (unload_issue && (2'(b) == low_bank)) begin
          cmd_valid[b] <= 1'b1;
          cmd_op[b] <= OP_READ;
          cmd_row[b] <= unload_entry[11:4];
          cmd_word[b] <= {unload_entry[3:2], 1'b0};
          xbar_unload_low[b] <= 1'b1;
        end

        if (high_pending && (2'(b) == high_bank)) begin
          cmd_valid[b] <= 1'b1;
          cmd_op[b] <= OP_READ;
          cmd_row[b] <= high_row;
          cmd_word[b] <= high_word;
          xbar_unload_high[b] <= 1'b1;
        end

        // Exchange: EXCH_SRC alone to bank k mod 4 when p = k, EXCH_SELF when
        // both rows lie in one bank, else EXCH_SRC and EXCH_DST. The sources
        // never meet, and the exchange comes last because it settles last.
        if (choose) begin
          cmd_valid[b] <= column_bank[b] | (!no_exchange & select_bank[b]);
          cmd_row2[b] <= column_local;
          cmd_word[b] <= 3'd0;
          if (!no_exchange && select_bank[b]) begin
            cmd_row[b] <= pair_local[b / 2];
          end else begin
            cmd_row[b] <= column_local;
          end
          if (!column_bank[b] || no_exchange) begin
            cmd_op[b] <= OP_EXCH_SRC;
          end else if (select_in_column_bank) begin
            cmd_op[b] <= OP_EXCH_SELF;
          end else begin
            cmd_op[b] <= OP_EXCH_DST;
          end
        end
      end
    end
  end

  // Phases
  logic [2:0] done_pulse;
  logic [2:0] done_hold;
  logic       factor_end;

  assign factor_end = cand_last & final_wait;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      load_start <= 1'b0;
      unload_start <= 1'b0;
      done_pulse <= 3'b000;
      done_hold <= 3'b000;
    end else begin
      load_start <= take_load;
      unload_start <= take_unload;
      done_pulse <= {unload_done, factor_end, load_done};
      done_hold <= done_pulse;
      if (take_load) begin
        phase <= PH_LOAD;
      end else if (take_factor) begin
        phase <= PH_FACTOR;
      end else if (take_unload) begin
        phase <= PH_UNLOAD;
      end else if (load_done || factor_end || unload_done) begin
        phase <= PH_IDLE;
      end
    end
  end

  assign busy = (phase != PH_IDLE);

  // Widen each end pulse to two core cycles, so that exactly one register
  // clock edge samples it
  assign done_event = done_pulse | done_hold;

endmodule
