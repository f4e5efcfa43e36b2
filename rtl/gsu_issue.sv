// ============================================================================
// gsu_issue.sv: issue loop, credit counter and request IDs
// ============================================================================

module gsu_issue
  import gsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      scan_en,

  // Matrix stage
  input  logic                      s1_valid,
  input  logic [LANES-1:0]          s1_mask,
  input  logic [TAG_W-1:0]          s1_tag,
  input  logic                      s1_scatter,
  input  logic [LANES*LINE_W-1:0]   s1_line,
  input  logic [LANES*OFFSET_W-1:0] s1_offset,
  input  logic [VECTOR_W-1:0]       s1_data,
  input  logic [LANES-1:0]          next_leaders,
  input  logic [PAIRS-1:0]          next_rows,
  output logic                      next_load,

  // Result slots
  input  logic                      slot_available,
  input  logic [SLOT_W-1:0]         slot_free,
  output logic                      slot_take,

  // Credits and request IDs
  input  logic                      l1_req_credit,
  input  logic                      rid_release,
  input  logic [RID_W-1:0]          rid_release_id,
  output logic [RIDS-1:0]           rid_busy,

  // Empty operation
  output logic                      empty_request,
  output logic [TAG_W-1:0]          empty_tag,
  output logic                      empty_scatter,
  input  logic                      empty_grant,

  // Request register
  output logic                      req_valid,
  output logic [RID_W-1:0]          req_rid,
  output logic [SLOT_W-1:0]         req_slot,
  output logic                      req_write,
  output logic [LINE_W-1:0]         req_line,
  output logic [LANES-1:0]          req_row,
  output logic [LANE_W-1:0]         req_leader,
  output logic [LANES*OFFSET_W-1:0] req_offset,
  output logic [VECTOR_W-1:0]       req_data,

  output logic                      busy
);

  // ==========================================================================
  // Issue condition
  // ==========================================================================

  logic [CREDITS-1:0]        credit_q;
  logic                      credit_pulse_q;
  logic [RIDS-1:0]           rid_busy_q;
  logic [RID_W-1:0]          rid_next_q;
  logic                      rid_available_q;

  logic                      cur_valid_q;
  logic                      cur_empty_q;
  logic                      cur_more_q;
  logic [LANES-1:0]          cur_leaders_q;
  logic [PAIRS-1:0]          cur_rows_q;
  logic [SLOT_W-1:0]         cur_slot_q;
  logic [TAG_W-1:0]          cur_tag_q;
  logic                      cur_scatter_q;
  logic [LANES*LINE_W-1:0]   cur_line_q;
  logic [LANES*OFFSET_W-1:0] cur_offset_q;
  logic [VECTOR_W-1:0]       cur_data_q;

  logic                      next_valid_q;
  logic [SLOT_W-1:0]         next_slot_q;
  logic [TAG_W-1:0]          next_tag_q;
  logic                      next_scatter_q;
  logic [LANES*LINE_W-1:0]   next_line_q;
  logic [LANES*OFFSET_W-1:0] next_offset_q;
  logic [VECTOR_W-1:0]       next_data_q;

  logic                      issue_fire;
  logic                      cur_finish;
  logic                      cur_free;
  logic                      next_move;
  logic                      next_free;
  logic                      s1_empty;

  // Only flops enter the condition. The last line of an operation is known a
  // cycle ahead from cur_more_q, so the advance of every upstream stage
  // depends on this handful of flops and not on the leader select.
  assign issue_fire = cur_valid_q & ~cur_empty_q & credit_q[0] & rid_available_q;

  assign empty_request = cur_valid_q & cur_empty_q;
  assign cur_finish = (empty_request & empty_grant) | (issue_fire & ~cur_more_q);
  assign cur_free = ~cur_valid_q | cur_finish;
  assign next_move = next_valid_q & cur_free;
  assign next_free = ~next_valid_q | next_move;

  // An empty operation takes no slot
  assign s1_empty = ~|s1_mask;
  assign next_load = s1_valid & next_free & (s1_empty | slot_available);
  assign slot_take = next_load & ~s1_empty;

  // ==========================================================================
  // Credit counter
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_pulse_q <= 1'b0;
    end else begin
      credit_pulse_q <= l1_req_credit;
    end
  end

  // Thermometer code, bit k set while at least k+1 credits are held
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credit_q <= '0;
    end else if (credit_pulse_q && !issue_fire) begin
      credit_q <= {credit_q[CREDITS-2:0], 1'b1};
    end else if (!credit_pulse_q && issue_fire) begin
      credit_q <= {1'b0, credit_q[CREDITS-1:1]};
    end
  end

  // ==========================================================================
  // Request IDs
  // ==========================================================================

  logic [RIDS-1:0] rid_set;
  logic [RIDS-1:0] rid_clear;
  logic [RIDS-1:0] rid_busy_next;
  logic [RIDS-1:0] rid_free_next;

  assign rid_set = {{(RIDS-1){1'b0}}, issue_fire} << rid_next_q;

  // The released ID comes from an unreset register. It is decoded bit by
  // bit rather than shifted, because a shift by an unknown amount is all
  // unknown even with the release bit low.
  always_comb begin
    for (int rid = 0; rid < RIDS; rid++) begin
      rid_clear[rid] = rid_release & (rid_release_id == rid[RID_W-1:0]);
    end
  end

  assign rid_busy_next = (rid_busy_q | rid_set) & ~rid_clear;
  assign rid_free_next = ~rid_busy_next;

  // The lowest free ID is chosen a cycle ahead
  always_ff @(posedge clk) begin
    if (core_reset) begin
      rid_busy_q <= '0;
      rid_next_q <= '0;
      rid_available_q <= 1'b0;
    end else begin
      rid_busy_q <= rid_busy_next;
      rid_next_q <= lowest_index32(rid_free_next);
      rid_available_q <= |rid_free_next;
    end
  end

  assign rid_busy = rid_busy_q;

  // ==========================================================================
  // Next operation set
  // ==========================================================================

  logic next_clk;
  logic next_data_clk;

  gsu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  gsu_clock_gate u_next_data_gate (
    .clk         (clk),
    .enable      (next_load & s1_scatter),
    .test_enable (scan_en),
    .gated_clk   (next_data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      next_valid_q <= 1'b0;
    end else begin
      next_valid_q <= next_load | (next_valid_q & ~next_move);
    end
  end

  always_ff @(posedge next_clk) begin
    next_slot_q <= slot_free;
    next_tag_q <= s1_tag;
    next_scatter_q <= s1_scatter;
    next_line_q <= s1_line;
    next_offset_q <= s1_offset;
  end

  // Gathers carry no data
  always_ff @(posedge next_data_clk) begin
    next_data_q <= s1_data;
  end

  // ==========================================================================
  // Current operation set
  // ==========================================================================

  logic             cur_clk;
  logic             cur_data_clk;
  logic [LANES-1:0] leader_onehot;

  gsu_clock_gate u_cur_gate (
    .clk         (clk),
    .enable      (next_move),
    .test_enable (scan_en),
    .gated_clk   (cur_clk)
  );

  gsu_clock_gate u_cur_data_gate (
    .clk         (clk),
    .enable      (next_move & next_scatter_q),
    .test_enable (scan_en),
    .gated_clk   (cur_data_clk)
  );

  // The loop state is the set of lanes that still lead a line
  always_ff @(posedge clk) begin
    if (core_reset) begin
      cur_valid_q <= 1'b0;
      cur_empty_q <= 1'b0;
      cur_more_q <= 1'b0;
      cur_leaders_q <= '0;
    end else if (next_move) begin
      cur_valid_q <= 1'b1;
      cur_empty_q <= ~|next_leaders;
      cur_more_q <= at_least_two(next_leaders);
      cur_leaders_q <= next_leaders;
    end else if (cur_finish) begin
      cur_valid_q <= 1'b0;
      cur_empty_q <= 1'b0;
      cur_more_q <= 1'b0;
      cur_leaders_q <= '0;
    end else if (issue_fire) begin
      cur_more_q <= at_least_three(cur_leaders_q);
      cur_leaders_q <= cur_leaders_q & ~leader_onehot;
    end
  end

  always_ff @(posedge cur_clk) begin
    cur_rows_q <= next_rows;
    cur_slot_q <= next_slot_q;
    cur_tag_q <= next_tag_q;
    cur_scatter_q <= next_scatter_q;
    cur_line_q <= next_line_q;
    cur_offset_q <= next_offset_q;
  end

  always_ff @(posedge cur_data_clk) begin
    cur_data_q <= next_data_q;
  end

  assign empty_tag = cur_tag_q;
  assign empty_scatter = cur_scatter_q;

  // ==========================================================================
  // Leader select
  // ==========================================================================

  logic [LANES-1:0]  leader_row;
  logic [LINE_W-1:0] leader_line;

  assign leader_onehot = cur_leaders_q & (~cur_leaders_q + 1'b1);

  // Row of the leader, itself included
  always_comb begin
    leader_row = leader_onehot;
    leader_line = '0;
    for (int low = 0; low < LANES; low++) begin
      for (int high = low + 1; high < LANES; high++) begin
        leader_row[high] = leader_row[high] | (leader_onehot[low] & cur_rows_q[pair_index(low, high)]);
      end
      leader_line = leader_line | ({LINE_W{leader_onehot[low]}} & cur_line_q[low*LINE_W +: LINE_W]);
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic req_clk;
  logic req_data_clk;
  logic req_valid_q;

  gsu_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (issue_fire),
    .test_enable (scan_en),
    .gated_clk   (req_clk)
  );

  gsu_clock_gate u_req_data_gate (
    .clk         (clk),
    .enable      (issue_fire & cur_scatter_q),
    .test_enable (scan_en),
    .gated_clk   (req_data_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= issue_fire;
    end
  end

  always_ff @(posedge req_clk) begin
    req_rid <= rid_next_q;
    req_slot <= cur_slot_q;
    req_write <= cur_scatter_q;
    req_line <= leader_line;
    req_row <= leader_row;
    req_leader <= lane_number(leader_onehot);
    req_offset <= cur_offset_q;
  end

  always_ff @(posedge req_data_clk) begin
    req_data <= cur_data_q;
  end

  assign req_valid = req_valid_q;

  assign busy = next_valid_q | cur_valid_q | req_valid_q;

endmodule
