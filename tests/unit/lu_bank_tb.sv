// Bank partition unit testbench

module lu_bank_tb;
  import aksu_pkg::*;

  localparam int WAIT_LIMIT = 20000;
  localparam int SEARCH_LIMIT = 268;

  // Cycles a column may take beyond its rows, counted from piv_valid or,
  // after an exchange inside the bank, from that exchange's last SRAM write
  // at edge 21 if it comes later. One lane needs more, because its last row
  // takes up to 16 cycles and its writes trail the reads by 17 edges.
  localparam int FIXED_LIMIT = (LANES == 1) ? 40 : 30;
  localparam int EXCHANGE_SELF_END = 21;

  // Clock and ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cmd_valid = 1'b0;
  logic [2:0]  cmd_op = '0;
  logic [7:0]  cmd_row = '0;
  logic [7:0]  cmd_row2 = '0;
  logic [2:0]  cmd_word = '0;
  logic        xin_valid = 1'b0;
  logic        xin_write = 1'b0;
  logic        xin_pivot = 1'b0;
  logic [7:0]  xin_row = '0;
  logic [2:0]  xin_word = '0;
  logic [63:0] xin_data = '0;
  logic        xout_valid;
  logic [63:0] xout_data;
  logic        cand_valid;
  logic [31:0] cand_value;
  logic [7:0]  cand_row;
  logic        piv_valid = 1'b0;
  logic [3:0]  piv_col = '0;
  logic [31:0] piv_recip = '0;
  logic        piv_zero = 1'b0;
  logic [7:0]  piv_first = '0;
  logic        sts_busy;
  logic [3:0]  scan_out;

  always #5 clk = ~clk;

  lu_bank u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_row(cmd_row),
    .cmd_row2(cmd_row2),
    .cmd_word(cmd_word),
    .xin_valid(xin_valid),
    .xin_write(xin_write),
    .xin_pivot(xin_pivot),
    .xin_row(xin_row),
    .xin_word(xin_word),
    .xin_data(xin_data),
    .xout_valid(xout_valid),
    .xout_data(xout_data),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_row(cand_row),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first),
    .sts_busy(sts_busy),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(4'd0),
    .scan_out(scan_out)
  );

  // Count rising edges. Inputs driven after falling edge n load at rising
  // edge n + 1.
  int edges = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // Scoreboard
  int errors = 0;
  int words_checked = 0;
  int searches_checked = 0;
  int columns_checked = 0;
  int cycles_checked = 0;
  logic [63:0] xout_expect [int];
  string       xout_label [int];
  bit cand_expected = 1'b0;
  int cand_seen = 0;
  int cand_edge = 0;
  logic [31:0] cand_seen_value;
  logic [7:0] cand_seen_row;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("lu_bank_tb: ERROR at edge %0d: %s", edges, text);
    end
  endtask

  // Check every output port at each falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      if ($isunknown({xout_valid, cand_valid, sts_busy})) begin
        fail("control output unknown");
      end
      if (xout_valid) begin
        if (!xout_expect.exists(edges)) begin
          fail($sformatf("xout word %h with none due", xout_data));
        end else begin
          if (xout_data !== xout_expect[edges]) begin
            fail($sformatf("%s: xout word %h, expected %h", xout_label[edges], xout_data, xout_expect[edges]));
          end
          words_checked++;
          xout_expect.delete(edges);
          xout_label.delete(edges);
        end
      end else if (xout_expect.exists(edges)) begin
        fail($sformatf("%s: no xout word, expected %h", xout_label[edges], xout_expect[edges]));
        xout_expect.delete(edges);
        xout_label.delete(edges);
      end
      if (cand_valid) begin
        if (!cand_expected) begin
          fail("cand_valid with no search or update running");
        end
        cand_seen++;
        cand_edge = edges;
        cand_seen_value = cand_value;
        cand_seen_row = cand_row;
      end
    end
    if ($isunknown(scan_out) || scan_out != 4'd0) begin
      fail("scan_out not tied low");
    end
  end

  // Count each macro's reads and writes while the update runs
  int macro_reads [8];
  int macro_writes [8];

  always @(negedge clk) begin
    if (rst_n && u_dut.update_busy) begin
      for (int macro = 0; macro < 8; macro++) begin
        if (u_dut.sram_enable[macro]) begin
          if (u_dut.sram_write[macro]) begin
            macro_writes[macro]++;
          end else begin
            macro_reads[macro]++;
          end
        end
      end
    end
  end

  // Summary of the column cycles
  int column_rows [16];
  int column_period [16];
  int column_cycles [16];
  int column_fixed [16];
  bit column_seen [16];

  // Drive one cycle of idle inputs
  task automatic idle();
    cmd_valid = 1'b0;
    xin_valid = 1'b0;
    xin_write = 1'b0;
    xin_pivot = 1'b0;
    piv_valid = 1'b0;
  endtask

  task automatic next_cycle();
    @(negedge clk);
    idle();
  endtask

  // Drive the ports in the current cycle
  task automatic drive_write(input logic [7:0] row, input logic [2:0] word, input logic [63:0] data, input bit pivot);
    xin_valid = 1'b1;
    xin_write = 1'b1;
    xin_pivot = pivot;
    xin_row = row;
    xin_word = word;
    xin_data = data;
  endtask

  task automatic drive_command(input logic [2:0] op, input logic [7:0] row, input logic [7:0] row2, input logic [2:0] word);
    cmd_valid = 1'b1;
    cmd_op = op;
    cmd_row = row;
    cmd_row2 = row2;
    cmd_word = word;
  endtask

  task automatic drive_read(input logic [7:0] row, input logic [2:0] word, input logic [63:0] expected);
    drive_command(OP_READ, row, 8'd0, word);
    xout_expect[edges + 5] = expected;
    xout_label[edges + 5] = $sformatf("row %0d word %0d", row, word);
  endtask

  // Wait for the candidate pulse, returning the edge that loaded it
  task automatic wait_candidate(output int pulse_edge);
    int waited;
    int seen_before;
    waited = 0;
    seen_before = cand_seen;
    while (cand_seen == seen_before && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    if (cand_seen == seen_before) begin
      fail("no cand_valid pulse");
      pulse_edge = edges;
    end else begin
      pulse_edge = cand_edge;
    end
    next_cycle();
    if (cand_seen != seen_before + 1) begin
      fail("cand_valid longer than one cycle");
    end
  endtask

  // Wait until every expected word has been seen
  task automatic drain_reads();
    int waited;
    waited = 0;
    while (xout_expect.num() != 0 && waited < 16) begin
      next_cycle();
      waited++;
    end
  endtask

  // Program state
  int    program_file;
  string line;
  string op;
  int    pair_count = 0;

  task automatic end_load_pair();
    if (pair_count != 0) begin
      next_cycle();
      next_cycle();
      pair_count = 0;
    end
  endtask

  // Load: two words of a row on consecutive cycles every fourth cycle
  task automatic run_write(input string text);
    int unsigned row;
    int unsigned word;
    logic [63:0] data;
    void'($sscanf(text, "W %h %h %h", row, word, data));
    drive_write(8'(row), 3'(word), data, 1'b0);
    next_cycle();
    pair_count++;
    if (pair_count == 2) begin
      next_cycle();
      next_cycle();
      pair_count = 0;
    end
  endtask

  // Reads back to back, one a cycle
  task automatic run_read(input string text);
    int unsigned row;
    int unsigned word;
    logic [63:0] data;
    void'($sscanf(text, "R %h %h %h", row, word, data));
    drive_read(8'(row), 3'(word), data);
    next_cycle();
  endtask

  // Write, then a read of the same word exactly four edges later
  task automatic run_write_read(input string text);
    int unsigned row;
    int unsigned word;
    logic [63:0] data;
    void'($sscanf(text, "T %h %h %h", row, word, data));
    drive_write(8'(row), 3'(word), data, 1'b0);
    repeat (4) begin
      next_cycle();
    end
    drive_read(8'(row), 3'(word), data);
    next_cycle();
  endtask

  task automatic run_search(input string text);
    logic [31:0] value;
    int unsigned row;
    int start_edge;
    int pulse_edge;
    void'($sscanf(text, "S %h %h", value, row));
    drain_reads();
    cand_expected = 1'b1;
    drive_command(OP_SEARCH, 8'd0, 8'd0, 3'd0);
    start_edge = edges + 1;
    next_cycle();
    next_cycle();
    if (sts_busy !== 1'b1) begin
      fail("sts_busy low during search");
    end
    wait_candidate(pulse_edge);
    cand_expected = 1'b0;
    $display("lu_bank_tb: search candidate %h row %0d, %0d cycles", cand_seen_value, cand_seen_row, pulse_edge - start_edge);
    if (cand_seen_value !== value || cand_seen_row !== 8'(row)) begin
      fail($sformatf("search candidate %h row %0d, expected %h row %0d", cand_seen_value, cand_seen_row, value, row));
    end
    if (pulse_edge - start_edge > SEARCH_LIMIT) begin
      fail($sformatf("search took %0d cycles", pulse_edge - start_edge));
    end
    cycles_checked++;
    next_cycle();
    if (sts_busy !== 1'b0) begin
      fail("sts_busy high after search");
    end
    searches_checked++;
  endtask

  // Read the crossbar words of a column
  task automatic read_words(input string tag, output logic [63:0] words [8]);
    string text;
    string found;
    void'($fgets(text, program_file));
    void'($sscanf(text, "%s %h %h %h %h %h %h %h %h", found,
      words[0], words[1], words[2], words[3], words[4], words[5], words[6], words[7]));
    if (found != tag) begin
      fail($sformatf("program line %s where %s was due", found, tag));
    end
  endtask

  // One column: exchange command, crossbar words, pivot broadcast, update
  task automatic run_column(input string text);
    int unsigned column;
    logic [31:0] recip;
    int unsigned zero;
    int unsigned first;
    int unsigned command;
    int unsigned command_row;
    int unsigned command_row2;
    int unsigned xin_mode;
    int unsigned xin_target;
    int unsigned check;
    logic [31:0] value;
    int unsigned row;
    int unsigned xin_start;
    int unsigned xin_step;
    int unsigned pivot_gap;
    int pivot_cycle;
    logic [63:0] xin_words [8];
    logic [63:0] xout_words [8];
    int start_edge;
    int pivot_edge;
    int pulse_edge;
    int rows;
    int period;
    int cycles;
    int exchange_wait;
    int fixed;
    void'($sscanf(text, "C %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h", column, recip, zero, first,
      command, command_row, command_row2, xin_mode, xin_target, check, value, row,
      xin_start, xin_step, pivot_gap));
    read_words("X", xin_words);
    read_words("Y", xout_words);
    drain_reads();
    cand_expected = 1'b1;
    start_edge = edges + 1;
    pivot_edge = 0;
    for (int macro = 0; macro < 8; macro++) begin
      macro_reads[macro] = 0;
      macro_writes[macro] = 0;
    end

    // Drive the column as the top does: command at edge 0, crossbar word w
    // at edge 6 + w or later, piv_valid with or after the last word
    pivot_cycle = int'(xin_start + 7 * xin_step + pivot_gap);
    for (int cycle = 0; cycle <= pivot_cycle; cycle++) begin
      if (cycle == 0 && command != 0) begin
        drive_command(3'(command), 8'(command_row), 8'(command_row2), 3'd0);
        for (int word = 0; word < 8; word++) begin
          xout_expect[start_edge + 4 + word] = xout_words[word];
          xout_label[start_edge + 4 + word] = $sformatf("exchange word %0d", word);
        end
      end
      if (xin_mode != 0 && cycle >= int'(xin_start) && (cycle - int'(xin_start)) % int'(xin_step) == 0
          && (cycle - int'(xin_start)) / int'(xin_step) < 8) begin
        xin_valid = 1'b1;
        xin_write = xin_mode != 1;
        xin_pivot = xin_mode != 3;
        xin_row = 8'(xin_target);
        xin_word = 3'((cycle - int'(xin_start)) / int'(xin_step));
        xin_data = xin_words[(cycle - int'(xin_start)) / int'(xin_step)];
      end
      if (cycle == pivot_cycle) begin
        piv_valid = 1'b1;
        piv_col = 4'(column);
        piv_recip = recip;
        piv_zero = zero != 0;
        piv_first = 8'(first);
        pivot_edge = edges + 1;
      end
      next_cycle();
    end

    wait_candidate(pulse_edge);
    cand_expected = 1'b0;

    // Check the cycles against the row period of LANES lanes
    cycles = pulse_edge - pivot_edge;
    rows = 256 - int'(first);
    period = (16 - int'(column) + LANES - 1) / LANES;
    if (period < 2) begin
      period = 2;
    end
    exchange_wait = 0;
    if (command == OP_EXCH_SELF && start_edge + EXCHANGE_SELF_END > pivot_edge) begin
      exchange_wait = start_edge + EXCHANGE_SELF_END - pivot_edge;
    end
    fixed = cycles - rows * period - exchange_wait;
    $display("lu_bank_tb: column %0d: %0d rows at %0d cycles, piv_valid to cand_valid %0d cycles, fixed %0d after %0d of exchange (words from %0d every %0d, piv_valid %0d later)",
      column, rows, period, cycles, fixed, exchange_wait, xin_start, xin_step, pivot_gap);
    if (fixed > FIXED_LIMIT) begin
      fail($sformatf("column %0d took %0d cycles, above %0d", column, cycles, rows * period + exchange_wait + FIXED_LIMIT));
    end
    cycles_checked++;
    column_seen[column] = 1'b1;
    column_rows[column] = rows;
    column_period[column] = period;
    column_cycles[column] = cycles;
    column_fixed[column] = fixed;

    // Check one read and one write a row on every macro from word k div 2
    for (int macro = 0; macro < 8; macro++) begin
      int expected;
      expected = (macro >= int'(column) / 2) ? rows : 0;
      if (macro_reads[macro] != expected || macro_writes[macro] != expected) begin
        fail($sformatf("column %0d macro %0d: %0d reads and %0d writes, expected %0d of each",
          column, macro, macro_reads[macro], macro_writes[macro], expected));
      end
    end
    if (check != 0 && (cand_seen_value !== value || cand_seen_row !== 8'(row))) begin
      fail($sformatf("column %0d candidate %h row %0d, expected %h row %0d", column, cand_seen_value, cand_seen_row, value, row));
    end
    next_cycle();
    if (sts_busy !== 1'b0) begin
      fail("sts_busy high after the update");
    end
    columns_checked++;
  endtask

  // Reset in mid-update, then a read at the first cycle after its release
  task automatic run_reset(input string text);
    int unsigned column;
    logic [31:0] recip;
    int unsigned first;
    int unsigned cycles;
    logic [63:0] data;
    logic [63:0] words [8];
    void'($sscanf(text, "Z %h %h %h %h %h", column, recip, first, cycles, data));
    read_words("X", words);
    drain_reads();
    cand_expected = 1'b1;
    for (int cycle = 0; cycle < 8; cycle++) begin
      xin_valid = 1'b1;
      xin_pivot = 1'b1;
      xin_word = 3'(cycle);
      xin_data = words[cycle];
      next_cycle();
    end
    piv_valid = 1'b1;
    piv_col = 4'(column);
    piv_recip = recip;
    piv_zero = 1'b0;
    piv_first = 8'(first);
    next_cycle();
    repeat (cycles) begin
      next_cycle();
    end
    if (sts_busy !== 1'b1) begin
      fail("sts_busy low in mid-update");
    end
    rst_n = 1'b0;
    repeat (4) begin
      next_cycle();
    end
    if (sts_busy !== 1'b0 || xout_valid !== 1'b0 || cand_valid !== 1'b0) begin
      fail("outputs active in reset");
    end
    cand_expected = 1'b0;
    rst_n = 1'b1;
    next_cycle();
    drive_read(8'd0, 3'd0, data);
    next_cycle();
    repeat (600) begin
      next_cycle();
      if (sts_busy !== 1'b0) begin
        fail("sts_busy high after reset");
      end
    end
  endtask

  initial begin
    string path;
    int operations;
    if (!$value$plusargs("program=%s", path)) begin
      path = "lu_bank_program.txt";
    end
    program_file = $fopen(path, "r");
    if (program_file == 0) begin
      $display("lu_bank_tb: cannot open %s", path);
      $display("UNIT FAIL");
      $fatal(1, "lu_bank_tb: no program");
    end

    // Reset
    idle();
    repeat (4) begin
      next_cycle();
    end
    rst_n = 1'b1;
    next_cycle();
    if (sts_busy !== 1'b0 || xout_valid !== 1'b0 || cand_valid !== 1'b0) begin
      fail("outputs unknown or active after reset");
    end

    operations = 0;
    while ($fgets(line, program_file) != 0) begin
      void'($sscanf(line, "%s", op));
      if (op != "W") begin
        end_load_pair();
      end
      operations++;
      case (op)
        "M": begin
          string text;
          drain_reads();
          text = line.substr(2, line.len() - 2);
          for (int index = 0; index < text.len(); index++) begin
            if (text[index] == "_") begin
              text.putc(index, " ");
            end
          end
          $display("lu_bank_tb: %s", text);
        end
        "W": run_write(line);
        "R": run_read(line);
        "T": run_write_read(line);
        "S": run_search(line);
        "C": run_column(line);
        "Z": run_reset(line);
        "E": break;
        default: fail($sformatf("unknown program line %s", line));
      endcase
    end
    drain_reads();
    repeat (8) begin
      next_cycle();
    end
    if (xout_expect.num() != 0) begin
      fail($sformatf("%0d expected words never came", xout_expect.num()));
    end

    // Print the column cycles
    $display("lu_bank_tb: LANES = %0d, FMA_LATENCY = %0d", LANES, FMA_LATENCY);
    $display("lu_bank_tb:   k  rows  period  cycles  fixed");
    for (int column = 0; column < 16; column++) begin
      if (column_seen[column]) begin
        $display("lu_bank_tb: %3d  %4d  %6d  %6d  %5d", column, column_rows[column], column_period[column],
          column_cycles[column], column_fixed[column]);
      end
    end

    $display("lu_bank_tb: %0d operations, %0d words, %0d searches, %0d columns, %0d cycle counts checked, %0d errors",
      operations, words_checked, searches_checked, columns_checked, cycles_checked, errors);
    if (errors == 0 && words_checked > 0 && searches_checked > 0 && columns_checked > 0 && op == "E") begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
      $fatal(1, "lu_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
