// ============================================================================
// gsu_response.sv: response pins, request ID table and element crossbar
// ============================================================================

module gsu_response
  import gsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // L1 response pins
  input  logic                      l1_rsp_valid,
  input  logic [RID_W-1:0]          l1_rsp_rid,
  input  logic                      l1_rsp_fault,
  input  logic [VECTOR_W-1:0]       l1_rsp_data,

  // Request ID table writes
  input  logic                      table_write,
  input  logic [RID_W-1:0]          table_rid,
  input  logic [SLOT_W-1:0]         table_slot,
  input  logic                      table_scatter,
  input  logic [LANES-1:0]          table_row,
  input  logic [LANE_W-1:0]         table_leader,

  // Request IDs
  input  logic [RIDS-1:0]           rid_busy,
  input  logic                      pin_valid,
  input  logic [RID_W-1:0]          pin_rid,
  output logic                      rid_release,
  output logic [RID_W-1:0]          rid_release_id,

  // Tracker
  output logic [SLOT_W-1:0]         lookup_slot,
  input  logic [LANES*OFFSET_W-1:0] lookup_offset,
  output logic                      update_valid,
  output logic [SLOT_W-1:0]         update_slot,
  output logic [LANES-1:0]          update_row,
  output logic                      update_fault,
  output logic [LANE_W-1:0]         update_leader,

  // Lane bank writes
  output logic [LANES-1:0]          bank_write_enable,
  output logic [SLOT_W-1:0]         bank_write_address,
  output logic [VECTOR_W-1:0]       bank_write_data,

  output logic                      response_event,
  output logic                      fault_line_event
);

  localparam int ENTRY_W = SLOT_W + 1 + LANES + LANE_W;

  // ==========================================================================
  // Response pins
  // ==========================================================================

  logic                rsp_valid_q;
  logic [RID_W-1:0]    rsp_rid_q;
  logic                rsp_fault_q;
  logic [VECTOR_W-1:0] rsp_data_q;

  // Responses are ignored while the core domain is in reset
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= l1_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_rid_q <= l1_rsp_rid;
    rsp_fault_q <= l1_rsp_fault;
    rsp_data_q <= l1_rsp_data;
  end

  // ==========================================================================
  // Request ID table
  // ==========================================================================

  logic [ENTRY_W-1:0] table_entry [RIDS];
  logic [RIDS-1:0]    table_clk;

  for (genvar rid = 0; rid < RIDS; rid++) begin : g_table_entry
    logic [ENTRY_W-1:0] entry_q;

    gsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (table_write & (table_rid == rid[RID_W-1:0])),
      .test_enable (scan_en),
      .gated_clk   (table_clk[rid])
    );

    always_ff @(posedge table_clk[rid]) begin
      entry_q <= {table_slot, table_scatter, table_row, table_leader};
    end

    assign table_entry[rid] = entry_q;
  end

  // ==========================================================================
  // Outstanding IDs
  // ==========================================================================

  // The L1 answers a request no earlier than the cycle after it is on the
  // pins, so an ID counts as outstanding from the second edge after its
  // launch until its answer is taken. The vector is registered beside the
  // response pins, from the busy vector less the ID that launches at this
  // edge, the ID on the pins, and the IDs answered but not yet released.
  logic                hit;
  logic                r1_valid_q;
  logic [RID_W-1:0]    r1_rid_q;
  logic [RIDS-1:0]     outstanding;
  logic [RIDS-1:0]     rsp_outstanding_q;

  always_comb begin
    for (int rid = 0; rid < RIDS; rid++) begin
      outstanding[rid] = rid_busy[rid]
                       & ~(table_write & (table_rid == rid[RID_W-1:0]))
                       & ~(pin_valid & (pin_rid == rid[RID_W-1:0]))
                       & ~(hit & (rsp_rid_q == rid[RID_W-1:0]))
                       & ~(r1_valid_q & (r1_rid_q == rid[RID_W-1:0]));
    end
  end

  always_ff @(posedge clk) begin
    rsp_outstanding_q <= outstanding;
  end

  // ==========================================================================
  // Lookup stage
  // ==========================================================================

  // A response whose request ID is not outstanding is dropped here. The ID
  // is released from the lookup register a cycle later, which keeps the
  // table lookup out of the free-ID search.
  logic [SLOT_W-1:0]   hit_slot;
  logic                hit_scatter;
  logic [LANES-1:0]    hit_row;
  logic [LANE_W-1:0]   hit_leader;

  assign hit = rsp_valid_q & rsp_outstanding_q[rsp_rid_q];
  assign {hit_slot, hit_scatter, hit_row, hit_leader} = table_entry[rsp_rid_q];

  assign rid_release = r1_valid_q;
  assign rid_release_id = r1_rid_q;

  logic                lookup_clk;
  logic                lookup_data_clk;
  logic [SLOT_W-1:0]   r1_slot_q;
  logic                r1_scatter_q;
  logic [LANES-1:0]    r1_row_q;
  logic [LANE_W-1:0]   r1_leader_q;
  logic                r1_fault_q;
  logic [VECTOR_W-1:0] r1_data_q;

  gsu_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (hit),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  gsu_clock_gate u_lookup_data_gate (
    .clk         (clk),
    .enable      (hit & ~hit_scatter),
    .test_enable (scan_en),
    .gated_clk   (lookup_data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= hit;
    end
  end

  always_ff @(posedge lookup_clk) begin
    r1_rid_q <= rsp_rid_q;
    r1_slot_q <= hit_slot;
    r1_scatter_q <= hit_scatter;
    r1_row_q <= hit_row;
    r1_leader_q <= hit_leader;
    r1_fault_q <= rsp_fault_q;
  end

  // A scatter's line carries no data
  always_ff @(posedge lookup_data_clk) begin
    r1_data_q <= rsp_data_q;
  end

  assign lookup_slot = r1_slot_q;
  assign response_event = r1_valid_q;
  assign fault_line_event = r1_valid_q & r1_fault_q;

  // ==========================================================================
  // Element crossbar
  // ==========================================================================

  logic [VECTOR_W-1:0] lane_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_word[lane*WORD_W +: WORD_W] = r1_data_q[lookup_offset[lane*OFFSET_W +: OFFSET_W]*WORD_W +: WORD_W];
    end
  end

  // ==========================================================================
  // Bank write stage
  // ==========================================================================

  logic                write_clk;
  logic                write_data_clk;
  logic                r2_valid_q;
  logic [SLOT_W-1:0]   r2_slot_q;
  logic                r2_scatter_q;
  logic [LANES-1:0]    r2_row_q;
  logic [LANE_W-1:0]   r2_leader_q;
  logic                r2_fault_q;
  logic [VECTOR_W-1:0] r2_data_q;

  gsu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (r1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  gsu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (r1_valid_q & ~r1_scatter_q),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      r2_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q;
    end
  end

  always_ff @(posedge write_clk) begin
    r2_slot_q <= r1_slot_q;
    r2_scatter_q <= r1_scatter_q;
    r2_row_q <= r1_row_q;
    r2_leader_q <= r1_leader_q;
    r2_fault_q <= r1_fault_q;
  end

  always_ff @(posedge write_data_clk) begin
    r2_data_q <= lane_word;
  end

  assign bank_write_enable = {LANES{r2_valid_q & ~r2_scatter_q}} & r2_row_q;
  assign bank_write_address = r2_slot_q;
  assign bank_write_data = r2_data_q;

  // The tracker sees the line at the edge that writes the banks
  assign update_valid = r2_valid_q;
  assign update_slot = r2_slot_q;
  assign update_row = r2_row_q;
  assign update_fault = r2_fault_q;
  assign update_leader = r2_leader_q;

endmodule
