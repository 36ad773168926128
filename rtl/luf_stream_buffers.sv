// Stream buffers

module luf_stream_buffers (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         load_active,
  input  logic         unload_active,

  // Load beat, taken at this edge
  input  logic [127:0] ld_data,
  input  logic         load_write,
  input  logic         load_write_buffer,
  input  logic [7:0]   load_write_addr,
  input  logic         load_read,
  input  logic         load_read_buffer,
  input  logic [7:0]   load_read_addr,

  // Unload entry, popped at this edge
  input  logic         unload_write,
  input  logic         unload_write_buffer,
  input  logic [7:0]   unload_write_addr,
  input  logic [127:0] unload_write_data,
  input  logic         unload_read,
  input  logic         unload_read_buffer,
  input  logic [7:0]   unload_read_addr,

  // Read data of the buffer read at the last edge
  output logic [127:0] read_data
);

  // Write register, the load port register during a load
  logic         write_q;
  logic         write_buffer_q;
  logic [7:0]   write_addr_q;
  logic [127:0] write_data_q;
  logic         write_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= load_write | unload_write;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer_q <= unload_write ? unload_write_buffer : load_write_buffer;
    write_addr_q <= unload_write ? unload_write_addr : load_write_addr;
  end

  aksu_clock_gate u_write_gate (
    .clk(clk),
    .enable(load_active | unload_active),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= unload_active ? unload_write_data : ld_data;
  end

  // Read request, from one path at a time
  logic       read;
  logic       read_buffer;
  logic [7:0] read_addr;
  logic       read_buffer_q;

  assign read = load_read | unload_read;
  assign read_buffer = unload_read ? unload_read_buffer : load_read_buffer;
  assign read_addr = unload_read ? unload_read_addr : load_read_addr;

  always_ff @(posedge clk) begin
    if (read) begin
      read_buffer_q <= read_buffer;
    end
  end

  // Two single-port macros
  logic [1:0][127:0] macro_data;

  for (genvar x = 0; x < 2; x++) begin : g_buffer
    logic       take_write;
    logic       take_read;

    assign take_write = write_q & (write_buffer_q == 1'(x));
    assign take_read = read & (read_buffer == 1'(x));

    luf_sram_256x128 u_sram (
      .clk(clk),
      .enable(take_write | take_read),
      .write(take_write),
      .addr(take_write ? write_addr_q : read_addr),
      .wdata(write_data_q),
      .rdata(macro_data[x])
    );
  end

  assign read_data = read_buffer_q ? macro_data[1] : macro_data[0];

endmodule
