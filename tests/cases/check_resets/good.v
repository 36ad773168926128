// Hand-written good input for scripts/check_resets.py

module good_sync (clk, d, q);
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

module good_top (clk, axil_clk, rst_n, axil_rst_n, data, result);
  input clk;
  input axil_clk;
  input rst_n;
  input axil_rst_n;
  input [1:0] data;
  output [1:0] result;
  wire rst_buffered;
  wire rst_inverted;
  wire core_rst_n;
  wire axil_core_rst_n;
  wire [1:0] next;
  wire [1:0] result_n;

  // Each reset reaches its own synchronizer alone
  BUFx2_ASAP7_75t_R rst_buf (.Y(rst_buffered), .A(rst_n));
  HB1xp67_ASAP7_75t_R rst_hold (.Y(rst_inverted), .A(rst_buffered));
  good_sync u_core_sync (.clk(clk), .d(rst_inverted), .q(core_rst_n));
  good_sync u_axil_sync (.clk(axil_clk), .d(axil_rst_n), .q(axil_core_rst_n));

  // Registers with a synchronous reset
  AND2x2_ASAP7_75t_R clear0 (.Y(next[0]), .A(data[0]), .B(core_rst_n));
  AND2x2_ASAP7_75t_R clear1 (.Y(next[1]), .A(data[1]), .B(axil_core_rst_n));
  SDFHx1_ASAP7_75t_R data_reg0 (.QN(result_n[0]), .D(next[0]), .SE(1'b0), .SI(1'b0), .CLK(clk));
  SDFHx1_ASAP7_75t_R data_reg1 (.QN(result_n[1]), .D(next[1]), .SE(1'b0), .SI(1'b0), .CLK(axil_clk));
  INVx1_ASAP7_75t_R result_inv0 (.Y(result[0]), .A(result_n[0]));
  INVx1_ASAP7_75t_R result_inv1 (.Y(result[1]), .A(result_n[1]));
endmodule
