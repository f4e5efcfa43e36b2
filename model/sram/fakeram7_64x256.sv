// ============================================================================
// fakeram7_64x256.sv: behavioural model of the 64x256 SRAM
// ============================================================================

module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  localparam int WORDS = 64;

  logic [255:0] memory [WORDS];

  // Write
  // An unknown enable or address corrupts every word that the write could
  // have reached, so that a bad access cannot pass unnoticed.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if (^addr_in === 1'bx) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end else if (ce_in === 1'b1 && we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
      end else begin
        memory[addr_in] <= 'x;
      end
    end
  end

  // Read
  // The output holds the last read word until the next read.
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b1) begin
      if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end
  end

endmodule
