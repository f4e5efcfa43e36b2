// ============================================================================
// gsu.sv: vector gather/scatter unit top level
// ============================================================================

module gsu
  import gsu_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         clk_axil,
  input  logic         rst_n,
  input  logic         rst_axil_n,

  // Scheduler link
  input  logic         sch_valid,
  output logic         sch_ready,
  input  logic         sch_scatter,
  input  logic         sch_elem64,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  sch_base,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [511:0] sch_index,
  input  logic [15:0]  sch_mask,
  input  logic [1:0]   sch_scale,
  input  logic [7:0]   sch_tag,
  input  logic [511:0] sch_data,

  // L1 requests
  output logic         l1_req_valid,
  output logic [4:0]   l1_req_rid,
  output logic         l1_req_write,
  output logic [47:6]  l1_req_addr,
  output logic [63:0]  l1_req_byte_en,
  output logic [511:0] l1_req_data,
  input  logic         l1_req_credit,

  // L1 responses
  input  logic         l1_rsp_valid,
  input  logic [4:0]   l1_rsp_rid,
  input  logic         l1_rsp_fault,
  input  logic [511:0] l1_rsp_data,

  // Writeback
  output logic         wb_valid,
  output logic [7:0]   wb_tag,
  output logic [15:0]  wb_elem_en,
  output logic [511:0] wb_data,

  // Reorder buffer
  output logic         rob_valid,
  output logic [7:0]   rob_tag,
  output logic         rob_fault,
  output logic [15:0]  rob_pending,

  // AXI4-Lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Scan
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic axil_reset;

  gsu_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset_out  (core_reset)
  );

  gsu_reset_sync u_axil_reset_sync (
    .clk        (clk_axil),
    .reset_n_in (rst_axil_n),
    .reset_out  (axil_reset)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // Operation queue
  // ==========================================================================

  logic                      ctrl_merge_disable;
  logic                      ctrl_bypass_disable;
  logic                      ctrl_count_disable;
  logic                      next_load;
  logic                      s1_load;
  logic [ADDR_W-1:0]         lane_base;
  logic [1:0]                lane_scale;
  logic                      lane_elem64;
  logic [VECTOR_W-1:0]       lane_index;
  logic [VECTOR_W-1:0]       lane_data;
  logic                      s1_valid;
  logic [LANES-1:0]          s1_mask;
  logic [TAG_W-1:0]          s1_tag;
  logic                      s1_scatter;
  logic                      s1_elem64;
  logic                      s1_merge_disable;
  logic                      accept_event;
  logic                      stall_event;
  logic                      queue_busy;

  // Base bits 63 to 48 are ignored
  gsu_op_queue u_op_queue (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .sch_valid           (sch_valid),
    .sch_ready           (sch_ready),
    .sch_scatter         (sch_scatter),
    .sch_elem64          (sch_elem64),
    .sch_base            (sch_base[ADDR_W-1:0]),
    .sch_index           (sch_index),
    .sch_mask            (sch_mask),
    .sch_scale           (sch_scale),
    .sch_tag             (sch_tag),
    .sch_data            (sch_data),
    .ctrl_merge_disable  (ctrl_merge_disable),
    .ctrl_bypass_disable (ctrl_bypass_disable),
    .next_load           (next_load),
    .s1_load             (s1_load),
    .lane_base           (lane_base),
    .lane_scale          (lane_scale),
    .lane_elem64         (lane_elem64),
    .lane_index          (lane_index),
    .lane_data           (lane_data),
    .s1_valid            (s1_valid),
    .s1_mask             (s1_mask),
    .s1_tag              (s1_tag),
    .s1_scatter          (s1_scatter),
    .s1_elem64           (s1_elem64),
    .s1_merge_disable    (s1_merge_disable),
    .accept_event        (accept_event),
    .stall_event         (stall_event),
    .busy                (queue_busy)
  );

  // ==========================================================================
  // Address lanes
  // ==========================================================================

  logic [LANES*LINE_W-1:0]   s1_line;
  logic [LANES*OFFSET_W-1:0] s1_offset;
  logic [VECTOR_W-1:0]       s1_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gsu_addr_lane #(
      .LANE (lane)
    ) u_lane (
      .clk           (clk),
      .scan_en       (scan_en),
      .load          (s1_load),
      .elem64        (lane_elem64),
      .scale         (lane_scale),
      .base          (lane_base),
      .index_word    (lane_index[lane*WORD_W +: WORD_W]),
      .index_element (lane_index[(lane/2)*2*WORD_W +: ADDR_W]),
      .data_word     (lane_data[lane*WORD_W +: WORD_W]),
      .line          (s1_line[lane*LINE_W +: LINE_W]),
      .offset        (s1_offset[lane*OFFSET_W +: OFFSET_W]),
      .data          (s1_data[lane*WORD_W +: WORD_W])
    );
  end

  // ==========================================================================
  // Line matrix
  // ==========================================================================

  logic [LANES-1:0] next_leaders;
  logic [PAIRS-1:0] next_rows;

  gsu_line_matrix u_line_matrix (
    .clk           (clk),
    .scan_en       (scan_en),
    .load          (next_load),
    .lane_line     (s1_line),
    .active        (s1_mask),
    .elem64        (s1_elem64),
    .merge_disable (s1_merge_disable),
    .leaders       (next_leaders),
    .rows          (next_rows)
  );

  // ==========================================================================
  // Issue loop
  // ==========================================================================

  logic                      slot_available;
  logic [SLOT_W-1:0]         slot_free;
  logic                      slot_take;
  logic                      rid_release;
  logic [RID_W-1:0]          rid_release_id;
  logic [RIDS-1:0]           rid_busy;
  logic                      empty_request;
  logic [TAG_W-1:0]          empty_tag;
  logic                      empty_scatter;
  logic                      empty_grant;
  logic                      req_valid;
  logic [RID_W-1:0]          req_rid;
  logic [SLOT_W-1:0]         req_slot;
  logic                      req_write;
  logic [LINE_W-1:0]         req_line;
  logic [LANES-1:0]          req_row;
  logic [LANE_W-1:0]         req_leader;
  logic [LANES*OFFSET_W-1:0] req_offset;
  logic [VECTOR_W-1:0]       req_data;
  logic                      issue_busy;

  gsu_issue u_issue (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .s1_valid       (s1_valid),
    .s1_mask        (s1_mask),
    .s1_tag         (s1_tag),
    .s1_scatter     (s1_scatter),
    .s1_line        (s1_line),
    .s1_offset      (s1_offset),
    .s1_data        (s1_data),
    .next_leaders   (next_leaders),
    .next_rows      (next_rows),
    .next_load      (next_load),
    .slot_available (slot_available),
    .slot_free      (slot_free),
    .slot_take      (slot_take),
    .l1_req_credit  (l1_req_credit),
    .rid_release    (rid_release),
    .rid_release_id (rid_release_id),
    .rid_busy       (rid_busy),
    .empty_request  (empty_request),
    .empty_tag      (empty_tag),
    .empty_scatter  (empty_scatter),
    .empty_grant    (empty_grant),
    .req_valid      (req_valid),
    .req_rid        (req_rid),
    .req_slot       (req_slot),
    .req_write      (req_write),
    .req_line       (req_line),
    .req_row        (req_row),
    .req_leader     (req_leader),
    .req_offset     (req_offset),
    .req_data       (req_data),
    .busy           (issue_busy)
  );

  // ==========================================================================
  // L1 requests
  // ==========================================================================

  gsu_request u_request (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .req_valid      (req_valid),
    .req_rid        (req_rid),
    .req_write      (req_write),
    .req_line       (req_line),
    .req_row        (req_row),
    .req_offset     (req_offset),
    .req_data       (req_data),
    .l1_req_valid   (l1_req_valid),
    .l1_req_rid     (l1_req_rid),
    .l1_req_write   (l1_req_write),
    .l1_req_addr    (l1_req_addr),
    .l1_req_byte_en (l1_req_byte_en),
    .l1_req_data    (l1_req_data)
  );

  // ==========================================================================
  // L1 responses
  // ==========================================================================

  logic [SLOT_W-1:0]         lookup_slot;
  logic [LANES*OFFSET_W-1:0] lookup_offset;
  logic                      update_valid;
  logic [SLOT_W-1:0]         update_slot;
  logic [LANES-1:0]          update_row;
  logic                      update_fault;
  logic [LANE_W-1:0]         update_leader;
  logic [LANES-1:0]          bank_write_enable;
  logic [SLOT_W-1:0]         bank_write_address;
  logic [VECTOR_W-1:0]       bank_write_data;
  logic                      response_event;
  logic                      fault_line_event;

  gsu_response u_response (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .l1_rsp_valid       (l1_rsp_valid),
    .l1_rsp_rid         (l1_rsp_rid),
    .l1_rsp_fault       (l1_rsp_fault),
    .l1_rsp_data        (l1_rsp_data),
    .table_write        (req_valid),
    .table_rid          (req_rid),
    .table_slot         (req_slot),
    .table_scatter      (req_write),
    .table_row          (req_row),
    .table_leader       (req_leader),
    .rid_busy           (rid_busy),
    .pin_valid          (l1_req_valid),
    .pin_rid            (l1_req_rid),
    .rid_release        (rid_release),
    .rid_release_id     (rid_release_id),
    .lookup_slot        (lookup_slot),
    .lookup_offset      (lookup_offset),
    .update_valid       (update_valid),
    .update_slot        (update_slot),
    .update_row         (update_row),
    .update_fault       (update_fault),
    .update_leader      (update_leader),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .response_event     (response_event),
    .fault_line_event   (fault_line_event)
  );

  // ==========================================================================
  // Tracker
  // ==========================================================================

  logic              cmp_valid;
  logic [SLOT_W-1:0] cmp_slot;
  logic [TAG_W-1:0]  cmp_tag;
  logic              cmp_scatter;
  logic              cmp_elem64;
  logic [LANES-1:0]  cmp_active;
  logic              cmp_fault;
  logic [LANE_W-1:0] cmp_fault_lane;
  logic              tracker_busy;

  gsu_tracker u_tracker (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .slot_take      (slot_take),
    .alloc_tag      (s1_tag),
    .alloc_scatter  (s1_scatter),
    .alloc_elem64   (s1_elem64),
    .alloc_active   (s1_mask),
    .alloc_offset   (s1_offset),
    .slot_available (slot_available),
    .slot_free      (slot_free),
    .lookup_slot    (lookup_slot),
    .lookup_offset  (lookup_offset),
    .update_valid   (update_valid),
    .update_slot    (update_slot),
    .update_row     (update_row),
    .update_fault   (update_fault),
    .update_leader  (update_leader),
    .empty_request  (empty_request),
    .empty_tag      (empty_tag),
    .empty_scatter  (empty_scatter),
    .empty_grant    (empty_grant),
    .cmp_valid      (cmp_valid),
    .cmp_slot       (cmp_slot),
    .cmp_tag        (cmp_tag),
    .cmp_scatter    (cmp_scatter),
    .cmp_elem64     (cmp_elem64),
    .cmp_active     (cmp_active),
    .cmp_fault      (cmp_fault),
    .cmp_fault_lane (cmp_fault_lane),
    .busy           (tracker_busy)
  );

  // ==========================================================================
  // Lane result banks
  // ==========================================================================

  logic                bank_read_enable;
  logic [SLOT_W-1:0]   bank_read_address;
  logic [VECTOR_W-1:0] bank_read_data;

  gsu_lane_bank u_bank_0 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[0*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[0*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_1 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[1*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[1*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_2 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[2*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[2*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_3 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[3*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[3*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_4 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[4*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[4*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_5 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[5*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[5*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_6 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[6*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[6*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_7 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[7*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[7*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_8 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[8]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[8*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[8*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_9 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[9]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[9*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[9*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_10 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[10]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[10*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[10*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_11 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[11]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[11*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[11*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_12 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[12]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[12*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[12*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_13 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[13]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[13*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[13*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_14 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[14]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[14*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[14*WORD_W +: WORD_W])
  );

  gsu_lane_bank u_bank_15 (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (bank_write_enable[15]),
    .write_address (bank_write_address),
    .write_data    (bank_write_data[15*WORD_W +: WORD_W]),
    .read_enable   (bank_read_enable),
    .read_address  (bank_read_address),
    .read_data     (bank_read_data[15*WORD_W +: WORD_W])
  );
  // ==========================================================================
  // Writeback
  // ==========================================================================

  logic gather_event;
  logic scatter_event;
  logic fault_event;
  logic writeback_busy;

  gsu_writeback u_writeback (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cmp_valid         (cmp_valid),
    .cmp_slot          (cmp_slot),
    .cmp_tag           (cmp_tag),
    .cmp_scatter       (cmp_scatter),
    .cmp_elem64        (cmp_elem64),
    .cmp_active        (cmp_active),
    .cmp_fault         (cmp_fault),
    .cmp_fault_lane    (cmp_fault_lane),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .wb_valid          (wb_valid),
    .wb_tag            (wb_tag),
    .wb_elem_en        (wb_elem_en),
    .wb_data           (wb_data),
    .rob_valid         (rob_valid),
    .rob_tag           (rob_tag),
    .rob_fault         (rob_fault),
    .rob_pending       (rob_pending),
    .gather_event      (gather_event),
    .scatter_event     (scatter_event),
    .fault_event       (fault_event),
    .busy              (writeback_busy)
  );

  // ==========================================================================
  // Counters and registers
  // ==========================================================================

  logic [7:0]      event_pulse;
  logic [8*48-1:0] event_count;
  logic            count_clear;
  logic            status_fault_clear;
  logic            status_fault_seen;
  logic            status_busy;

  assign event_pulse = {stall_event, fault_line_event, fault_event, response_event, l1_req_valid, scatter_event, gather_event, accept_event};
  assign status_busy = queue_busy | issue_busy | tracker_busy | writeback_busy;

  gsu_counters u_counters (
    .clk                (clk),
    .core_reset         (core_reset),
    .event_pulse        (event_pulse),
    .count_disable      (ctrl_count_disable),
    .count_clear        (count_clear),
    .status_fault_clear (status_fault_clear),
    .event_count        (event_count),
    .status_fault_seen  (status_fault_seen)
  );

  gsu_csr u_csr (
    .clk_axil            (clk_axil),
    .axil_reset          (axil_reset),
    .core_reset          (core_reset),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .ctrl_merge_disable  (ctrl_merge_disable),
    .ctrl_bypass_disable (ctrl_bypass_disable),
    .ctrl_count_disable  (ctrl_count_disable),
    .status_fault_clear  (status_fault_clear),
    .count_clear         (count_clear),
    .status_busy         (status_busy),
    .status_fault_seen   (status_fault_seen),
    .event_count         (event_count)
  );

endmodule
