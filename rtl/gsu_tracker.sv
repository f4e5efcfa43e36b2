// ============================================================================
// gsu_tracker.sv: result slots, fault order and completion arbiter
// ============================================================================

module gsu_tracker
  import gsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Allocation
  input  logic                      slot_take,
  input  logic [TAG_W-1:0]          alloc_tag,
  input  logic                      alloc_scatter,
  input  logic                      alloc_elem64,
  input  logic [LANES-1:0]          alloc_active,
  input  logic [LANES*OFFSET_W-1:0] alloc_offset,
  output logic                      slot_available,
  output logic [SLOT_W-1:0]         slot_free,

  // Responses
  input  logic [SLOT_W-1:0]         lookup_slot,
  output logic [LANES*OFFSET_W-1:0] lookup_offset,
  input  logic                      update_valid,
  input  logic [SLOT_W-1:0]         update_slot,
  input  logic [LANES-1:0]          update_row,
  input  logic                      update_fault,
  input  logic [LANE_W-1:0]         update_leader,

  // Empty operation
  input  logic                      empty_request,
  input  logic [TAG_W-1:0]          empty_tag,
  input  logic                      empty_scatter,
  output logic                      empty_grant,

  // Completion register
  output logic                      cmp_valid,
  output logic [SLOT_W-1:0]         cmp_slot,
  output logic [TAG_W-1:0]          cmp_tag,
  output logic                      cmp_scatter,
  output logic                      cmp_elem64,
  output logic [LANES-1:0]          cmp_active,
  output logic                      cmp_fault,
  output logic [LANE_W-1:0]         cmp_fault_lane,

  output logic                      busy
);

  localparam int STATIC_W = TAG_W + 2 + LANES;

  // ==========================================================================
  // Slots
  // ==========================================================================

  logic [SLOTS-1:0]          slot_valid_q;
  logic [SLOT_W-1:0]         slot_free_q;
  logic                      slot_available_q;
  logic [SLOTS-1:0]          take_onehot;
  logic [SLOTS-1:0]          grant_onehot;
  logic [SLOTS-1:0]          done;
  logic [STATIC_W-1:0]       slot_static [SLOTS];
  logic [LANES*OFFSET_W-1:0] slot_offset [SLOTS];
  logic [SLOTS-1:0]          slot_fault;
  logic [LANE_W-1:0]         slot_fault_lane [SLOTS];
  logic [SLOTS-1:0]          static_clk;

  assign take_onehot = {{(SLOTS-1){1'b0}}, slot_take} << slot_free_q;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic                      take;
    logic                      update;
    logic                      fault_first;
    logic [LANES-1:0]          waiting_q;
    logic                      fault_q;
    logic [LANE_W-1:0]         fault_lane_q;
    logic [STATIC_W-1:0]       static_q;
    logic [LANES*OFFSET_W-1:0] offset_q;

    assign take = take_onehot[slot];
    assign update = update_valid & (update_slot == slot[SLOT_W-1:0]);

    // The first faulting element is the lowest leader among faulting lines
    assign fault_first = update & update_fault & (~fault_q | (update_leader < fault_lane_q));

    // A slot is done when every active lane has had its line written back
    always_ff @(posedge clk) begin
      if (core_reset) begin
        slot_valid_q[slot] <= 1'b0;
      end else begin
        slot_valid_q[slot] <= take | (slot_valid_q[slot] & ~grant_onehot[slot]);
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        waiting_q <= alloc_active;
        fault_q <= 1'b0;
        fault_lane_q <= '0;
      end else begin
        if (update) begin
          waiting_q <= waiting_q & ~update_row;
        end
        if (fault_first) begin
          fault_q <= 1'b1;
          fault_lane_q <= update_leader;
        end
      end
    end

    gsu_clock_gate u_static_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (static_clk[slot])
    );

    always_ff @(posedge static_clk[slot]) begin
      static_q <= {alloc_tag, alloc_scatter, alloc_elem64, alloc_active};
      offset_q <= alloc_offset;
    end

    assign done[slot] = slot_valid_q[slot] & ~|waiting_q;
    assign slot_static[slot] = static_q;
    assign slot_offset[slot] = offset_q;
    assign slot_fault[slot] = fault_q;
    assign slot_fault_lane[slot] = fault_lane_q;
  end

  assign lookup_offset = slot_offset[lookup_slot];

  // ==========================================================================
  // Free slot
  // ==========================================================================

  logic [SLOTS-1:0] slot_free_next;

  // A granted slot is offered again a cycle after its grant, which keeps the
  // completion arbiter out of the free-slot search.
  assign slot_free_next = ~(slot_valid_q | take_onehot);

  // The lowest free slot is chosen a cycle ahead
  always_ff @(posedge clk) begin
    if (core_reset) begin
      slot_free_q <= '0;
      slot_available_q <= 1'b0;
    end else begin
      slot_free_q <= lowest_index32(slot_free_next);
      slot_available_q <= |slot_free_next;
    end
  end

  assign slot_free = slot_free_q;
  assign slot_available = slot_available_q;

  // ==========================================================================
  // Completion arbiter
  // ==========================================================================

  // The empty operation holds the issue loop, so it wins, except right after
  // a win of its own while a slot was done; then a done slot goes first. The
  // flags are a cycle old, which is safe because a done slot stays done
  // until it is granted. Done slots take turns from a rotating pointer.
  logic             empty_won_q;
  logic             any_done_q;
  logic [SLOT_W-1:0] rotate_q;
  logic             any_done;
  logic             slot_grant;
  logic [SLOTS-1:0] done_above;
  logic [SLOTS-1:0] candidates;
  logic [SLOT_W-1:0] grant_slot;

  assign any_done = |done;
  assign empty_grant = empty_request & ~(empty_won_q & any_done_q);
  assign slot_grant = any_done & ~empty_grant;

  assign done_above = done & ~((32'd1 << rotate_q) - 32'd1);
  assign candidates = |done_above ? done_above : done;
  assign grant_slot = lowest_index32(candidates);
  assign grant_onehot = {{(SLOTS-1){1'b0}}, slot_grant} << grant_slot;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      empty_won_q <= 1'b0;
      any_done_q <= 1'b0;
      rotate_q <= '0;
    end else begin
      any_done_q <= any_done;
      if (empty_grant) begin
        empty_won_q <= 1'b1;
      end else if (slot_grant) begin
        empty_won_q <= 1'b0;
        rotate_q <= grant_slot + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Completion register
  // ==========================================================================

  // Only the grant is registered. The slot's fields are read through it in
  // the next cycle, which is safe because a granted slot is neither updated
  // nor offered again before then.
  logic              cmp_empty_q;
  logic [SLOT_W-1:0] cmp_slot_q;
  logic [TAG_W-1:0]  cmp_empty_tag_q;
  logic              cmp_empty_scatter_q;
  logic [TAG_W-1:0]  slot_tag;
  logic              slot_scatter;
  logic              slot_elem64;
  logic [LANES-1:0]  slot_active;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= empty_grant | slot_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (empty_grant | slot_grant) begin
      cmp_empty_q <= empty_grant;
      cmp_slot_q <= grant_slot;
      cmp_empty_tag_q <= empty_tag;
      cmp_empty_scatter_q <= empty_scatter;
    end
  end

  assign {slot_tag, slot_scatter, slot_elem64, slot_active} = slot_static[cmp_slot_q];

  // An empty operation completes with no active lane and no fault
  assign cmp_slot = cmp_slot_q;
  assign cmp_tag = cmp_empty_q ? cmp_empty_tag_q : slot_tag;
  assign cmp_scatter = cmp_empty_q ? cmp_empty_scatter_q : slot_scatter;
  assign cmp_elem64 = ~cmp_empty_q & slot_elem64;
  assign cmp_active = cmp_empty_q ? '0 : slot_active;
  assign cmp_fault = ~cmp_empty_q & slot_fault[cmp_slot_q];
  assign cmp_fault_lane = slot_fault_lane[cmp_slot_q];

  assign busy = |slot_valid_q | cmp_valid;

endmodule
