// Reciprocal unit testbench

module luf_recip_tb;
  import aksu_pkg::*;

  localparam int MAX_VECTORS = 1 << 16;
  localparam int PROGRESS_STEP = 1000;
  localparam int MIN_GAP = 20;

  // Reciprocal
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_x;
  logic        out_valid;
  logic [31:0] out_recip;

  luf_recip u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_x(in_x),
    .out_valid(out_valid),
    .out_recip(out_recip)
  );

  // Clock and edge count, read at the falling edge
  int edges;

  initial begin
    clk = 1'b0;
    edges = 0;
    forever begin
      #5 clk = 1'b1;
      edges++;
      #5 clk = 1'b0;
    end
  end

  // Vectors, loaded twice over two fill patterns so that a short file shows
  logic [31:0] words_low [2 * MAX_VECTORS + 2];
  logic [31:0] words_high [2 * MAX_VECTORS + 2];
  int          vector_count;

  // Expected results in issue order
  int due_queue [$];
  int index_queue [$];

  int checked = 0;
  int errors = 0;
  int unsigned noise = 32'h8765_4321;

  function automatic int read_count(string path);
    int    handle;
    int    value;
    int    status;
    string line;
    value = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return -1;
    end
    while (value < 0 && !$feof(handle)) begin
      status = $fgets(line, handle);
      if (status > 0 && line.len() > 0 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%d", value) != 1) begin
          value = -1;
        end
      end
    end
    $fclose(handle);
    return value;
  endfunction

  function automatic int unsigned next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // Compare whatever the reciprocal presents at this falling edge
  task automatic check_outputs();
    int          index;
    logic [31:0] expected;
    if (out_valid) begin
      if (due_queue.size() == 0 || due_queue[0] != edges) begin
        errors++;
        $display("luf_recip_tb: ERROR out_valid without an operand due at edge %0d", edges);
      end else begin
        void'(due_queue.pop_front());
        index = index_queue.pop_front();
        expected = words_low[2 * index + 1];
        checked++;
        if (out_recip !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("luf_recip_tb: ERROR vector %0d: 1/%08h gave %08h, expected %08h", index, words_low[2 * index], out_recip, expected);
          end
        end
        if (checked % PROGRESS_STEP == 0) begin
    $display("luf_recip_tb: %0d of %0d vectors checked, %0d errors", checked, vector_count, errors);
        end
      end
    end else if (due_queue.size() > 0 && due_queue[0] == edges) begin
      errors++;
      $display("luf_recip_tb: ERROR vector %0d missing at edge %0d", index_queue[0], edges);
      void'(due_queue.pop_front());
      void'(index_queue.pop_front());
    end
  endtask

  // Drive the reset and an optional operand for the next edge
  task automatic step(input bit reset_next, input bit issue, input int index);
    @(negedge clk);
    check_outputs();
    rst_n = !reset_next;
    if (reset_next) begin
      while (due_queue.size() > 0 && due_queue[$] > edges) begin
        void'(due_queue.pop_back());
        void'(index_queue.pop_back());
      end
    end
    in_valid = issue;
    if (issue) begin
      in_x = words_low[2 * index];
      if (!reset_next) begin
        due_queue.push_back(edges + 1 + RECIP_LATENCY);
        index_queue.push_back(index);
      end
    end else begin
      in_x = next_noise();
    end
  endtask

  // Leave the operand alone for the rest of its spacing
  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step(1'b0, 1'b0, 0);
    end
  endtask

  task automatic run();
    string vector_path;
    string count_path;
    bit    loaded;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/recip_vectors.hex";
    end
    if (!$value$plusargs("count=%s", count_path)) begin
      count_path = "tests/cases/recip_vectors.count";
    end
    vector_count = read_count(count_path);
    $display("luf_recip_tb: %s holds %0d vectors, latency %0d", count_path, vector_count, RECIP_LATENCY);
    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      $display("luf_recip_tb: ERROR bad vector count");
      errors++;
      return;
    end
    foreach (words_low[i]) begin
      words_low[i] = 32'h0000_0000;
      words_high[i] = 32'hFFFF_FFFF;
    end
    $readmemh(vector_path, words_low);
    $readmemh(vector_path, words_high);
    loaded = 1'b1;
    for (int i = 0; i < 2 * vector_count; i++) begin
      if (words_low[i] !== words_high[i]) begin
        loaded = 1'b0;
      end
    end
    if (words_low[2 * vector_count] !== 32'h0000_0000 || words_high[2 * vector_count] !== 32'hFFFF_FFFF) begin
      loaded = 1'b0;
    end
    if (!loaded) begin
      $display("luf_recip_tb: ERROR %s does not hold exactly %0d vectors", vector_path, vector_count);
      errors++;
      return;
    end

    // Offer an operand during reset, which the reciprocal must drop
    $display("luf_recip_tb: reset with in_valid high");
    step(1'b1, 1'b1, 0);
    step(1'b1, 1'b0, 0);
    step(1'b1, 1'b1, 1);
    step(1'b1, 1'b0, 0);

    // One operand at least every MIN_GAP cycles, the first at the first edge
    // after reset
    $display("luf_recip_tb: one operand every %0d to %0d cycles", MIN_GAP, MIN_GAP + 4);
    for (int index = 0; index < vector_count; index++) begin
      if (index == vector_count / 2) begin
        // Reset while an extra operand is being divided
        $display("luf_recip_tb: reset in mid-division");
        step(1'b0, 1'b1, 0);
        idle(RECIP_LATENCY / 2);
        step(1'b1, 1'b0, 0);
        step(1'b1, 1'b0, 0);
      end
      step(1'b0, 1'b1, index);
      idle(MIN_GAP - 1 + int'(next_noise() % 5));
    end

    // Watch for stray outputs
    idle(RECIP_LATENCY + 8);
    if (due_queue.size() != 0) begin
      errors++;
      $display("luf_recip_tb: ERROR %0d results still due", due_queue.size());
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    run();
    $display("luf_recip_tb: %0d of %0d vectors checked, %0d errors", checked, vector_count, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      // Exit with an error status as well, for make and CI
      $display("UNIT FAIL");
      $fatal(1, "luf_recip_tb failed");
    end
  end

endmodule
