--- a/design.json
+++ b/design.json
@@ -16,6 +16,7 @@
             "timescale": "1ns/1ps",
             "seconds": 40,
             "plusargs": ["+test=workload",
+                         "+test=eco_credits +seed=9",
                          "+test=faults +seed=3",
                          "+test=elements +seed=4",
                          "+test=limits +seed=5",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -24,6 +24,8 @@
 BENCH_RUNS  := workload faults elements limits axil reset_core reset_axil \
                reset_both_1 reset_both_2
 BENCH_ARGS_workload     := +test=workload
+BENCH_RUNS              += eco_credits
+BENCH_ARGS_eco_credits  := +test=eco_credits +seed=9
 BENCH_ARGS_faults       := +test=faults +seed=3
 BENCH_ARGS_elements     := +test=elements +seed=4
 BENCH_ARGS_limits       := +test=limits +seed=5
--- a/tb/gsu_l1_model.sv
+++ b/tb/gsu_l1_model.sv
@@ -39,6 +39,11 @@
   bit  extra_credit = 1'b0;
   bit  trace        = 1'b0;
 
+  // credits granted after each core reset, and credits let through while
+  // credit_hold is set
+  int  initial_credits = 16;
+  int  credits_let     = 0;
+
   int  next_request = 0;
   int  stream_end   = 0;
 
@@ -87,6 +92,12 @@
   longint first_edge      = -1;
   longint last_edge       = -1;
   int     window_requests = 0;
+  longint credit_edge     = -1;
+  longint scatter_edge    = -1;
+  longint request_edge [MAX_REQS];
+  int     most_credits    = 0;
+  int     scatter_lines   = 0;
+  int     last_credit_gathers = 0;
 
   // core-domain edge index of the upcoming edge since rst_n was sampled high
   int core_high_run = 0;
@@ -155,7 +166,7 @@
     owed.delete();
     outstanding    = '0;
     unit_credits   = 0;
-    initial_left   = 16;
+    initial_left   = initial_credits;
     answering      = 1'b0;
     repeat_waiting = 1'b0;
   endfunction
@@ -178,6 +189,15 @@
                l1_req_rid, l1_req_write, l1_req_addr);
     if (outstanding[l1_req_rid])
       fail($sformatf("request ID %0d reused while outstanding", l1_req_rid));
+    // the last credit is kept for gathers
+    if (l1_req_write && unit_credits < 2)
+      fail($sformatf("scatter request (rid %0d) sent with the credits held at %0d, fewer than two",
+                     l1_req_rid, unit_credits));
+    if (l1_req_write) begin
+      scatter_lines++;
+      scatter_edge = edge_number;
+    end else if (unit_credits == 1)
+      last_credit_gathers++;
     if (unit_credits == 0)
       fail("request sent without a credit");
     else
@@ -224,6 +244,7 @@
         fail($sformatf("request %0d for op %0d, which is not in flight", n, op));
       if (op_first_req[op] < 0)
         op_first_req[op] = edge_number;
+      request_edge[n] = edge_number;
       op_requests[op]++;
       next_request++;
     end
@@ -258,6 +279,9 @@
         take_request();
       if (l1_req_credit) begin
         unit_credits++;
+        credit_edge = edge_number;
+        if (unit_credits > most_credits)
+          most_credits = unit_credits;
         if (unit_credits > 16)
           fail("L1 model protocol error: a 17th credit was granted");
       end
@@ -315,9 +339,12 @@
         if (initial_left > 0 && !grant_hold) begin
           l1_req_credit = 1'b1;
           initial_left--;
-        end else if (!credit_hold && owed.size() > 0 && owed[0] <= edge_number) begin
+        end else if ((!credit_hold || credits_let > 0) && owed.size() > 0 &&
+                     owed[0] <= edge_number) begin
           l1_req_credit = 1'b1;
           void'(owed.pop_front());
+          if (credit_hold)
+            credits_let--;
         end else if (extra_credit && unit_credits == 16) begin
           l1_req_credit = 1'b1;
           extra_credit  = 1'b0;
--- a/tb/gsu_tb.sv
+++ b/tb/gsu_tb.sv
@@ -615,15 +615,23 @@
       note($sformatf("%s: operation held through the reset accepted at edge 2", what));
   endtask
 
-  // only the 16 credits granted from edge 3 are available
+  // Only the 16 credits granted from edge 3 are available. A scatter line
+  // needs two credits held, so a scatter as the 16th request waits.
   task automatic check_edge3_credits(string what);
