// AXI4-Lite register file

module luf_regfile (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4-Lite slave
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

  // Core state, read directly
  input  logic         core_rst_n,
  input  logic         core_busy,
  input  logic [1:0]   core_phase,
  input  logic         core_singular,
  input  logic [3:0]   core_singular_col,
  input  logic [3:0]   bank_busy,
  input  logic [159:0] pivot_rows,
  input  logic [2:0]   done_event,
  output logic [2:0]   start
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4C55_4601;

  // Word addresses
  localparam logic [5:0] A_CTRL = 6'h00;
  localparam logic [5:0] A_STATUS = 6'h01;
  localparam logic [5:0] A_IRQ_STATUS = 6'h02;
  localparam logic [5:0] A_IRQ_ENABLE = 6'h03;
  localparam logic [5:0] A_SINGULAR_COL = 6'h04;
  localparam logic [5:0] A_ID = 6'h05;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [5:0]  aw_word;
  logic [5:0]  ar_word;
  logic [3:0]  w_data;
  logic        w_strb;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;

  // Hold every ready and valid low while the reset is asserted
  assign axil_awready = awready_q & rst_n;
  assign axil_wready = wready_q & rst_n;
  assign axil_arready = arready_q & rst_n;
  assign axil_bvalid = bvalid_q & rst_n;
  assign axil_rvalid = rvalid_q & rst_n;
  assign axil_bresp = bresp_q;
  assign axil_rresp = rresp_q;
  assign axil_rdata = rdata_q;
  assign axil_irq = (|(irq_status & irq_enable)) & rst_n;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;

  assign aw_fire = axil_awvalid & axil_awready;
  assign w_fire = axil_wvalid & axil_wready;
  assign ar_fire = axil_arvalid & axil_arready;
  assign b_fire = axil_bvalid & axil_bready;
  assign r_fire = axil_rvalid & axil_rready;

  // Decode the held write
  logic       write_go;
  logic       write_mapped;
  logic       write_readonly;
  logic [2:0] ctrl_bits;
  logic       ctrl_none;
  logic       ctrl_one;
  logic       ctrl_refused;
  logic       ctrl_start;
  logic       pivot_word;

  assign write_go = aw_held & w_held;
  assign pivot_word = (aw_word[5:4] == 2'b01);
  assign write_mapped = (aw_word <= A_ID) | pivot_word;
  assign write_readonly = (aw_word == A_STATUS) | (aw_word == A_SINGULAR_COL) | (aw_word == A_ID) | pivot_word;
  assign ctrl_bits = w_data[2:0] & {3{w_strb}};
  assign ctrl_none = (ctrl_bits == 3'b000);
  assign ctrl_one = (ctrl_bits == 3'b001) | (ctrl_bits == 3'b010) | (ctrl_bits == 3'b100);
  assign ctrl_refused = !ctrl_none & (!ctrl_one | !core_rst_n | core_busy);
  assign ctrl_start = write_go & (aw_word == A_CTRL) & ctrl_one & core_rst_n & !core_busy;

  logic [1:0] write_resp;

  always_comb begin
    write_resp = OKAY;
    if (!write_mapped || write_readonly) begin
      write_resp = SLVERR;
    end else if ((aw_word == A_CTRL) && ctrl_refused) begin
      write_resp = SLVERR;
    end
  end

  // Write channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= OKAY;
    end else begin
      if (aw_fire) begin
        aw_held <= 1'b1;
        awready_q <= 1'b0;
      end
      if (w_fire) begin
        w_held <= 1'b1;
        wready_q <= 1'b0;
      end
      if (write_go) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        bvalid_q <= 1'b1;
        bresp_q <= write_resp;
      end
      if (b_fire) begin
        bvalid_q <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_fire) begin
      aw_word <= axil_awaddr[7:2];
    end
    if (w_fire) begin
      w_data <= axil_wdata[3:0];
      w_strb <= axil_wstrb[0];
    end
  end

  // Start the phase for one register cycle, which the core sees at exactly
  // one of its edges as a rising level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 3'b000;
    end else if (ctrl_start) begin
      start <= ctrl_bits;
    end else begin
      start <= 3'b000;
    end
  end

  // Interrupt status and enable
  logic [3:0] irq_set;
  logic [3:0] irq_clear;

  assign irq_set[2:0] = done_event;
  assign irq_set[3] = write_go & (aw_word == A_CTRL) & ctrl_refused;
  assign irq_clear = (write_go && (aw_word == A_IRQ_STATUS) && w_strb) ? w_data[3:0] : 4'b0000;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 4'b0000;
      irq_enable <= 4'b1111;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      if (write_go && (aw_word == A_IRQ_ENABLE) && w_strb) begin
        irq_enable <= w_data[3:0];
      end
    end
  end

  // Read channel
  logic [31:0] read_value;
  logic        read_mapped;
  logic [31:0] status_word;
  logic [9:0]  pivot_row;

  assign status_word = {20'd0, bank_busy, 3'd0, !core_rst_n, core_singular, core_phase, core_busy};
  assign pivot_row = pivot_rows[ar_word[3:0] * 10 +: 10];
  assign read_mapped = (ar_word <= A_ID) | (ar_word[5:4] == 2'b01);

  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      A_STATUS: read_value = status_word;
      A_IRQ_STATUS: read_value = {28'd0, irq_status};
      A_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      A_SINGULAR_COL: read_value = {core_singular, 27'd0, core_singular_col};
      A_ID: read_value = ID_VALUE;
      default: begin
        if (ar_word[5:4] == 2'b01) begin
          read_value = {22'd0, pivot_row};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b1;
      ar_held <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= OKAY;
    end else begin
      if (ar_fire) begin
        ar_held <= 1'b1;
        arready_q <= 1'b0;
      end
      if (ar_held) begin
        ar_held <= 1'b0;
        rvalid_q <= 1'b1;
        rresp_q <= read_mapped ? OKAY : SLVERR;
      end
      if (r_fire) begin
        rvalid_q <= 1'b0;
        arready_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ar_fire) begin
      ar_word <= axil_araddr[7:2];
    end
    if (ar_held) begin
      rdata_q <= read_value;
    end
  end

endmodule
