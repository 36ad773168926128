// FMA lane unit testbench

module lu_fma_tb;
  import aksu_pkg::*;

  localparam int MAX_VECTORS = 1 << 18;
  localparam int PROGRESS_STEP = 5000;

  // Lane
  logic        clk;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic        out_valid;
  logic [31:0] out_result;

  lu_fma u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_a(in_a),
    .in_b(in_b),
    .in_c(in_c),
    .out_valid(out_valid),
    .out_result(out_result)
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
  logic [31:0] words_low [4 * MAX_VECTORS + 4];
  logic [31:0] words_high [4 * MAX_VECTORS + 4];
  int          vector_count;

  // Expected results in issue order
  int due_queue [$];
  int index_queue [$];

  int checked = 0;
  int errors = 0;
  int unsigned noise = 32'h1234_5678;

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

  // Compare whatever the lane presents at this falling edge
  task automatic check_outputs();
    int          index;
    logic [31:0] expected;
    if (out_valid) begin
      if (due_queue.size() == 0 || due_queue[0] != edges) begin
        errors++;
        $display("lu_fma_tb: ERROR out_valid without a vector due at edge %0d", edges);
      end else begin
        void'(due_queue.pop_front());
        index = index_queue.pop_front();
        expected = words_low[4 * index + 3];
        checked++;
        if (out_result !== expected) begin
          errors++;
          if (errors <= 10) begin
            $display("lu_fma_tb: ERROR vector %0d: fma(%08h, %08h, %08h) gave %08h, expected %08h", index, words_low[4 * index], words_low[4 * index + 1], words_low[4 * index + 2], out_result, expected);
          end
        end
        if (checked % PROGRESS_STEP == 0) begin
          $display("lu_fma_tb: %0d of %0d vectors checked, %0d errors", checked, vector_count, errors);
        end
      end
    end else if (due_queue.size() > 0 && due_queue[0] == edges) begin
      errors++;
      $display("lu_fma_tb: ERROR vector %0d missing at edge %0d", index_queue[0], edges);
      void'(due_queue.pop_front());
      void'(index_queue.pop_front());
    end
  endtask

  // Drive the reset and an optional vector for the next edge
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
      in_a = words_low[4 * index];
      in_b = words_low[4 * index + 1];
      in_c = words_low[4 * index + 2];
      if (!reset_next) begin
        due_queue.push_back(edges + 1 + FMA_LATENCY);
        index_queue.push_back(index);
      end
    end else begin
      in_a = next_noise();
      in_b = next_noise();
      in_c = next_noise();
    end
  endtask

  task automatic run();
    string vector_path;
    string count_path;
    int    index;
    bit    loaded;
    bit    after_reset;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/fma_vectors.hex";
    end
    if (!$value$plusargs("count=%s", count_path)) begin
      count_path = "tests/cases/fma_vectors.count";
    end
    vector_count = read_count(count_path);
    $display("lu_fma_tb: %s holds %0d vectors, latency %0d", count_path, vector_count, FMA_LATENCY);
    if (vector_count <= 0 || vector_count > MAX_VECTORS) begin
      $display("lu_fma_tb: ERROR bad vector count");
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
    for (int i = 0; i < 4 * vector_count; i++) begin
      if (words_low[i] !== words_high[i]) begin
        loaded = 1'b0;
      end
    end
    if (words_low[4 * vector_count] !== 32'h0000_0000 || words_high[4 * vector_count] !== 32'hFFFF_FFFF) begin
      loaded = 1'b0;
    end
    if (!loaded) begin
      $display("lu_fma_tb: ERROR %s does not hold exactly %0d vectors", vector_path, vector_count);
      errors++;
      return;
    end

    // Offer vectors during reset, which the lane must drop
    $display("lu_fma_tb: reset with in_valid high");
    for (int i = 0; i < 6; i++) begin
      step(1'b1, 1'b1, i % vector_count);
    end

    // Stream every vector, the first at the first edge after reset
    $display("lu_fma_tb: streaming with idle cycles");
    index = 0;
    after_reset = 1'b0;
    while (index < vector_count) begin
      if (index == vector_count / 2 && !after_reset) begin
        // Reset with vectors in flight, once the streamed ones have drained,
        // and resume at the first edge after it
        $display("lu_fma_tb: reset in mid-traffic");
        for (int i = 0; i < FMA_LATENCY + 1; i++) begin
          step(1'b0, 1'b0, 0);
        end
        for (int i = 0; i < 3; i++) begin
          step(1'b0, 1'b1, i);
        end
        step(1'b1, 1'b1, 3);
        step(1'b1, 1'b0, 0);
        step(1'b0, 1'b1, index);
        index++;
        after_reset = 1'b1;
      end else if (next_noise() % 8 == 0) begin
        step(1'b0, 1'b0, 0);
      end else begin
        step(1'b0, 1'b1, index);
        index++;
      end
    end

    // Drain and watch for stray outputs
    for (int i = 0; i < FMA_LATENCY + 8; i++) begin
      step(1'b0, 1'b0, 0);
    end
    if (due_queue.size() != 0) begin
      errors++;
      $display("lu_fma_tb: ERROR %0d results still due", due_queue.size());
    end
  endtask

  initial begin
    rst_n = 1'b0;
    in_valid = 1'b0;
    run();
    $display("lu_fma_tb: %0d of %0d vectors checked, %0d errors", checked, vector_count, errors);
    if (errors == 0 && checked == vector_count) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      // Exit with an error status as well, for make and CI
      $display("UNIT FAIL");
      $fatal(1, "lu_fma_tb failed");
    end
  end

endmodule
