// ============================================================================
// gsu_lane_bank.sv: 32x46 lane result bank wrapper
// ============================================================================

module gsu_lane_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data
);

  localparam int UNUSED_BITS = 14;

  logic read_clk;
  logic write_clk;

  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] stored_word;
  // verilator lint_on UNUSEDSIGNAL

  // Port clocks
  // Each clock pin costs its energy on every edge, access or not, so each
  // port is clocked only in cycles that use it.
  gsu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  gsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Bits 45:32 are never read, so they are masked off and never written
  fakeregfile_32x46 u_ram (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (stored_word),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({{UNUSED_BITS{1'b0}}, write_data}),
    .wmask_in  ({{UNUSED_BITS{1'b0}}, {32{1'b1}}})
  );

  assign read_data = stored_word[31:0];

endmodule
