// ============================================================================
// gsu_addr_lane.sv: element address adder and lane register
// ============================================================================

module gsu_addr_lane
  import gsu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                load,
  input  logic                elem64,
  input  logic [1:0]          scale,
  input  logic [ADDR_W-1:0]   base,
  input  logic [WORD_W-1:0]   index_word,
  input  logic [ADDR_W-1:0]   index_element,
  input  logic [WORD_W-1:0]   data_word,
  output logic [LINE_W-1:0]   line,
  output logic [OFFSET_W-1:0] offset,
  output logic [WORD_W-1:0]   data
);

  localparam logic ODD_LANE = LANE % 2 == 1;

  // ==========================================================================
  // Address
  // ==========================================================================

  // Bits of a 64-bit index above 47 cannot reach a 48-bit address, and bits
  // 1 to 0 of the sum are dropped because elements are aligned
  logic [ADDR_W-1:0] operand;
  logic [ADDR_W-1:0] shifted;
  // verilator lint_off UNUSEDSIGNAL
  logic [ADDR_W-1:0] address;
  // verilator lint_on UNUSEDSIGNAL
  logic              word_bit;

  assign operand = elem64 ? index_element : {{(ADDR_W-WORD_W){index_word[WORD_W-1]}}, index_word};
  assign shifted = operand << scale;
  assign address = base + shifted;

  // A 64-bit element covers both words of its lane pair
  assign word_bit = elem64 ? ODD_LANE : address[2];

  // ==========================================================================
  // Lane register
  // ==========================================================================

  logic lane_clk;

  gsu_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    line <= address[ADDR_W-1:6];
    offset <= {address[5:3], word_bit};
    data <= data_word;
  end

endmodule
