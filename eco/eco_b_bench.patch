--- a/design.json
+++ b/design.json
@@ -21,6 +21,7 @@
                          "+test=elements +seed=4",
                          "+test=limits +seed=5",
                          "+test=axil +seed=6",
+                         "+test=eco_status +seed=10",
                          "+test=reset_core +seed=7",
                          "+test=reset_axil +seed=8",
                          "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -30,6 +30,8 @@
 BENCH_ARGS_elements     := +test=elements +seed=4
 BENCH_ARGS_limits       := +test=limits +seed=5
 BENCH_ARGS_axil         := +test=axil +seed=6
+BENCH_RUNS              += eco_status
+BENCH_ARGS_eco_status   := +test=eco_status +seed=10
 BENCH_ARGS_reset_core   := +test=reset_core +seed=7
 BENCH_ARGS_reset_axil   := +test=reset_axil +seed=8
 BENCH_ARGS_reset_both_1 := +test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+11
--- a/tb/gsu_tb.sv
+++ b/tb/gsu_tb.sv
@@ -302,7 +302,7 @@
   localparam logic [11:0] REG_STATUS      = 12'h008;
   localparam logic [11:0] REG_COUNT_CLEAR = 12'h00C;
   localparam logic [11:0] REG_EVENT       = 12'h100;
-  localparam logic [31:0] ID_VALUE        = 32'h4753_0100;
+  localparam logic [31:0] ID_VALUE        = 32'h4753_0101;
 
   localparam int EV_OPS       = 0;
   localparam int EV_GATHERS   = 1;
@@ -878,7 +878,8 @@
                    u_l1.max_gathers));
     check_model_counts("faults");
     check_counters("faults");
