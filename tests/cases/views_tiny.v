// Four cells and three ports, for the bad cases of the model check.
module views_tiny (clk, d, q);
  input clk;
  input d;
  output q;

  wire clk_root;
  wire d_in;
  wire qn;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(clk_root));
  BUFx2_ASAP7_75t_R input_buffer (.A(d), .Y(d_in));
  DFFHQNx1_ASAP7_75t_R flop (.CLK(clk_root), .D(d_in), .QN(qn));
  INVx2_ASAP7_75t_R output_inverter (.A(qn), .Y(q));
endmodule
