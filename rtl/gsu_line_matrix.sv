// ============================================================================
// gsu_line_matrix.sv: same-line comparator matrix and row register
// ============================================================================

module gsu_line_matrix
  import gsu_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [LANES*LINE_W-1:0] lane_line,
  input  logic [LANES-1:0]        active,
  input  logic                    elem64,
  input  logic                    merge_disable,
  output logic [LANES-1:0]        leaders,
  output logic [PAIRS-1:0]        rows
);

  // ==========================================================================
  // Comparator operands
  // ==========================================================================

  // With a window narrower than the lanes, a 64-bit operation has its eight
  // element addresses moved into the first block, so that every element pair
  // meets in one comparator block.
  logic [LINE_W-1:0] operand [LANES];

  for (genvar position = 0; position < LANES; position++) begin : g_operand
    if (WINDOW < LANES && position < LANES / 2 && position > 0) begin : g_moved
      assign operand[position] = elem64 ? lane_line[2*position*LINE_W +: LINE_W] : lane_line[position*LINE_W +: LINE_W];
    end else begin : g_direct
      assign operand[position] = lane_line[position*LINE_W +: LINE_W];
    end
  end

  // ==========================================================================
  // Comparators
  // ==========================================================================

  logic [PAIRS-1:0] same_line;

  for (genvar low = 0; low < LANES; low++) begin : g_compare_row
    for (genvar high = low + 1; high < LANES; high++) begin : g_compare
      if (low / WINDOW == high / WINDOW) begin : g_window
        assign same_line[pair_index(low, high)] = operand[low] == operand[high];
      end else begin : g_outside
        assign same_line[pair_index(low, high)] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lane pairs
  // ==========================================================================

  logic [PAIRS-1:0] row_next;

  for (genvar low = 0; low < LANES; low++) begin : g_pair_row
    for (genvar high = low + 1; high < LANES; high++) begin : g_pair
      localparam int ELEMENT_LOW = low / 2;
      localparam int ELEMENT_HIGH = high / 2;
      logic lane32_match;
      logic elem64_match;

      assign lane32_match = ~merge_disable & same_line[pair_index(low, high)];

      if (ELEMENT_LOW == ELEMENT_HIGH) begin : g_same_element
        assign elem64_match = 1'b1;
      end else if (WINDOW < LANES) begin : g_moved_element
        assign elem64_match = ~merge_disable & same_line[pair_index(ELEMENT_LOW, ELEMENT_HIGH)];
      end else begin : g_even_lane
        assign elem64_match = ~merge_disable & same_line[pair_index(2 * ELEMENT_LOW, 2 * ELEMENT_HIGH)];
      end

      assign row_next[pair_index(low, high)] = active[low] & active[high] & (elem64 ? elem64_match : lane32_match);
    end
  end

  // ==========================================================================
  // Leaders
  // ==========================================================================

  // A lane leads its line when no lower active lane shares it
  logic [LANES-1:0] leaders_next;

  always_comb begin
    leaders_next = active;
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        leaders_next[high] = leaders_next[high] & ~row_next[pair_index(low, high)];
      end
    end
  end

  // ==========================================================================
  // Row register
  // ==========================================================================

  logic row_clk;

  gsu_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    leaders <= leaders_next;
    rows <= row_next;
  end

endmodule