-    expect_reg(REG_STATUS, 32'h2, "faults: STATUS fault_seen");
+    expect_reg(REG_STATUS, partial_fault_reported(0, op_count) ? 32'h6 : 32'h2,
+               "faults: STATUS fault_seen and fault_partial");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1425,6 +1426,374 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: STATUS fault_partial and the ID of the revision
+  // --------------------------------------------------------------------------
+
+  // STATUS bit 2 after the reported operations of a range
+  function automatic bit partial_fault_reported(int first, int last);
+    for (int n = first; n < last; n++)
+      if (op_state[n] == OP_DONE && exp_partial(n))
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // clk edge at which axil_bvalid was last sampled rising, and the rises
+  longint bvalid_edge   = -1;
+  int     bvalid_rises  = 0;
+  logic   bvalid_before = 1'b0;
+
+  always @(posedge clk_axil) begin
+    if (rst_axil_n && axil_bvalid && !bvalid_before) begin
+      bvalid_edge  <= edge_number;
+      bvalid_rises <= bvalid_rises + 1;
+    end
+    bvalid_before <= rst_axil_n && axil_bvalid;
+  end
+
+  // The same rises at the port whatever the level of rst_axil_n, because a
+  // write can still be answered while the reset passes the synchronizer,
+  // and the first clk edge that samples the pin low
+  longint port_bvalid_edge  = -1;
+  int     port_bvalid_rises = 0;
+  logic   port_bvalid_last  = 1'b0;
+  longint axil_fall_edge    = -1;
+  longint port_write_edge   = -1;
+
+  always @(posedge clk_axil) begin
+    if (axil_bvalid && !port_bvalid_last) begin
+      port_bvalid_edge  <= edge_number;
+      port_bvalid_rises <= port_bvalid_rises + 1;
+    end
+    port_bvalid_last <= axil_bvalid;
+    if (axil_wvalid && axil_wready)
+      port_write_edge <= edge_number;
+  end
+
+  always @(negedge rst_axil_n)
+    axil_fall_edge = edge_number;
+
+  // Each operation alone between a clear of both bits and a read. A scatter
+  // never sets bit 2, whatever the case file says.
+  task automatic status_each(int first, int last, string what);
+    logic [31:0] expected;
+    for (int n = first; n < last; n++) begin
+      axil_write(REG_STATUS, 32'h6);
+      expect_reg(REG_STATUS, 32'h0, {what, ": STATUS cleared"});
+      run_ops(n, n + 1, what, 2000);
+      edges(8);
+      expected = {29'd0, exp_partial(n) && !op_scatter(n), exp_fault(n), 1'b0};
+      expect_reg(REG_STATUS, expected, $sformatf("%s, op %0d (mask %h, pending %h)", what, n,
+                                                 op_mask(n), exp_pending(n)));
+    end
+  endtask
+
+  // The sweeps offer one operation of the case again in every trial. A
+  // gather reads the same memory each time, and the last scatter of the
+  // case writes the same data again, so the model's requests and
+  // completion hold for every repeat.
+  function automatic void offer_again(int n);
+    op_state[n]       = OP_WAITING;
+    op_accept_edge[n] = -1;
+    op_first_req[n]   = -1;
+    op_report_edge[n] = -1;
+    op_requests[n]    = 0;
+    u_l1.restart_stream(exp_first_request(n), req_count);
+  endfunction
+
+  task automatic set_both_bits(int gather, string what);
+    offer_again(gather);
+    run_ops(gather, gather + 1, what, 2000);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h6, what);
+  endtask
+
+  task automatic test_eco_status();
+    logic [31:0] data;
+    int          n;
+    int          trials;
+    int          reached [3];
+    int          rises;
+    longint      offset;
+    bit          kept;
+    string       outcome;
+    int          cases [4];
+    int          scatter;
+    int          gather;
+    bit          last_scatter;
+    bit          answered;
+    longint      place;
+    longint      handshake;
+    int          placed [5];
+    int          taken_low [2];
+    logic [31:0] expected;
+
+    load_case("eco_status");
+    start_unit();
+    l1_settings(1, 4, 0);
+
+    // register values after reset
+    expect_reg(REG_ID, ID_VALUE, "ID of the revision");
+    expect_reg(REG_STATUS, 32'h0, "STATUS after reset");
+
+    // the case must hold each kind of fault
+    cases = '{0, 0, 0, 0};
+    for (int k = phase_first(0); k < phase_first(3); k++) begin
+      if (!exp_fault(k))
+        continue;
+      if (op_scatter(k) && exp_pending(k) != op_mask(k))
+        cases[0]++;
+      else if (!op_scatter(k) && !exp_partial(k))
+        cases[1]++;
+      else if (!op_scatter(k) && lowest_bit(exp_pending(k)) >= 8 && !op_elem64(k))
+        cases[2]++;
+      else if (!op_scatter(k))
+        cases[3]++;
+    end
+    if (cases[0] == 0 || cases[1] == 0 || cases[2] == 0 || cases[3] == 0)
+      fail($sformatf("case error: eco_status lacks a kind of fault (scatter above its first element %0d, gather on its first %0d, in the second pass %0d, above the first %0d)",
+                     cases[0], cases[1], cases[2], cases[3]));
+
+    // faults on the first active element, scatter faults, later faults
+    status_each(phase_first(0), phase_first(1), "gather faulting on its first active element");
+    status_each(phase_first(1), phase_first(2), "scatter faulting above its first element");
+    status_each(phase_first(2), phase_first(2) + 3, "gather faulting above its first active element");
+    note($sformatf("eco_status: bit 2 clear after %0d gathers faulting on their first active element and %0d scatters faulting above it",
+                   phase_first(1) - phase_first(0), phase_first(2) - phase_first(1)));
+
+    // each bit cleared alone, strobes and other bits
+    axil_write(REG_STATUS, 32'h2);
+    expect_reg(REG_STATUS, 32'h4, "write of 1 to bit 1 alone");
+    axil_write(REG_STATUS, 32'h4);
+    expect_reg(REG_STATUS, 32'h0, "write of 1 to bit 2 after bit 1");
+    n = phase_first(2) + 3;
+    run_ops(n, n + 1, "bits set again", 2000);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h6, "both bits set again");
+    axil_write(REG_STATUS, 32'h4);
+    expect_reg(REG_STATUS, 32'h2, "write of 1 to bit 2 alone");
+    run_ops(n + 1, n + 2, "bits set again", 2000);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h6, "both bits set again");
+    axil_write(REG_STATUS, 32'h6, 4'b1110);
+    expect_reg(REG_STATUS, 32'h6, "write of 1 to both bits without strobe 0");
+    axil_write(REG_STATUS, 32'hFFFF_FFF9);
+    expect_reg(REG_STATUS, 32'h6, "write of 1 to every other bit");
+    note("eco_status: bits 1 and 2 cleared each alone, not without strobe 0 or by other bits");
+    status_each(n + 2, phase_first(3), "gather faulting above its first active element");
+    note($sformatf("eco_status: bit 2 set by %0d gathers faulting above their first active element, %0d of them in the second pass",
+                   phase_first(3) - phase_first(2), cases[2]));
+
+    // The clear acts at the first clk edge after the clk_axil edge at which
+    // axil_bvalid rises, so a report in either clk cycle of that clk_axil
+    // cycle keeps the bit. The report is moved across it one clk edge at a
+    // time, from both phases of clk_axil.
+    u_axil.random_delay = 1'b0;
+    n       = phase_first(3);
+    trials  = 0;
+    outcome = "";
+    reached = '{0, 0, 0};
+    for (int phase = 0; phase < 2; phase++) begin
+      offset = 1000;
+      for (int k = 4; k < 40 && offset > -5 && n < phase_first(4); k += 2) begin
+        // a read ends in the low half of clk_axil
+        axil_read(REG_STATUS, data);
+        edges(phase);
+        u_sched.start(n, n + 1);
+        edges(k);
+        axil_write(REG_STATUS, 32'h6);
+        wait_settled(n, n + 1, 2000, "STATUS clear sweep");
+        u_sched.stop();
+        edges(4);
+        axil_read(REG_STATUS, data);
+
+        // report edge against the edge at which axil_bvalid rose
+        offset = op_report_edge[n] - (bvalid_edge - 2);
+        kept   = offset >= 1;
+        if (data[2:1] !== {2{kept}})
+          fail($sformatf("STATUS sweep: report %0d clk edges after the edge at which axil_bvalid rose left bits 2 and 1 at %b, expected %b",
+                         offset, data[2:1], {2{kept}}));
+        if (offset >= 0 && offset <= 2)
+          reached[offset]++;
+        outcome = {outcome, $sformatf(" %0d:%b", offset, data[2:1])};
+        trials++;
+        n++;
+      end
+    end
+    u_axil.random_delay = 1'b1;
+    if (reached[0] == 0 || reached[1] == 0 || reached[2] == 0)
+      fail($sformatf("STATUS sweep: reports %0d, %0d and %0d times in the clk cycle before the clear and in its two cycles, expected every one (offset:bits%s)",
+                     reached[0], reached[1], reached[2], outcome));
+    else
+      note($sformatf("eco_status: %0d clears swept over a faulting gather, reports in both clk cycles of the clk_axil cycle in which axil_bvalid rose kept bits 1 and 2, one a cycle earlier was cleared (offset:bits%s)",
+                     trials, outcome));
+
+    // A faulting scatter sets bit 1 alone. Against a clear of both bits, a
+    // report in either clk cycle of the clear keeps bit 1 and loses bit 2,
+    // and one a cycle earlier loses both. A gather sets both bits again
+    // before every clear.
+    scatter      = phase_first(2) - 1;
+    gather       = phase_first(3);
+    last_scatter = 1'b1;
+    for (int k = scatter + 1; k < op_count; k++)
+      if (op_scatter(k))
+        last_scatter = 1'b0;
+    if (!op_scatter(scatter) || !exp_fault(scatter) || !last_scatter || op_scatter(gather) ||
+        !exp_partial(gather))
+      fail("case error: eco_status lacks a faulting scatter last among its scatters or a gather that sets bit 2 first in its fourth phase");
+    u_axil.random_delay = 1'b0;
+    l1_settings(3, 3, 0);
+    trials  = 0;
+    outcome = "";
+    reached = '{0, 0, 0};
+    for (int phase = 0; phase < 2; phase++) begin
+      offset = 1000;
+      for (int k = 4; k < 40 && offset > -5; k += 2) begin
+        set_both_bits(gather, "scatter sweep: both bits set before the clear");
+        edges(phase);
+        offer_again(scatter);
+        u_sched.start(scatter, scatter + 1);
+        edges(k);
+        axil_write(REG_STATUS, 32'h6);
+        wait_settled(scatter, scatter + 1, 2000, "STATUS clear sweep over a faulting scatter");
+        u_sched.stop();
+        edges(4);
+        axil_read(REG_STATUS, data);
+
+        // report edge against the edge at which axil_bvalid rose
+        offset = op_report_edge[scatter] - (bvalid_edge - 2);
+        kept   = offset >= 1;
+        if (data !== {29'd0, 1'b0, kept, 1'b0})
+          fail($sformatf("scatter sweep: report %0d clk edges after the edge at which axil_bvalid rose left bits 2 and 1 at %b, expected 0%b",
+                         offset, data[2:1], kept));
+        if (offset >= 0 && offset <= 2)
+          reached[offset]++;
+        outcome = {outcome, $sformatf(" %0d:%b", offset, data[2:1])};
+        trials++;
+      end
+    end
+    u_axil.random_delay = 1'b1;
+    l1_settings(1, 4, 0);
+    if (reached[0] == 0 || reached[1] == 0 || reached[2] == 0)
+      fail($sformatf("scatter sweep: reports %0d, %0d and %0d times in the clk cycle before the clear and in its two cycles, expected every one (offset:bits%s)",
+                     reached[0], reached[1], reached[2], outcome));
+    else
+      note($sformatf("eco_status: %0d clears of both bits swept over a faulting scatter, reports in both clk cycles of the clk_axil cycle in which axil_bvalid rose kept bit 1 and lost bit 2, one a cycle earlier lost both (offset:bits%s)",
+                     trials, outcome));
+    check_counters("eco_status");
+
+    // rst_axil_n alone keeps both bits, also with an event in flight
+    axil_write(REG_STATUS, 32'h6);
+    n = phase_first(4);
+    u_l1.restart_stream(exp_first_request(n), req_count);
+    u_sched.start(n, n + 1);
+    pulse_resets(0, 8, 0, 0.4, 0.7, -1, 1'b0);
+    wait_settled(n, n + 1, 2000, "gather across rst_axil_n");
+    u_sched.stop();
+    edges(8);
+    expect_reg(REG_STATUS, 32'h6, "rst_axil_n alone with a faulting gather in flight");
+
+    // a clear cut by rst_axil_n clears only if axil_bvalid rose
+    rises = port_bvalid_rises;
+    fork
+      begin
+        bit done;
+        u_axil.write(REG_STATUS, 32'h6, 4'hF, done);
+      end
+      begin
+        edges(1);
+        pulse_resets(0, 8, 0, 0.4, 0.7, -1, 1'b0);
+      end
+    join
+    expect_reg(REG_STATUS, port_bvalid_rises == rises ? 32'h6 : 32'h0,
+               port_bvalid_rises == rises ? "clear cut by rst_axil_n before axil_bvalid"
+                                          : "clear cut by rst_axil_n after axil_bvalid");
+    pulse_resets(0, 8, 0, 0.6, 0.3, -1, 1'b0);
+    expect_reg(REG_STATUS, port_bvalid_rises == rises ? 32'h6 : 32'h0,
+               "rst_axil_n alone with the unit idle");
+    if (port_bvalid_rises != rises)
+      fail("eco_status: the clear cut by rst_axil_n was answered, so the reset alone was not seen with both bits set");
+
+    // rst_axil_n falls in each half of each clk cycle from before the
+    // clear's handshakes to after its response. A write whose axil_bvalid
+    // rises clears both bits, also when the reset falls in the clk_axil
+    // cycle of the rise, and one that the reset ends before the rise clears
+    // nothing. Whether a reset that falls shortly before the rise still lets
+    // it come is free.
+    u_axil.random_delay = 1'b0;
+    trials  = 0;
+    outcome = "";
+    placed  = '{0, 0, 0, 0, 0};
+    taken_low = '{0, 0};
+    for (int delay = 0; delay < 10; delay++)
+      for (int half = 0; half < 2; half++) begin
+        axil_read(REG_STATUS, data);
+        if (data !== 32'h6)
+          set_both_bits(gather, "reset sweep: both bits set before the clear");
+        rises = port_bvalid_rises;
+        handshake = port_write_edge;
+        fork
+          begin
+            bit done;
+            edges(4);
+            u_axil.write(REG_STATUS, 32'h6, 4'hF, done);
+          end
+          pulse_resets(0, 8, delay, half ? 0.8 : 0.3, 0.6, -1, 1'b0);
+        join
+        edges(8);
+        axil_read(REG_STATUS, data);
+
+        // the fall against the edge at which axil_bvalid rose
+        answered = port_bvalid_rises != rises;
+        place    = axil_fall_edge - (port_bvalid_edge - 2);
+        expected = answered ? 32'h0 : 32'h6;
+        if (data !== expected)
+          fail($sformatf("reset sweep: rst_axil_n falling %0s left STATUS at %h, expected %h",
+                         answered ? $sformatf("%0d clk edges after the edge at which axil_bvalid rose", place)
+                                  : "before axil_bvalid rose", data, expected));
+        // write data taken at the port after the pin fell
+        if (port_write_edge != handshake && port_write_edge >= axil_fall_edge)
+          taken_low[answered]++;
+        if (!answered)
+          placed[0]++;
+        else if (place <= 0)
+          placed[1]++;
+        else if (place <= 2)
+          placed[place + 1]++;
+        else
+          placed[4]++;
+        outcome = {outcome, answered ? $sformatf(" %0d:%b", place, data[2:1])
+                                     : $sformatf(" cut:%b", data[2:1])};
+        trials++;
+      end
+    u_axil.random_delay = 1'b1;
+    if (placed[0] == 0 || placed[2] == 0 || placed[3] == 0)
+      fail($sformatf("reset sweep: %0d clears cut before axil_bvalid and %0d and %0d with rst_axil_n falling in the first and second clk cycle of the rise, expected every one (fall:bits%s)",
+                     placed[0], placed[2], placed[3], outcome));
+    else
+      note($sformatf("eco_status: %0d clears cut by rst_axil_n, %0d before axil_bvalid rose kept both bits, %0d answered although the reset fell before the rise, %0d and %0d with the fall in the first and second clk cycle of the rise and %0d later cleared both; write data taken after the fall %0d times, %0d of them answered (fall:bits%s)",
+                     trials, placed[0], placed[1], placed[2], placed[3], placed[4],
+                     taken_low[0] + taken_low[1], taken_low[1], outcome));
+    check_counters("eco_status: reset sweep");
+    u_l1.restart_stream(exp_first_request(phase_first(5)), req_count);
+
+    // rst_n alone clears both, also with an event in flight
+    pulse_resets(4, 0, 0, 0.3, 0.6, -1, 1'b0);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h0, "rst_n alone with the unit idle");
+    n = phase_first(5);
+    run_ops(n, n + 1, "bits set after the core reset", 2000);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h6, "both bits set after the core reset");
+    n = phase_first(6);
+    u_sched.start(n, n + 1);
+    edges(6);
+    pulse_resets(4, 0, 0, 0.5, 0.5, -1, 1'b0);
+    edges(8);
+    expect_reg(REG_STATUS, 32'h0, "rst_n alone with a faulting gather in flight");
+    note("eco_status: rst_axil_n alone and a clear cut by it before axil_bvalid keep bits 1 and 2, rst_n alone clears them");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: core reset alone
   // --------------------------------------------------------------------------
 
@@ -1739,6 +2108,7 @@
       "elements":   test_elements();
       "limits":     test_limits();
       "axil":       test_axil();
+      "eco_status": test_eco_status();
       "reset_core": test_reset_core();
       "reset_axil": test_reset_axil();
       "reset_both": test_reset_both();
--- a/tb/gsu_tb_pkg.sv
+++ b/tb/gsu_tb_pkg.sv
@@ -53,6 +53,7 @@
   function automatic logic [15:0]  exp_elem_en(int n); return exps[n][527:512]; endfunction
   function automatic logic [15:0]  exp_pending(int n); return exps[n][543:528]; endfunction
   function automatic logic         exp_fault(int n);   return exps[n][544];     endfunction
+  function automatic logic         exp_partial(int n); return exps[n][547];     endfunction
   function automatic int           exp_first_request(int n); return int'(exps[n][575:560]); endfunction
   function automatic int           exp_requests(int n);      return int'(exps[n][591:576]); endfunction
   function automatic int           exp_fault_lines(int n);   return int'(exps[n][607:592]); endfunction
