// ============================================================================
// clock_chain.v: a register behind a long clock buffer chain
// ============================================================================

module clock_chain (clk, d, q_early, q_late);
  input clk;
  input d;
  output q_early;
  output q_late;
  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;
  wire clock_6;
  wire clock_7;
  wire clock_8;
  wire clock_9;
  wire clock_10;
  wire clock_11;
  wire clock_12;
  wire clock_13;
  wire clock_14;
  wire clock_15;

  BUFx2_ASAP7_75t_R u_clock_buffer_0 (.A(clk), .Y(clock_0));
  BUFx2_ASAP7_75t_R u_clock_buffer_1 (.A(clock_0), .Y(clock_1));
  BUFx2_ASAP7_75t_R u_clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_R u_clock_buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_R u_clock_buffer_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_R u_clock_buffer_5 (.A(clock_4), .Y(clock_5));
  BUFx2_ASAP7_75t_R u_clock_buffer_6 (.A(clock_5), .Y(clock_6));
  BUFx2_ASAP7_75t_R u_clock_buffer_7 (.A(clock_6), .Y(clock_7));
  BUFx2_ASAP7_75t_R u_clock_buffer_8 (.A(clock_7), .Y(clock_8));
  BUFx2_ASAP7_75t_R u_clock_buffer_9 (.A(clock_8), .Y(clock_9));
  BUFx2_ASAP7_75t_R u_clock_buffer_10 (.A(clock_9), .Y(clock_10));
  BUFx2_ASAP7_75t_R u_clock_buffer_11 (.A(clock_10), .Y(clock_11));
  BUFx2_ASAP7_75t_R u_clock_buffer_12 (.A(clock_11), .Y(clock_12));
  BUFx2_ASAP7_75t_R u_clock_buffer_13 (.A(clock_12), .Y(clock_13));
  BUFx2_ASAP7_75t_R u_clock_buffer_14 (.A(clock_13), .Y(clock_14));
  BUFx2_ASAP7_75t_R u_clock_buffer_15 (.A(clock_14), .Y(clock_15));
  DFFHQNx1_ASAP7_75t_R u_early (.CLK(clk), .D(d), .QN(q_early));
  DFFHQNx1_ASAP7_75t_R u_late (.CLK(clock_15), .D(d), .QN(q_late));
endmodule
