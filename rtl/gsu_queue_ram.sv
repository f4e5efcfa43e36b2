// ============================================================================
// gsu_queue_ram.sv: 64x256 single-port queue SRAM wrapper
// ============================================================================

module gsu_queue_ram (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_enable,
  input  logic         write_enable,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic ram_clk;

  // The clock pin costs its energy on every edge, so the SRAM is clocked
  // only in cycles with an access.
  gsu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (chip_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeram7_64x256 u_ram (
    .clk     (ram_clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
