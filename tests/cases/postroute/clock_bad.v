module riu_slice (clk, in0, out0);
  input clk;
  input in0;
  output out0;
  wire c0, c1, c2, c3, c4, c5, c6, c7, c8;
  wire q0, q1, q2, q3;

  BUFx2_ASAP7_75t_R root (.A(clk), .Y(c0));
  DFFHQNx1_ASAP7_75t_R r0 (.CLK(c0), .D(in0), .QN(q0));
  DFFHQNx1_ASAP7_75t_R r1 (.CLK(c0), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R r2 (.CLK(c0), .D(q1), .QN(q2));

  BUFx2_ASAP7_75t_R d1 (.A(c0), .Y(c1));
  BUFx2_ASAP7_75t_R d2 (.A(c1), .Y(c2));
  BUFx2_ASAP7_75t_R d3 (.A(c2), .Y(c3));
  BUFx2_ASAP7_75t_R d4 (.A(c3), .Y(c4));
  BUFx2_ASAP7_75t_R d5 (.A(c4), .Y(c5));
  BUFx2_ASAP7_75t_R d6 (.A(c5), .Y(c6));
  BUFx2_ASAP7_75t_R d7 (.A(c6), .Y(c7));
  BUFx2_ASAP7_75t_R d8 (.A(c7), .Y(c8));
  DFFHQNx1_ASAP7_75t_R r3 (.CLK(c8), .D(q2), .QN(q3));
  BUFx2_ASAP7_75t_R out_buffer (.A(q3), .Y(out0));
endmodule
