// Aksu-LUF top level

module aksu_luf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  // Load stream
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [127:0] ld_data,

  // Unload stream
  output logic         ul_valid,
  input  logic         ul_ready,
  output logic [127:0] ul_data,

  // Operand bus
  input  logic [527:0] opnd_in,
  output logic [527:0] opnd_out,

  // AXI4-Lite
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [7:0]   axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [7:0]   axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         axil_irq,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'h0000;

  // Reset synchronizers
  logic core_rst_n;
  logic axil_core_rst_n;

  aksu_reset_sync u_core_reset (
    .clk(clk),
    .rst_pin_n(rst_n),
    .test_mode(test_mode),
    .rst_n(core_rst_n)
  );

  aksu_reset_sync u_axil_reset (
    .clk(axil_clk),
    .rst_pin_n(axil_rst_n),
    .test_mode(test_mode),
    .rst_n(axil_core_rst_n)
  );

  // Operand bus
  luf_opnd_pipe u_opnd (
    .clk(clk),
    .opnd_in(opnd_in),
    .opnd_out(opnd_out)
  );

  // Bank ports
  logic [3:0]       cmd_valid;
  logic [3:0][2:0]  cmd_op;
  logic [3:0][7:0]  cmd_row;
  logic [3:0][7:0]  cmd_row2;
  logic [3:0][2:0]  cmd_word;
  logic [3:0]       xin_valid;
  logic [3:0]       xin_write;
  logic [3:0]       xin_pivot;
  logic [3:0][7:0]  xin_row;
  logic [3:0][2:0]  xin_word;
  logic [3:0][63:0] xin_data;
  logic [3:0]       xout_valid;
  logic [3:0][63:0] xout_data;
  logic [3:0]       cand_valid;
  logic [3:0][31:0] cand_value;
  logic [3:0][7:0]  cand_row;
  logic             piv_valid;
  logic [3:0]       piv_col;
  logic [31:0]      piv_recip;
  logic             piv_zero;
  logic [3:0][7:0]  piv_first;
  logic [3:0]       sts_busy;
  logic [3:0][3:0]  bank_scan_out;

  // Register file
  logic             core_busy;
  logic [1:0]       core_phase;
  logic             core_singular;
  logic [3:0]       core_singular_col;
  logic [15:0][9:0] pivot_rows;
  logic [2:0]       done_event;
  logic [2:0]       start;

  luf_regfile u_regfile (
    .clk(axil_clk),
    .rst_n(axil_core_rst_n),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .axil_irq(axil_irq),
    .core_rst_n(core_rst_n),
    .core_busy(core_busy),
    .core_phase(core_phase),
    .core_singular(core_singular),
    .core_singular_col(core_singular_col),
    .bank_busy(sts_busy),
    .pivot_rows(pivot_rows),
    .done_event(done_event),
    .start(start)
  );

  // Sequencer
  logic             xbar_exch;
  logic [2:0]       xbar_word;
  logic [3:0]       xbar_unload_low;
  logic [3:0]       xbar_unload_high;
  logic [3:0][3:0]  exch_source;
  logic [3:0]       exch_enable;
  logic [3:0]       exch_write;
  logic [3:0]       exch_pivot;
  logic [3:0][7:0]  exch_row;
  logic             load_start;
  logic             load_active;
  logic             load_done;
  logic             unload_start;
  logic             unload_active;
  logic             unload_credit;
  logic             unload_issue;
  logic             unload_done;

  luf_sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .cand_valid(cand_valid),
    .cand_value(cand_value),
    .cand_row(cand_row),
    .cmd_valid(cmd_valid),
    .cmd_op(cmd_op),
    .cmd_row(cmd_row),
    .cmd_row2(cmd_row2),
    .cmd_word(cmd_word),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first),
    .xbar_exch(xbar_exch),
    .xbar_word(xbar_word),
    .xbar_unload_low(xbar_unload_low),
    .xbar_unload_high(xbar_unload_high),
    .exch_source(exch_source),
    .exch_enable(exch_enable),
    .exch_write(exch_write),
    .exch_pivot(exch_pivot),
    .exch_row(exch_row),
    .load_start(load_start),
    .load_done(load_done),
    .unload_start(unload_start),
    .unload_credit(unload_credit),
    .unload_issue(unload_issue),
    .unload_done(unload_done),
    .busy(core_busy),
    .phase(core_phase),
    .singular(core_singular),
    .singular_col(core_singular_col),
    .pivot_rows(pivot_rows),
    .done_event(done_event)
  );

  // Load path
  logic         load_write;
  logic         load_write_buffer;
  logic [7:0]   load_write_addr;
  logic         load_read;
  logic         load_read_buffer;
  logic [7:0]   load_read_addr;
  logic [127:0] buffer_read_data;
  logic [3:0]   load_low_select;
  logic [63:0]  load_low_data;
  logic [7:0]   load_low_row;
  logic [2:0]   load_low_word;
  logic [3:0]   load_high_select;
  logic [63:0]  load_high_data;
  logic [7:0]   load_high_row;
  logic [2:0]   load_high_word;

  luf_load_path u_load (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(load_start),
    .active(load_active),
    .done(load_done),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .write(load_write),
    .write_buffer(load_write_buffer),
    .write_addr(load_write_addr),
    .read(load_read),
    .read_buffer(load_read_buffer),
    .read_addr(load_read_addr),
    .read_data(buffer_read_data),
    .low_select(load_low_select),
    .low_data(load_low_data),
    .low_row(load_low_row),
    .low_word(load_low_word),
    .high_select(load_high_select),
    .high_data(load_high_data),
    .high_row(load_high_row),
    .high_word(load_high_word)
  );

  // Unload path
  logic         entry_valid;
  logic [127:0] entry_data;
  logic         unload_write;
  logic         unload_write_buffer;
  logic [7:0]   unload_write_addr;
  logic [127:0] unload_write_data;
  logic         unload_read;
  logic         unload_read_buffer;
  logic [7:0]   unload_read_addr;

  luf_unload_path u_unload (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .start(unload_start),
    .active(unload_active),
    .done(unload_done),
    .issue(unload_issue),
    .credit(unload_credit),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .write(unload_write),
    .write_buffer(unload_write_buffer),
    .write_addr(unload_write_addr),
    .write_data(unload_write_data),
    .read(unload_read),
    .read_buffer(unload_read_buffer),
    .read_addr(unload_read_addr),
    .read_data(buffer_read_data),
    .ul_ready(ul_ready),
    .ul_valid(ul_valid),
    .ul_data(ul_data)
  );

  // Stream buffers
  luf_stream_buffers u_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .load_active(load_active),
    .unload_active(unload_active),
    .ld_data(ld_data),
    .load_write(load_write),
    .load_write_buffer(load_write_buffer),
    .load_write_addr(load_write_addr),
    .load_read(load_read),
    .load_read_buffer(load_read_buffer),
    .load_read_addr(load_read_addr),
    .unload_write(unload_write),
    .unload_write_buffer(unload_write_buffer),
    .unload_write_addr(unload_write_addr),
    .unload_write_data(unload_write_data),
    .unload_read(unload_read),
    .unload_read_buffer(unload_read_buffer),
    .unload_read_addr(unload_read_addr),
    .read_data(buffer_read_data)
  );

  // Crossbar
  luf_crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .xout_valid(xout_valid),
    .xout_data(xout_data),
    .req_exch(xbar_exch),
    .req_word(xbar_word),
    .req_unload_low(xbar_unload_low),
    .req_unload_high(xbar_unload_high),
    .exch_source(exch_source),
    .exch_enable(exch_enable),
    .exch_write(exch_write),
    .exch_pivot(exch_pivot),
    .exch_row(exch_row),
    .load_low_select(load_low_select),
    .load_low_data(load_low_data),
    .load_low_row(load_low_row),
    .load_low_word(load_low_word),
    .load_high_select(load_high_select),
    .load_high_data(load_high_data),
    .load_high_row(load_high_row),
    .load_high_word(load_high_word),
    .xin_valid(xin_valid),
    .xin_write(xin_write),
    .xin_pivot(xin_pivot),
    .xin_row(xin_row),
    .xin_word(xin_word),
    .xin_data(xin_data),
    .entry_valid(entry_valid),
    .entry_data(entry_data)
  );

  // Bank partitions
  lu_bank u_bank0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[0]),
    .cmd_op(cmd_op[0]),
    .cmd_row(cmd_row[0]),
    .cmd_row2(cmd_row2[0]),
    .cmd_word(cmd_word[0]),
    .xin_valid(xin_valid[0]),
    .xin_write(xin_write[0]),
    .xin_pivot(xin_pivot[0]),
    .xin_row(xin_row[0]),
    .xin_word(xin_word[0]),
    .xin_data(xin_data[0]),
    .xout_valid(xout_valid[0]),
    .xout_data(xout_data[0]),
    .cand_valid(cand_valid[0]),
    .cand_value(cand_value[0]),
    .cand_row(cand_row[0]),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first[0]),
    .sts_busy(sts_busy[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:0]),
    .scan_out(bank_scan_out[0])
  );

  lu_bank u_bank1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[1]),
    .cmd_op(cmd_op[1]),
    .cmd_row(cmd_row[1]),
    .cmd_row2(cmd_row2[1]),
    .cmd_word(cmd_word[1]),
    .xin_valid(xin_valid[1]),
    .xin_write(xin_write[1]),
    .xin_pivot(xin_pivot[1]),
    .xin_row(xin_row[1]),
    .xin_word(xin_word[1]),
    .xin_data(xin_data[1]),
    .xout_valid(xout_valid[1]),
    .xout_data(xout_data[1]),
    .cand_valid(cand_valid[1]),
    .cand_value(cand_value[1]),
    .cand_row(cand_row[1]),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first[1]),
    .sts_busy(sts_busy[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:4]),
    .scan_out(bank_scan_out[1])
  );

  lu_bank u_bank2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[2]),
    .cmd_op(cmd_op[2]),
    .cmd_row(cmd_row[2]),
    .cmd_row2(cmd_row2[2]),
    .cmd_word(cmd_word[2]),
    .xin_valid(xin_valid[2]),
    .xin_write(xin_write[2]),
    .xin_pivot(xin_pivot[2]),
    .xin_row(xin_row[2]),
    .xin_word(xin_word[2]),
    .xin_data(xin_data[2]),
    .xout_valid(xout_valid[2]),
    .xout_data(xout_data[2]),
    .cand_valid(cand_valid[2]),
    .cand_value(cand_value[2]),
    .cand_row(cand_row[2]),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first[2]),
    .sts_busy(sts_busy[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[11:8]),
    .scan_out(bank_scan_out[2])
  );

  lu_bank u_bank3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .cmd_valid(cmd_valid[3]),
    .cmd_op(cmd_op[3]),
    .cmd_row(cmd_row[3]),
    .cmd_row2(cmd_row2[3]),
    .cmd_word(cmd_word[3]),
    .xin_valid(xin_valid[3]),
    .xin_write(xin_write[3]),
    .xin_pivot(xin_pivot[3]),
    .xin_row(xin_row[3]),
    .xin_word(xin_word[3]),
    .xin_data(xin_data[3]),
    .xout_valid(xout_valid[3]),
    .xout_data(xout_data[3]),
    .cand_valid(cand_valid[3]),
    .cand_value(cand_value[3]),
    .cand_row(cand_row[3]),
    .piv_valid(piv_valid),
    .piv_col(piv_col),
    .piv_recip(piv_recip),
    .piv_zero(piv_zero),
    .piv_first(piv_first[3]),
    .sts_busy(sts_busy[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:12]),
    .scan_out(bank_scan_out[3])
  );

endmodule
