// ============================================================================
// line_rate_tb.sv: line rate around empty operations and short stalls
// ============================================================================

`timescale 1ns/1ps

module line_rate_tb;
  import gsu_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Run settings
  // --------------------------------------------------------------------------

  real period_ns = 1.25;
  int  seed      = 1;

  // --------------------------------------------------------------------------
  // Clocks, resets and ports
  // --------------------------------------------------------------------------

  logic clk        = 1'b0;
  logic clk_axil   = 1'b0;
  logic rst_n      = 1'b0;
  logic rst_axil_n = 1'b0;

  logic         sch_valid;
  logic         sch_ready;
  logic         sch_scatter;
  logic         sch_elem64;
  logic [63:0]  sch_base;
  logic [511:0] sch_index;
  logic [15:0]  sch_mask;
  logic [1:0]   sch_scale;
  logic [7:0]   sch_tag;
  logic [511:0] sch_data;

  logic         l1_req_valid;
  logic [4:0]   l1_req_rid;
  logic         l1_req_write;
  logic [47:6]  l1_req_addr;
  logic [63:0]  l1_req_byte_en;
  logic [511:0] l1_req_data;
  logic         l1_req_credit;
  logic         l1_rsp_valid;
  logic [4:0]   l1_rsp_rid;
  logic         l1_rsp_fault;
  logic [511:0] l1_rsp_data;

  logic         wb_valid;
  logic [7:0]   wb_tag;
  logic [15:0]  wb_elem_en;
  logic [511:0] wb_data;
  logic         rob_valid;
  logic [7:0]   rob_tag;
  logic         rob_fault;
  logic [15:0]  rob_pending;

  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic [16:0]  scan_out;

  // --------------------------------------------------------------------------
  // Design and models
  // --------------------------------------------------------------------------

  // CTRL is never written, so merge_disable and bypass_disable stay clear
  gsu dut (
    .clk            (clk),
    .clk_axil       (clk_axil),
    .rst_n          (rst_n),
    .rst_axil_n     (rst_axil_n),
    .sch_valid      (sch_valid),
    .sch_ready      (sch_ready),
    .sch_scatter    (sch_scatter),
    .sch_elem64     (sch_elem64),
    .sch_base       (sch_base),
    .sch_index      (sch_index),
    .sch_mask       (sch_mask),
    .sch_scale      (sch_scale),
    .sch_tag        (sch_tag),
    .sch_data       (sch_data),
    .l1_req_valid   (l1_req_valid),
    .l1_req_rid     (l1_req_rid),
    .l1_req_write   (l1_req_write),
    .l1_req_addr    (l1_req_addr),
    .l1_req_byte_en (l1_req_byte_en),
    .l1_req_data    (l1_req_data),
    .l1_req_credit  (l1_req_credit),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_rid     (l1_rsp_rid),
    .l1_rsp_fault   (l1_rsp_fault),
    .l1_rsp_data    (l1_rsp_data),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_elem_en     (wb_elem_en),
    .wb_data        (wb_data),
    .rob_valid      (rob_valid),
    .rob_tag        (rob_tag),
    .rob_fault      (rob_fault),
    .rob_pending    (rob_pending),
    .axil_awvalid   (1'b0),
    .axil_awready   (axil_awready),
    .axil_awaddr    (12'h000),
    .axil_wvalid    (1'b0),
    .axil_wready    (axil_wready),
    .axil_wdata     (32'h0),
    .axil_wstrb     (4'h0),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (1'b1),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (1'b0),
    .axil_arready   (axil_arready),
    .axil_araddr    (12'h000),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (1'b1),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .scan_en        (1'b0),
    .scan_in        (17'h0),
    .scan_out       (scan_out)
  );

  gsu_sched_model u_sched (
    .clk         (clk),
    .rst_n       (rst_n),
    .sch_valid   (sch_valid),
    .sch_ready   (sch_ready),
    .sch_scatter (sch_scatter),
    .sch_elem64  (sch_elem64),
    .sch_base    (sch_base),
    .sch_index   (sch_index),
    .sch_mask    (sch_mask),
    .sch_scale   (sch_scale),
    .sch_tag     (sch_tag),
    .sch_data    (sch_data)
  );

  gsu_l1_model u_l1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .l1_req_valid   (l1_req_valid),
    .l1_req_rid     (l1_req_rid),
    .l1_req_write   (l1_req_write),
    .l1_req_addr    (l1_req_addr),
    .l1_req_byte_en (l1_req_byte_en),
    .l1_req_data    (l1_req_data),
    .l1_req_credit  (l1_req_credit),
    .l1_rsp_valid   (l1_rsp_valid),
    .l1_rsp_rid     (l1_rsp_rid),
    .l1_rsp_fault   (l1_rsp_fault),
    .l1_rsp_data    (l1_rsp_data)
  );

  gsu_rob_checker u_rob (
    .clk         (clk),
    .rst_n       (rst_n),
    .wb_valid    (wb_valid),
    .wb_tag      (wb_tag),
    .wb_elem_en  (wb_elem_en),
    .wb_data     (wb_data),
    .rob_valid   (rob_valid),
    .rob_tag     (rob_tag),
    .rob_fault   (rob_fault),
    .rob_pending (rob_pending)
  );

  // --------------------------------------------------------------------------
  // Clocks and edge numbers
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk      = 1'b1;
      clk_axil = !clk_axil;
      #(period_ns / 2.0);
      clk      = 1'b0;
    end
  end

  always @(posedge clk)
    edge_number <= edge_number + 1;

  // --------------------------------------------------------------------------
  // Operation records
  // --------------------------------------------------------------------------

  localparam logic [41:0] REGION      = 42'h0_2A50_0000;
  localparam int          STALL_AFTER = 16;
  localparam int          SETTLE      = 4000;

  int stream_lines [$];

  function automatic void clear_records();
    for (int n = 0; n < MAX_OPS; n++) begin
      ops[n]  = '0;
      exps[n] = '0;
    end
    for (int n = 0; n < MAX_REQS; n++)
      reqs[n] = '0;
    op_count  = 0;
    req_count = 0;
    stream_lines.delete();
  endfunction

  // Gather n reads element e at word e of line REGION + 4n + e, so each
  // active element takes a request of its own in the first pass.
  function automatic void add_gather(int lines);
    int           n;
    logic [63:0]  base;
    logic [511:0] index;
    logic [511:0] data;
    logic [41:0]  line;
    n     = op_count;
    base  = {16'd0, REGION + 42'(4 * n), 6'd0};
    index = '0;
    data  = '0;
    for (int e = 0; e < lines; e++) begin
      line = REGION + 42'(4 * n + e);
      index[32*e +: 32]        = 32'(({line, 6'd0} + 48'(4 * e) - base[47:0]) >> 2);
      data[32*e +: 32]         = initial_word({line, 4'(e)});
      reqs[req_count]          = '0;
      reqs[req_count][575:512] = 64'hF << (4 * e);
      reqs[req_count][617:576] = line;
      reqs[req_count][639:624] = 16'(n);
      req_count++;
    end
    ops[n]            = '0;
    ops[n][1023:512]  = index;
    ops[n][1087:1024] = base;
    ops[n][1103:1088] = 16'((32'd1 << lines) - 1);
    ops[n][1111:1104] = 8'(n);
    ops[n][1113:1112] = 2'd2;
    exps[n]           = '0;
    exps[n][511:0]    = data;
    exps[n][527:512]  = ops[n][1103:1088];
    exps[n][575:560]  = 16'(req_count - lines);
    exps[n][591:576]  = 16'(lines);
    op_count++;
    stream_lines.push_back(lines);
  endfunction

  function automatic void build_stream(int lines [$]);
    clear_records();
    foreach (lines[k])
      add_gather(lines[k]);
  endfunction

  // Cycles from the first request to the last: one for each request, one
  // for each empty operation between them, and one more for an empty
  // operation right behind another, which loses the cycle after the first
  // one's grant to a done slot. Streams that hold such pairs put them behind
  // eight one-line gathers, so a slot is done whenever the first one wins.
  function automatic int expected_cycles();
    int first;
    int last;
    int cycles;
    first = -1;
    last  = -1;
    foreach (stream_lines[k])
      if (stream_lines[k] > 0) begin
        if (first < 0)
          first = k;
        last = k;
      end
    cycles = 0;
    for (int k = first; k <= last; k++) begin
      cycles += stream_lines[k];
      if (stream_lines[k] == 0) begin
        cycles++;
        if (stream_lines[k - 1] == 0)
          cycles++;
      end
    end
    return cycles;
  endfunction

  // --------------------------------------------------------------------------
  // Common tasks
  // --------------------------------------------------------------------------

  task automatic edges(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic finish_bench();
    $display("summary: %0d operations reported (%0d empty), %0d requests, %0d edges",
             u_rob.reported, u_rob.empties, u_l1.requests_seen, edge_number);
    if (errors == 0)
      $display("LINE RATE PASS");
    else begin
      $display("%0d errors", errors);
      $display("LINE RATE FAIL");
    end
    $finish;
  endtask

  function automatic bit stream_settled();
    for (int n = 0; n < op_count; n++)
      if (op_state[n] != OP_DONE)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic start_unit();
    rst_n      = 1'b0;
    rst_axil_n = 1'b0;
    checking   = 1'b1;
    edges(8);
    #(0.5 * period_ns);
    rst_n      = 1'b1;
    rst_axil_n = 1'b1;
    edges(24);
  endtask

  // The stall starts after STALL_AFTER requests and spans exactly hold (or
  // freeze) falling edges, at which the L1 model drives credits and
  // responses. The settings change a quarter period after a rising edge to
  // stay clear of both edges.
  task automatic run_stream(string name, int hold, int freeze,
                            output int requests, output longint cycles);
    int waited;
    reset_scoreboard();
    u_l1.restart_stream(0, req_count);
    u_l1.clear_window();
    u_sched.start(0, op_count);

    if (hold > 0 || freeze > 0) begin
      waited = 0;
      while (u_l1.window_requests < STALL_AFTER && waited < SETTLE) begin
        @(posedge clk);
        #(0.25 * period_ns);
        waited++;
      end
      u_l1.credit_hold = hold > 0;
      u_l1.freeze      = freeze > 0;
      edges(hold > 0 ? hold : freeze);
      #(0.25 * period_ns);
      u_l1.credit_hold = 1'b0;
      u_l1.freeze      = 1'b0;
    end

    waited = 0;
    while (!stream_settled()) begin
      @(posedge clk);
      if (++waited > SETTLE) begin
        fail($sformatf("%s: not finished after %0d cycles (%0d in flight, next %0d)",
                       name, SETTLE, ops_in_flight(), u_sched.next_op));
        finish_bench();
      end
    end
    u_sched.stop();

    // owed credits return and the unit goes idle
    edges(24);
    requests = u_l1.window_requests;
    cycles   = u_l1.last_edge - u_l1.first_edge + 1;
    if (requests != req_count || u_l1.next_request != req_count)
      fail($sformatf("%s: %0d requests seen, %0d expected", name, requests, req_count));
  endtask

  // --------------------------------------------------------------------------
  // Empty operations
  // --------------------------------------------------------------------------

  task automatic check_empty_stream(string name);
    int     requests;
    longint cycles;
    int     expected;
    int     empties;
    run_stream(name, 0, 0, requests, cycles);
    expected = expected_cycles();
    empties  = 0;
    foreach (stream_lines[k])
      empties += stream_lines[k] == 0;
    if (cycles != longint'(expected))
      fail($sformatf("empty operations, %s: %0d requests in %0d cycles, expected %0d",
                     name, requests, cycles, expected));
    $display("result empty, %s: %0d operations (%0d empty), %0d requests in %0d cycles, expected %0d",
             name, op_count, empties, requests, cycles, expected);
  endtask

  // The models draw from $urandom as the design runs, so the mix takes its
  // own generator to stay the same stream on every RTL.
  int unsigned mix_state;

  function automatic int mix_draw();
    mix_state = mix_state * 32'd1103515245 + 32'd12345;
    return int'(mix_state[30:16]);
  endfunction

  task automatic test_empty();
    int lines [$];
    int previous;
    int pick;

    lines.delete();
    repeat (12)
      lines = {lines, 0, 1, 0, 2};
    build_stream(lines);
    check_empty_stream("0, 1, 0 and 2 requests repeated");

    lines.delete();
    repeat (24)
      lines = {lines, 1, 0};
    lines.push_back(1);
    build_stream(lines);
    check_empty_stream("1 and 0 requests repeated");

    // random mix, never two empty operations in a row
    lines.delete();
    previous = 1;
    repeat (64) begin
      pick = mix_draw() % 20;
      if (previous == 0)
        pick = 5 + pick % 15;
      if (pick < 5)
        previous = 0;
      else if (pick < 16)
        previous = 1;
      else if (pick < 19)
        previous = 2;
      else
        previous = 3;
      lines.push_back(previous);
    end
    build_stream(lines);
    check_empty_stream($sformatf("random mix, seed %0d", seed));

    lines.delete();
    repeat (6)
      lines = {lines, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0};
    lines.push_back(1);
    build_stream(lines);
    check_empty_stream("eight one-line gathers and two empty operations repeated");
  endtask

  // --------------------------------------------------------------------------
  // Stall sweeps
  // --------------------------------------------------------------------------

  // The stall of each point lasts one cycle longer than the last. Once a
  // stall starts to cost, the first such point is the one-cycle outage and
  // must cost one cycle, and every further cycle of stall one more.
  task automatic sweep(string name, int lines, int operations, bit credits, int last);
    int     requests;
    longint cycles;
    int     cost;
    int     previous;
    int     first;
    int     first_cost;
    int     widest_ids;
    int     widest_ops;
    int     gathers [$];

    gathers.delete();
    repeat (operations)
      gathers.push_back(lines);
    previous   = 0;
    first      = -1;
    first_cost = 0;
    widest_ids = 0;
    widest_ops = 0;
    for (int length = 0; length <= last; length++) begin
      build_stream(gathers);
      run_stream($sformatf("%s, stall %0d", name, length), credits ? length : 0,
                 credits ? 0 : length, requests, cycles);
      cost = int'(cycles) - requests;
      $display("  %s, stall of %0d cycles: %0d requests in %0d cycles, cost %0d (up to %0d IDs and %0d operations in flight at the ports)",
               name, length, requests, cycles, cost, u_l1.max_outstanding,
               u_l1.max_gathers);
      if (length == 0 && cost != 0)
        fail($sformatf("%s without a stall: %0d requests in %0d cycles", name, requests,
                       cycles));
      else if (first < 0 && cost > 0) begin
        first      = length;
        first_cost = cost;
        widest_ids = u_l1.max_outstanding;
        widest_ops = u_l1.max_gathers;
        if (cost != 1)
          fail($sformatf("%s: the first stall that costs (%0d cycles) costs %0d cycles, expected 1",
                         name, length, cost));
      end else if (first >= 0 && cost != previous + 1)
        fail($sformatf("%s: a stall of %0d cycles costs %0d cycles, expected %0d",
                       name, length, cost, previous + 1));
      previous = cost;
    end
    if (first < 0)
      fail($sformatf("%s: no stall up to %0d cycles cost a cycle", name, last));
    else
      $display("result %s: a stall of %0d cycles costs %0d, of %0d cycles %0d, with %0d IDs and %0d operations in flight at the ports",
               name, first, first_cost, last, previous, widest_ids, widest_ops);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    mix_state   = seed;
    edge_number = 0;
    checking    = 1'b0;
    errors      = 0;
    reset_scoreboard();
    $display("line rate bench, seed %0d, clk period %0.3f ns", seed, period_ns);

    // responses in the first cycle allowed, credits back at once
    u_l1.latency_min  = 1;
    u_l1.latency_max  = 1;
    u_l1.credit_delay = 0;
    u_l1.bogus_pct    = 0;
    start_unit();

    test_empty();
    sweep("credit hold, one-line gathers", 1, 64, 1'b1, 18);
    sweep("response hold, one-line gathers (result slots)", 1, 64, 1'b0, 34);
    sweep("response hold, two-line gathers (request IDs)", 2, 40, 1'b0, 34);
    finish_bench();
  end

  // watchdog
  initial begin
    repeat (200000) @(posedge clk);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

endmodule
