--- a/rtl/gsu_issue.sv
+++ b/rtl/gsu_issue.sv
@@ -92,7 +92,9 @@
   // Only flops enter the condition. The last line of an operation is known a
   // cycle ahead from cur_more_q, so the advance of every upstream stage
   // depends on this handful of flops and not on the leader select.
-  assign issue_fire = cur_valid_q & ~cur_empty_q & credit_q[0] & rid_available_q;
+  // A scatter waits for a second credit, because the L1 keeps its last
+  // credit for gathers.
+  assign issue_fire = cur_valid_q & ~cur_empty_q & credit_q[0] & rid_available_q & (credit_q[1] | ~cur_scatter_q);
 
   assign empty_request = cur_valid_q & cur_empty_q;
   assign cur_finish = (empty_request & empty_grant) | (issue_fire & ~cur_more_q);
