// ============================================================================
// gsu_op_queue.sv: input stage, operation queue and dispatch
// ============================================================================

module gsu_op_queue
  import gsu_pkg::*;
(
  input  logic                clk,
  input  logic                core_reset,
  input  logic                scan_en,

  // Scheduler link
  input  logic                sch_valid,
  output logic                sch_ready,
  input  logic                sch_scatter,
  input  logic                sch_elem64,
  input  logic [ADDR_W-1:0]   sch_base,
  input  logic [VECTOR_W-1:0] sch_index,
  input  logic [LANES-1:0]    sch_mask,
  input  logic [1:0]          sch_scale,
  input  logic [TAG_W-1:0]    sch_tag,
  input  logic [VECTOR_W-1:0] sch_data,
  input  logic                ctrl_merge_disable,
  input  logic                ctrl_bypass_disable,

  // Address lanes
  input  logic                next_load,
  output logic                s1_load,
  output logic [ADDR_W-1:0]   lane_base,
  output logic [1:0]          lane_scale,
  output logic                lane_elem64,
  output logic [VECTOR_W-1:0] lane_index,
  output logic [VECTOR_W-1:0] lane_data,

  // Lane stage fields
  output logic                s1_valid,
  output logic [LANES-1:0]    s1_mask,
  output logic [TAG_W-1:0]    s1_tag,
  output logic                s1_scatter,
  output logic                s1_elem64,
  output logic                s1_merge_disable,

  output logic                accept_event,
  output logic                stall_event,
  output logic                busy
);

  localparam int HALF_W = VECTOR_W / 2;

  // ==========================================================================
  // Input stage
  // ==========================================================================

  // The two entries are the pin registers of the scheduler link, and entry 0
  // always holds the older operation, so the dispatch sees it without a mux.
  // An entry takes the pins in every cycle in which it is the write target
  // and sch_ready is high, whatever sch_valid is, so the wide fields see no
  // logic from the pins and sch_valid only sets the valid bit.
  logic                ready_q;
  logic [1:0]          in_valid_q;
  op_meta_t            first_meta_q;
  logic                first_bypass_disable_q;
  logic [VECTOR_W-1:0] first_index_q;
  logic [VECTOR_W-1:0] first_data_q;
  op_meta_t            second_meta_q;
  logic                second_bypass_disable_q;
  logic [VECTOR_W-1:0] second_index_q;
  logic [VECTOR_W-1:0] second_data_q;
  logic                accept;
  logic                in_pop;
  logic                in_shift;
  logic                in_target_first;
  logic                in_load_first;
  logic                in_load_second;
  logic                in_first_clk;
  logic                in_second_clk;

  assign sch_ready = ready_q & ~core_reset;
  assign accept = sch_valid & sch_ready;

  // Entry 1 moves down when entry 0 leaves; the pins go to entry 0 when it
  // is free after this cycle's pop and entry 1 is not moving into it.
  assign in_shift = in_pop & in_valid_q[1];
  assign in_target_first = ~in_valid_q[0] | (in_pop & ~in_valid_q[1]);
  assign in_load_first = (sch_ready & in_target_first) | in_shift;
  assign in_load_second = sch_ready & ~in_target_first;

  gsu_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (in_load_first),
    .test_enable (scan_en),
    .gated_clk   (in_first_clk)
  );

  gsu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (in_load_second),
    .test_enable (scan_en),
    .gated_clk   (in_second_clk)
  );

  always_ff @(posedge in_second_clk) begin
    second_meta_q.base <= sch_base;
    second_meta_q.mask <= sch_mask;
    second_meta_q.scale <= sch_scale;
    second_meta_q.tag <= sch_tag;
    second_meta_q.scatter <= sch_scatter;
    second_meta_q.elem64 <= sch_elem64;
    second_meta_q.merge_disable <= ctrl_merge_disable;
    second_bypass_disable_q <= ctrl_bypass_disable;
    second_index_q <= sch_index;
    second_data_q <= sch_data;
  end

  always_ff @(posedge in_first_clk) begin
    if (in_shift) begin
      first_meta_q <= second_meta_q;
      first_bypass_disable_q <= second_bypass_disable_q;
      first_index_q <= second_index_q;
      first_data_q <= second_data_q;
    end else begin
      first_meta_q.base <= sch_base;
      first_meta_q.mask <= sch_mask;
      first_meta_q.scale <= sch_scale;
      first_meta_q.tag <= sch_tag;
      first_meta_q.scatter <= sch_scatter;
      first_meta_q.elem64 <= sch_elem64;
      first_meta_q.merge_disable <= ctrl_merge_disable;
      first_bypass_disable_q <= ctrl_bypass_disable;
      first_index_q <= sch_index;
      first_data_q <= sch_data;
    end
  end

  // Oldest entry
  logic                head_valid;
  logic                head_bypass_disable;
  op_meta_t            head_meta;
  logic [VECTOR_W-1:0] head_index;
  logic [VECTOR_W-1:0] head_data;

  assign head_valid = in_valid_q[0];
  assign head_bypass_disable = first_bypass_disable_q;
  assign head_meta = first_meta_q;
  assign head_index = first_index_q;
  assign head_data = first_data_q;

  // ==========================================================================
  // Dispatch control
  // ==========================================================================

  // Operations reach the lanes oldest first: the skid register, then the
  // queue read in flight, then the queue, then the input stage. A read is
  // issued only when the skid register can take its data a cycle later,
  // so a stalled lane stage never loses a read and reads never block writes
  // for longer than the stall.
  logic [QUEUE_W-1:0] queue_head_q;
  logic [QUEUE_W-1:0] queue_tail_q;
  logic [QUEUE_W:0]   queue_count_q;
  logic               read_valid_q;
  logic               skid_valid_q;
  logic               s1_valid_q;

  logic               queue_empty;
  logic               queue_full;
  logic               s1_room;
  logic               bypass_ready;
  logic               bypass_take;
  logic               skid_load;
  logic               skid_valid_next;
  logic               queue_read;
  logic               queue_write;
  logic               hold_for_bypass;
  logic               copy_q;
  logic               copy_write;
  logic               copy_keep;
  logic               ram_write;

  assign queue_empty = queue_count_q == '0;
  assign queue_full = queue_count_q == QUEUE_DEPTH[QUEUE_W:0];
  assign s1_room = ~s1_valid_q | next_load;

  assign bypass_ready = head_valid & ~head_bypass_disable & queue_empty & ~read_valid_q & ~skid_valid_q;
  assign s1_load = s1_room & (skid_valid_q | read_valid_q | bypass_ready);
  assign bypass_take = s1_room & bypass_ready;

  assign skid_load = read_valid_q & (skid_valid_q | ~s1_room);
  assign skid_valid_next = (skid_valid_q & ~s1_room) | skid_load;

  // When the head could bypass but the lane stage is held, it is written to
  // the empty queue as an uncounted copy and also stays in the input stage.
  // If the lanes move in the next cycle the head bypasses and the copy is
  // dropped. Otherwise the copy becomes the queue entry and is read at once,
  // so a one-cycle hold never leaves the lane stage empty after it.
  assign copy_write = bypass_ready & ~s1_room & ~copy_q;
  assign copy_keep = copy_q & ~s1_room;
  assign queue_read = (~queue_empty | copy_keep) & ~skid_valid_next;

  // With the queue empty and the lanes moving, the head waits a cycle to
  // bypass rather than take the write and a read later.
  assign hold_for_bypass = queue_empty & ~head_bypass_disable & s1_room;
  assign queue_write = head_valid & ~bypass_ready & ~queue_read & ~queue_full & ~hold_for_bypass;
  assign ram_write = queue_write | copy_write;
  assign in_pop = bypass_take | queue_write | copy_keep;

  // ==========================================================================
  // Input stage control
  // ==========================================================================

  logic [1:0] in_valid_next;

  assign in_valid_next[0] = (accept & in_target_first) | in_shift | (in_valid_q[0] & ~in_pop);
  assign in_valid_next[1] = (accept & ~in_target_first) | (in_valid_q[1] & ~in_pop);

  // sch_ready follows the occupancy left after this cycle's arbitration
  always_ff @(posedge clk) begin
    if (core_reset) begin
      ready_q <= 1'b1;
      in_valid_q <= '0;
    end else begin
      ready_q <= ~&in_valid_next;
      in_valid_q <= in_valid_next;
    end
  end

  // ==========================================================================
  // Queue metadata
  // ==========================================================================

  op_meta_t                 queue_meta [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]   queue_clk;
  op_meta_t                 read_meta_q;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue_entry
    gsu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ram_write & (queue_tail_q == entry[QUEUE_W-1:0])),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[entry])
    );

    op_meta_t meta_q;

    always_ff @(posedge queue_clk[entry]) begin
      meta_q <= head_meta;
    end

    assign queue_meta[entry] = meta_q;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      queue_head_q <= '0;
      queue_tail_q <= '0;
      queue_count_q <= '0;
      read_valid_q <= 1'b0;
      copy_q <= 1'b0;
    end else begin
      queue_head_q <= queue_head_q + {{(QUEUE_W-1){1'b0}}, queue_read};
      queue_tail_q <= queue_tail_q + {{(QUEUE_W-1){1'b0}}, queue_write | copy_keep};
      queue_count_q <= queue_count_q + {{QUEUE_W{1'b0}}, queue_write | copy_keep} - {{QUEUE_W{1'b0}}, queue_read};
      read_valid_q <= queue_read;
      copy_q <= copy_write;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_read) begin
      read_meta_q <= queue_meta[queue_head_q];
    end
  end

  // ==========================================================================
  // Queue SRAMs
  // ==========================================================================

  logic [QUEUE_W-1:0]  ram_address;
  logic                ram_enable;
  logic [VECTOR_W-1:0] ram_index;
  logic [VECTOR_W-1:0] ram_data;

  assign ram_address = queue_read ? queue_head_q : queue_tail_q;
  assign ram_enable = queue_read | ram_write;

  // Index lanes 0 to 7
  gsu_queue_ram u_queue_ram_0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (head_index[HALF_W-1:0]),
    .read_data    (ram_index[HALF_W-1:0])
  );

  // Scatter data lanes 0 to 7
  gsu_queue_ram u_queue_ram_1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (head_data[HALF_W-1:0]),
    .read_data    (ram_data[HALF_W-1:0])
  );

  // Index lanes 8 to 15
  gsu_queue_ram u_queue_ram_2 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (head_index[VECTOR_W-1:HALF_W]),
    .read_data    (ram_index[VECTOR_W-1:HALF_W])
  );

  // Scatter data lanes 8 to 15
  gsu_queue_ram u_queue_ram_3 (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (head_data[VECTOR_W-1:HALF_W]),
    .read_data    (ram_data[VECTOR_W-1:HALF_W])
  );

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // Read data lasts one cycle at the SRAM outputs and waits here while the
  // lane stage is held.
  logic                skid_clk;
  op_meta_t            skid_meta_q;
  logic [VECTOR_W-1:0] skid_index_q;
  logic [VECTOR_W-1:0] skid_data_q;

  gsu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_meta_q <= read_meta_q;
    skid_index_q <= ram_index;
    skid_data_q <= ram_data;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
    end
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  op_meta_t         dispatch_meta;
  logic [LANES-1:0] dispatch_mask;

  always_comb begin
    if (skid_valid_q) begin
      dispatch_meta = skid_meta_q;
      lane_index = skid_index_q;
      lane_data = skid_data_q;
    end else if (read_valid_q) begin
      dispatch_meta = read_meta_q;
      lane_index = ram_index;
      lane_data = ram_data;
    end else begin
      dispatch_meta = head_meta;
      lane_index = head_index;
      lane_data = head_data;
    end
  end

  assign lane_base = dispatch_meta.base;
  assign lane_scale = dispatch_meta.scale;
  assign lane_elem64 = dispatch_meta.elem64;

  // Element j of a 64-bit operation covers lanes 2j and 2j+1
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dispatch_mask[lane] = dispatch_meta.elem64 ? dispatch_meta.mask[lane/2] : dispatch_meta.mask[lane];
    end
  end

  // ==========================================================================
  // Lane stage fields
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= s1_load | (s1_valid_q & ~next_load);
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_mask <= dispatch_mask;
      s1_tag <= dispatch_meta.tag;
      s1_scatter <= dispatch_meta.scatter;
      s1_elem64 <= dispatch_meta.elem64;
      s1_merge_disable <= dispatch_meta.merge_disable;
    end
  end

  assign s1_valid = s1_valid_q;

  // ==========================================================================
  // Events and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (core_reset) begin
      accept_event <= 1'b0;
      stall_event <= 1'b0;
    end else begin
      accept_event <= accept;
      stall_event <= sch_valid & ~sch_ready;
    end
  end

  assign busy = |in_valid_q | ~queue_empty | read_valid_q | skid_valid_q | s1_valid_q;

endmodule
