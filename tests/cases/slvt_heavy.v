// ============================================================================
// slvt_heavy.v: netlist with one SLVT cell in three
// ============================================================================

module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n2), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
