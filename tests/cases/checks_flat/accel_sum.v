// Small summing partition for the flat timing and clock report self-tests
module accel_sum (clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire clk_root;
  wire stage;

  BUFx12f_ASAP7_75t_L clk_buffer (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk_root), .D(d), .QN(stage));
  INVx1_ASAP7_75t_L drive (.A(stage), .Y(q));
endmodule
