// Hand-written bad input for scripts/check_resets.py

module bad_sync (clk, d, q);
  input clk;
  input d;
  output q;
  wire stage1_n;
  wire stage1;
  wire stage2_n;

  DFFHQNx1_ASAP7_75t_R stage1_reg (.QN(stage1_n), .D(d), .CLK(clk));
  INVx1_ASAP7_75t_R stage1_inv (.Y(stage1), .A(stage1_n));
  DFFHQNx1_ASAP7_75t_R stage2_reg (.QN(stage2_n), .D(stage1), .CLK(clk));
  INVx1_ASAP7_75t_R stage2_inv (.Y(q), .A(stage2_n));
endmodule

module bad_top (clk, axil_clk, rst_n, axil_rst_n, spare_rst_n, data, result, spare);
  input clk;
  input axil_clk;
  input rst_n;
  input axil_rst_n;
  input spare_rst_n;
  input [1:0] data;
  output [1:0] result;
  output spare;
  wire rst_buffered;
  wire rst_inverted;
  wire core_rst_n;
  wire gated;
  wire [1:0] result_n;
  wire axil_first_n;
  wire axil_second_n;

  // A flip-flop with an asynchronous reset
  DFFASRHQNx1_ASAP7_75t_R async_reg (.QN(result_n[0]), .D(data[0]), .RESETN(rst_n), .SETN(1'b1), .CLK(clk));

  // rst_n reaches its synchronizer through a buffer and an inverter, and
  // also a logic gate
  BUFx2_ASAP7_75t_R rst_buf (.Y(rst_buffered), .A(rst_n));
  INVx1_ASAP7_75t_R rst_inv (.Y(rst_inverted), .A(rst_buffered));
  bad_sync u_core_sync (.clk(clk), .d(rst_inverted), .q(core_rst_n));
  NAND2xp5_ASAP7_75t_R data_gate (.Y(gated), .A(rst_buffered), .B(data[1]));
  DFFHQNx1_ASAP7_75t_R data_reg (.QN(result_n[1]), .D(gated), .CLK(clk));
  INVx1_ASAP7_75t_R result_inv0 (.Y(result[0]), .A(result_n[0]));
  INVx1_ASAP7_75t_R result_inv1 (.Y(result[1]), .A(result_n[1]));

  // axil_rst_n reaches two flip-flops
  DFFHQNx1_ASAP7_75t_R axil_first (.QN(axil_first_n), .D(axil_rst_n), .CLK(axil_clk));
  DFFHQNx1_ASAP7_75t_R axil_second (.QN(axil_second_n), .D(axil_rst_n), .CLK(axil_clk));

  // spare_rst_n reaches an output port and no flip-flop
  assign spare = spare_rst_n;
endmodule
