// ============================================================================
// fakeregfile_32x46.sv: behavioural model of the 32x46 register file
// ============================================================================

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  localparam int WORDS = 32;
  localparam int BITS = 46;

  logic [BITS-1:0] memory [WORDS];

  // Masked write
  // An unknown enable or address makes every bit that the write could have
  // reached unknown. Masked-off bits keep their value.
  always_ff @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= (memory[word] & ~wmask_in) | ({BITS{1'bx}} & wmask_in);
        end
      end else if (wen_in === 1'b1) begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({BITS{1'bx}} & wmask_in);
      end
    end
  end

  // Read
  // Both clock pins are on one clock in this design, so a read of the word
  // being written in the same cycle is a usage error and returns unknowns.
  // The output holds the last read word until the next read.
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx) begin
        rdata_out <= 'x;
      end else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
