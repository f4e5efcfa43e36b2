// ============================================================================
// gsu_writeback.sv: bank reads, writeback and reorder buffer pins
// ============================================================================

module gsu_writeback
  import gsu_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // Completion register
  input  logic                cmp_valid,
  input  logic [SLOT_W-1:0]   cmp_slot,
  input  logic [TAG_W-1:0]    cmp_tag,
  input  logic                cmp_scatter,
  input  logic                cmp_elem64,
  input  logic [LANES-1:0]    cmp_active,
  input  logic                cmp_fault,
  input  logic [LANE_W-1:0]   cmp_fault_lane,

  // Lane bank reads
  output logic                bank_read_enable,
  output logic [SLOT_W-1:0]   bank_read_address,
  input  logic [VECTOR_W-1:0] bank_read_data,

  // Writeback pins
  output logic                wb_valid,
  output logic [TAG_W-1:0]    wb_tag,
  output logic [LANES-1:0]    wb_elem_en,
  output logic [VECTOR_W-1:0] wb_data,

  // Reorder buffer pins
  output logic                rob_valid,
  output logic [TAG_W-1:0]    rob_tag,
  output logic                rob_fault,
  output logic [LANES-1:0]    rob_pending,

  output logic                gather_event,
  output logic                scatter_event,
  output logic                fault_event,
  output logic                busy
);

  // ==========================================================================
  // Bank read
  // ==========================================================================

  assign bank_read_enable = cmp_valid & ~cmp_scatter & |cmp_active;
  assign bank_read_address = cmp_slot;

  // ==========================================================================
  // Fault split
  // ==========================================================================

  // Active lanes from the first faulting one up stay pending
  logic [LANES-1:0] from_fault;
  logic [LANES-1:0] pending_lanes;
  logic [LANES-1:0] written_lanes;
  logic [LANES-1:0] pending_elements;
  logic [LANES-1:0] written_elements;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      from_fault[lane] = cmp_fault & (lane[LANE_W-1:0] >= cmp_fault_lane);
    end
  end

  assign pending_lanes = cmp_active & from_fault;
  assign written_lanes = cmp_active & ~from_fault;

  // A 64-bit element is reported at the bit of its element number
  always_comb begin
    for (int element = 0; element < LANES; element++) begin
      if (element < LANES / 2) begin
        pending_elements[element] = cmp_elem64 ? pending_lanes[2*element] : pending_lanes[element];
        written_elements[element] = cmp_elem64 ? written_lanes[2*element] : written_lanes[element];
      end else begin
        pending_elements[element] = ~cmp_elem64 & pending_lanes[element];
        written_elements[element] = ~cmp_elem64 & written_lanes[element];
      end
    end
  end

  // ==========================================================================
  // Completion stage
  // ==========================================================================

  logic             info_valid_q;
  logic             info_scatter_q;
  logic [TAG_W-1:0] info_tag_q;
  logic             info_fault_q;
  logic [LANES-1:0] info_pending_q;
  logic [LANES-1:0] info_written_q;
  logic [LANES-1:0] info_lanes_q;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      info_valid_q <= 1'b0;
    end else begin
      info_valid_q <= cmp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_valid) begin
      info_scatter_q <= cmp_scatter;
      info_tag_q <= cmp_tag;
      info_fault_q <= cmp_fault;
      info_pending_q <= pending_elements;
      info_written_q <= written_elements;
      info_lanes_q <= written_lanes;
    end
  end

  // ==========================================================================
  // Output pins
  // ==========================================================================

  logic                data_clk;
  logic                rob_scatter_q;
  logic [VECTOR_W-1:0] written_data;

  // Lanes that are not written back read as zero
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      written_data[lane*WORD_W +: WORD_W] = {WORD_W{info_lanes_q[lane]}} & bank_read_data[lane*WORD_W +: WORD_W];
    end
  end

  gsu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (info_valid_q & ~info_scatter_q),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      wb_valid <= 1'b0;
      rob_valid <= 1'b0;
    end else begin
      wb_valid <= info_valid_q & ~info_scatter_q;
      rob_valid <= info_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (info_valid_q) begin
      wb_tag <= info_tag_q;
      wb_elem_en <= info_written_q;
      rob_tag <= info_tag_q;
      rob_fault <= info_fault_q;
      rob_pending <= info_pending_q;
      rob_scatter_q <= info_scatter_q;
    end
  end

  always_ff @(posedge data_clk) begin
    wb_data <= written_data;
  end

  assign gather_event = rob_valid & ~rob_scatter_q;
  assign scatter_event = rob_valid & rob_scatter_q;
  assign fault_event = rob_valid & rob_fault;

  assign busy = info_valid_q;

endmodule
