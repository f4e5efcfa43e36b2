// ============================================================================
// gsu_request.sv: mirror crossbar, byte mask and L1 request pins
// ============================================================================

module gsu_request
  import gsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Request register
  input  logic                      req_valid,
  input  logic [RID_W-1:0]          req_rid,
  input  logic                      req_write,
  input  logic [LINE_W-1:0]         req_line,
  input  logic [LANES-1:0]          req_row,
  input  logic [LANES*OFFSET_W-1:0] req_offset,
  input  logic [VECTOR_W-1:0]       req_data,

  // L1 request pins
  output logic                      l1_req_valid,
  output logic [RID_W-1:0]          l1_req_rid,
  output logic                      l1_req_write,
  output logic [LINE_W-1:0]         l1_req_addr,
  output logic [VECTOR_W/8-1:0]     l1_req_byte_en,
  output logic [VECTOR_W-1:0]       l1_req_data
);

  localparam int WORDS = VECTOR_W / WORD_W;

  // ==========================================================================
  // Mirror crossbar
  // ==========================================================================

  // Each word of the line takes the highest lane of the request that falls
  // on it, so a duplicate scatter address keeps the highest element's data.
  logic [LANES-1:0]    word_hit [WORDS];
  logic [LANES-1:0]    word_select [WORDS];
  logic [VECTOR_W-1:0] line_data;
  logic [WORDS-1:0]    word_used;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_hit[word][lane] = req_row[lane] & (req_offset[lane*OFFSET_W +: OFFSET_W] == word[OFFSET_W-1:0]);
      end
      word_used[word] = |word_hit[word];
    end
  end

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      word_select[word] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        word_select[word][lane] = req_write & word_hit[word][lane] & ~|(word_hit[word] >> (lane + 1));
      end
    end
  end

  always_comb begin
    line_data = '0;
    for (int word = 0; word < WORDS; word++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        line_data[word*WORD_W +: WORD_W] = line_data[word*WORD_W +: WORD_W] | ({WORD_W{word_select[word][lane]}} & req_data[lane*WORD_W +: WORD_W]);
      end
    end
  end

  // ==========================================================================
  // Request pins
  // ==========================================================================

  logic pin_clk;

  gsu_clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l1_req_valid <= 1'b0;
    end else begin
      l1_req_valid <= req_valid;
    end
  end

  always_ff @(posedge pin_clk) begin
    l1_req_rid <= req_rid;
    l1_req_write <= req_write;
    l1_req_addr <= req_line;
    for (int word = 0; word < WORDS; word++) begin
      l1_req_byte_en[word*4 +: 4] <= {4{word_used[word]}};
    end
    l1_req_data <= line_data;
  end

endmodule