+    int first;
+    int expected;
     u_l1.credit_hold = 1'b1;
-    for (int k = 0; k < 400 && u_l1.window_requests < 16; k++)
+    first    = u_l1.next_request - u_l1.window_requests;
+    expected = (first + 15 < req_count && req_write(first + 15)) ? 15 : 16;
+    for (int k = 0; k < 400 && u_l1.window_requests < expected; k++)
       @(posedge clk);
     edges(40);
-    if (u_l1.window_requests != 16)
-      fail($sformatf("%s: %0d requests on the 16 credits granted from edge 3, expected 16",
-                     what, u_l1.window_requests));
+    if (u_l1.window_requests != expected)
+      fail($sformatf("%s: %0d requests on the 16 credits granted from edge 3, expected %0d",
+                     what, u_l1.window_requests, expected));
+    else if (expected == 15)
+      note($sformatf("%s: 15 requests sent on the 16 credits granted from edge 3, the 16th a scatter line held for a second credit",
+                     what));
     else
       note($sformatf("%s: 16 requests sent on the 16 credits granted from edge 3", what));
     u_l1.credit_hold = 1'b0;
@@ -680,6 +688,157 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Run: credit reservation for scatters
+  // --------------------------------------------------------------------------
+
+  localparam int META_GRANT = 14;
+
+  longint line_delay [2] = '{-1, -1};
+  int     held_scatters  = 0;
+
+  // one owed credit back to the unit; returns the edge that sampled it
+  task automatic let_credit(output longint edge_seen);
+    longint previous;
+    previous = u_l1.credit_edge;
+    u_l1.credits_let = 1;
+    for (int k = 0; k < 200 && u_l1.credit_edge == previous; k++)
+      @(posedge clk);
+    edge_seen = u_l1.credit_edge;
+    if (edge_seen == previous)
+      fail("eco_credits: no owed credit to let through");
+  endtask
+
+  // The L1 holds every credit back and lets one through each time the unit
+  // stops sending. The unit must only stop when the next line lacks its
+  // credits (two for a scatter, one for a gather). A scatter line held with
+  // one credit is in the output flops at the third edge after the edge that
+  // samples the next credit, so the L1 samples it at the fourth.
+  task automatic run_on_held_credits(int first, int last, string what);
+    int     stream_last;
+    int     next;
+    int     need;
+    int     progress;
+    longint credit;
+    longint delay;
+    bit     held_scatter;
+    stream_last = last < op_count ? exp_first_request(last) : req_count;
+    for (int k = 0; k < 100 && u_l1.unit_credits < int'(meta[META_GRANT]); k++)
+      @(posedge clk);
+    u_l1.credit_hold = 1'b1;
+    u_sched.start(first, last);
+    while (u_l1.next_request < stream_last) begin
+      do begin
+        progress = u_l1.next_request;
+        edges(30);
+      end while (u_l1.next_request != progress);
+      if (u_l1.next_request >= stream_last)
+        break;
+      next = u_l1.next_request;
+      need = req_write(next) ? 2 : 1;
+      if (u_l1.unit_credits >= need) begin
+        fail($sformatf("%s: request %0d held with %0d credits counted, %0d needed", what, next,
+                       u_l1.unit_credits, need));
+        break;
+      end
+      held_scatter = req_write(next) && u_l1.unit_credits == 1;
+      let_credit(credit);
+      for (int k = 0; k < 30 && u_l1.next_request <= next; k++)
+        @(posedge clk);
+      if (u_l1.next_request <= next) begin
+        fail($sformatf("%s: request %0d not sent on its credit", what, next));
+        break;
+      end
+      delay = u_l1.request_edge[next] - credit;
+      line_delay[need - 1] = delay;
+      if (held_scatter) begin
+        held_scatters++;
+        if (delay != 4)
+          fail($sformatf("%s: scatter line %0d sampled %0d edges after the edge that sampled its second credit, expected 4",
+                         what, next, delay));
+      end
+    end
+    wait_settled(first, last, 400, what);
+    u_sched.stop();
+
+    // every owed credit back
+    u_l1.credit_hold = 1'b0;
+    edges(20);
+    if (u_l1.unit_credits != int'(meta[META_GRANT]))
+      fail($sformatf("%s: %0d credits held once all were returned, the L1 granted %0d", what,
+                     u_l1.unit_credits, meta[META_GRANT]));
+  endtask
+
+  task automatic test_eco_credits();
+    int gathers_on_last;
+
+    // the L1 grants exactly two credits after every core reset
+    load_case("eco_credits");
+    if (meta[META_GRANT] != 2) begin
+      fail($sformatf("case eco_credits grants %0d credits after reset, not 2", meta[META_GRANT]));
+      finish_bench();
+    end
+    u_l1.initial_credits = int'(meta[META_GRANT]);
+    start_unit();
+    l1_settings(1, 4, 0);
+    u_l1.credit_delay = 3;
+    u_l1.most_credits = 0;
+    if (u_l1.unit_credits != 2)
+      fail($sformatf("eco_credits: %0d credits held after reset, the L1 granted 2", u_l1.unit_credits));
+
+    // one-line scatters straight after reset
+    run_ops(phase_first(0), phase_first(1), "scatters after reset");
+
+    // Two scatters and a gather on held credits: each scatter line waits
+    // with one credit, the first gather line takes the last credit.
+    gathers_on_last = u_l1.last_credit_gathers;
+    run_on_held_credits(phase_first(1), phase_first(1) + 3, "two scatters and a gather");
+    if (held_scatters == 0 || u_l1.last_credit_gathers == gathers_on_last)
+      fail("eco_credits: no scatter line waited with one credit, or no gather line took the last credit");
+    else
+      note($sformatf("eco_credits: %0d scatter lines waited with one credit and were sampled %0d edges after the second, a gather line with none %0d edges after its credit; a gather line took the last credit",
+                     held_scatters, line_delay[1], line_delay[0]));
+    run_ops(phase_first(1) + 3, phase_first(2), "two scatters and a gather");
+
+    // scatters and gathers of 2 to 16 lines
+    run_ops(phase_first(2), phase_first(3), "multi-line scatters");
+    run_ops(phase_first(3), phase_first(4), "multi-line gathers");
+
+    // an empty scatter at the head completes with one credit counted
+    run_on_held_credits(phase_first(4), phase_first(4) + 2, "empty scatter on one credit");
+    note("eco_credits: an empty scatter behind a one-line scatter completed with one credit held");
+    run_ops(phase_first(4) + 2, phase_first(5), "empty scatters");
+
+    // each operation to an idle unit, then mixed traffic
+    run_ops(phase_first(5), phase_first(6), "idle unit");
+    run_ops(phase_first(6), op_count, "mixed traffic", 20000);
+    check_model_counts("eco_credits");
+    if (u_l1.most_credits != 2)
+      fail($sformatf("eco_credits: at most %0d credits held, the L1 granted 2", u_l1.most_credits));
+    if (u_l1.scatter_lines == 0 || u_l1.last_credit_gathers == 0)
+      fail("eco_credits: no scatter line, or no gather line on the last credit");
+    note($sformatf("eco_credits: %0d operations on two credits, %0d scatter lines each on two, %0d gather lines on the last credit",
+                   op_count, u_l1.scatter_lines, u_l1.last_credit_gathers));
+    check_counters("eco_credits");
+
+    // a core reset in traffic, with two credits granted again after it
+    load_case("resets");
+    u_l1.credit_delay = 0;
+    u_l1.clear_window();
+    u_sched.start(segment_first_op(0), segment_first_op(1));
+    wait_requests(20);
+    u_l1.most_credits = 0;
+    pulse_resets(4, 0, 0, 0.3, 0.6, 1, 1'b1);
+    check_first_access(segment_first_op(1), "eco_credits: core reset in traffic");
+    wait_settled(segment_first_op(1), segment_first_op(2), 8000, "segment 1 on two credits");
+    edges(20);
+    if (u_l1.most_credits != 2 || u_l1.unit_credits != 2)
+      fail($sformatf("eco_credits: after the core reset at most %0d credits held, %0d at the end, the L1 granted 2",
+                     u_l1.most_credits, u_l1.unit_credits));
+    else
+      note("eco_credits: two credits granted after a core reset in traffic, the next segment completed on them");
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run: faults
   // --------------------------------------------------------------------------
 
@@ -1573,6 +1732,7 @@
 
     case (test)
       "workload":   test_workload();
+      "eco_credits": test_eco_credits();
       "faults":     test_faults();
       "elements":   test_elements();
       "limits":     test_limits();
