--- a/design.json
+++ b/design.json
@@ -20,6 +20,7 @@
                          "+test=elements +seed=4",
                          "+test=limits +seed=5",
                          "+test=axil +seed=6",
+                         "+test=eco_status +seed=10",
                          "+test=reset_core +seed=7",
                          "+test=reset_axil +seed=8",
                          "+test=reset_both +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -28,6 +28,8 @@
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
@@ -717,7 +717,8 @@
                    u_l1.max_gathers));
     check_model_counts("faults");
     check_counters("faults");
-    expect_reg(REG_STATUS, 32'h2, "faults: STATUS fault_seen");
+    expect_reg(REG_STATUS, partial_fault_reported(0, op_count) ? 32'h6 : 32'h2,
+               "faults: STATUS fault_seen and fault_partial");
   endtask
 
   // --------------------------------------------------------------------------
@@ -1264,6 +1265,206 @@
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
+    rises = bvalid_rises;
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
+    expect_reg(REG_STATUS, bvalid_rises == rises ? 32'h6 : 32'h0,
+               bvalid_rises == rises ? "clear cut by rst_axil_n before axil_bvalid"
+                                     : "clear cut by rst_axil_n after axil_bvalid");
+    pulse_resets(0, 8, 0, 0.6, 0.3, -1, 1'b0);
+    expect_reg(REG_STATUS, bvalid_rises == rises ? 32'h6 : 32'h0, "rst_axil_n alone with the unit idle");
+    if (bvalid_rises != rises)
+      fail("eco_status: the clear cut by rst_axil_n was answered, so the reset alone was not seen with both bits set");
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
 
@@ -1577,6 +1778,7 @@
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
