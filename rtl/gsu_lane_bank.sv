// ============================================================================
// gsu_lane_bank.sv: 32x46 lane result bank wrapper
// ============================================================================

module gsu_lane_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [31:0] read_data
);

  localparam int UNUSED_BITS = 14;

  // verilator lint_off UNUSEDSIGNAL
  logic [45:0] stored_word;
  // verilator lint_on UNUSEDSIGNAL

  // Bits 45:32 are never read, so they are masked off and never written
  fakeregfile_32x46 u_ram (
    .rclk      (clk),
    .wclk      (clk),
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
