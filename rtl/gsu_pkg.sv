// ============================================================================
// gsu_pkg.sv: widths, comparator window and shared functions
// ============================================================================

package gsu_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int LANES       = 16;
  localparam int WINDOW      = 8;
  localparam int WORD_W      = 32;
  localparam int VECTOR_W    = LANES * WORD_W;
  localparam int ADDR_W      = 48;
  localparam int LINE_W      = 42;
  localparam int OFFSET_W    = 4;
  localparam int LANE_W      = 4;
  localparam int TAG_W       = 8;
  localparam int SLOTS       = 32;
  localparam int SLOT_W      = 5;
  localparam int RIDS        = 32;
  localparam int RID_W       = 5;
  localparam int CREDITS     = 16;
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_W     = 6;
  localparam int PAIRS       = LANES * (LANES - 1) / 2;

  // ==========================================================================
  // Operation fields kept in flops while the operation is queued
  // ==========================================================================

  typedef struct packed {
    logic [ADDR_W-1:0] base;
    logic [LANES-1:0]  mask;
    logic [1:0]        scale;
    logic [TAG_W-1:0]  tag;
    logic              scatter;
    logic              elem64;
    logic              merge_disable;
  } op_meta_t;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Bit of the upper-triangle pair vector that holds lanes low < high
  function automatic int pair_index(input int low, input int high);
    return low * (2 * LANES - low - 1) / 2 + (high - low - 1);
  endfunction

  // Lowest set bit of a 32-bit vector as a number, zero when none is set
  function automatic logic [4:0] lowest_index32(input logic [31:0] vector);
    logic [31:0] onehot;
    logic [4:0]  index;
    onehot = vector & (~vector + 32'd1);
    index = '0;
    for (int position = 0; position < 32; position++) begin
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        if (((position >> bit_index) & 1) == 1) begin
          index[bit_index] = index[bit_index] | onehot[position];
        end
      end
    end
    return index;
  endfunction

  // Number of the set bit of a one-hot lane vector
  function automatic logic [LANE_W-1:0] lane_number(input logic [LANES-1:0] onehot);
    logic [LANE_W-1:0] index;
    index = '0;
    for (int position = 0; position < LANES; position++) begin
      for (int bit_index = 0; bit_index < LANE_W; bit_index++) begin
        if (((position >> bit_index) & 1) == 1) begin
          index[bit_index] = index[bit_index] | onehot[position];
        end
      end
    end
    return index;
  endfunction

  function automatic logic at_least_two(input logic [LANES-1:0] vector);
    return |(vector & (vector - 1'b1));
  endfunction

  function automatic logic at_least_three(input logic [LANES-1:0] vector);
    logic [LANES-1:0] rest;
    rest = vector & (vector - 1'b1);
    return |(rest & (rest - 1'b1));
  endfunction

endpackage
