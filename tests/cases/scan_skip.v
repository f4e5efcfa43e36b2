// ============================================================================
// scan_skip.v: chain 0 of scan_small.v bypasses one flop
// ============================================================================

module scan_skip (clk, clk_axil, rst_n, rst_axil_n, scan_en, enable, d_in, scan_in, scan_out);
  input clk;
  input clk_axil;
  input rst_n;
  input rst_axil_n;
  input scan_en;
  input enable;
  input d_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire a_n;
  wire b_n;
  wire b_buffered;
  wire first_n;
  wire first;
  wire second_n;
  wire [45:0] bank_data;

  // chain 0 on clk: three inverting flops and a buffer
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  SDFHx1_ASAP7_75t_R u_a (.CLK(clk), .D(d_in), .SE(scan_en), .SI(scan_in[0]), .QN(a_n));
  SDFHx1_ASAP7_75t_L u_b (.CLK(gated_clk), .D(a_n), .SE(scan_en), .SI(a_n), .QN(b_n));
  BUFx2_ASAP7_75t_R u_chain_buffer (.A(b_n), .Y(b_buffered));
  SDFHx2_ASAP7_75t_SL u_c (.CLK(clk), .D(bank_data[0]), .SE(scan_en), .SI(a_n), .QN(scan_out[0]));

  // chain 1 on clk_axil: a synchronizer, first stage then second
  SDFHx1_ASAP7_75t_R u_reset_sync_first_stage (.CLK(clk_axil), .D(rst_axil_n), .SE(scan_en), .SI(scan_in[1]), .QN(first_n));
  INVx1_ASAP7_75t_R u_chain_inverter (.A(first_n), .Y(first));
  SDFHx1_ASAP7_75t_R u_reset_sync_second_stage (.CLK(clk_axil), .D(first), .SE(scan_en), .SI(first), .QN(second_n));
  INVx1_ASAP7_75t_R u_out_inverter (.A(second_n), .Y(scan_out[1]));

  // a macro outside the chains
  fakeregfile_32x46 u_bank (.rdata_out(bank_data), .raddr_in({a_n, b_n, 3'b000}), .ren_in(1'b1), .waddr_in(5'b00000),
                           .wen_in(1'b0), .wdata_in(46'd0), .wmask_in(46'd0), .rclk(clk), .wclk(clk));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
