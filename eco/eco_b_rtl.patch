--- a/rtl/gsu.sv
+++ b/rtl/gsu.sv
@@ -602,21 +602,31 @@
   logic [8*48-1:0] event_count;
   logic            count_clear;
   logic            status_fault_clear;
+  logic [1:0]      status_clear_bits;
   logic            status_fault_seen;
+  logic            fault_partial_event;
+  logic            fault_partial_seen;
   logic            status_busy;
 
   assign event_pulse = {stall_event, fault_line_event, fault_event, response_event, l1_req_valid, scatter_event, gather_event, accept_event};
   assign status_busy = queue_busy | issue_busy | tracker_busy | writeback_busy;
 
+  // A scatter also drives wb_elem_en with its written elements, so only a
+  // gather sets the partial fault bit.
+  assign fault_partial_event = gather_event & rob_fault & |wb_elem_en;
+
   gsu_counters u_counters (
     .clk                (clk),
     .core_reset         (core_reset),
     .event_pulse        (event_pulse),
     .count_disable      (ctrl_count_disable),
     .count_clear        (count_clear),
+    .fault_partial      (fault_partial_event),
     .status_fault_clear (status_fault_clear),
+    .status_clear_bits  (status_clear_bits),
     .event_count        (event_count),
-    .status_fault_seen  (status_fault_seen)
+    .status_fault_seen  (status_fault_seen),
+    .fault_partial_seen (fault_partial_seen)
   );
 
   gsu_csr u_csr (
@@ -644,9 +654,11 @@
     .ctrl_bypass_disable (ctrl_bypass_disable),
     .ctrl_count_disable  (ctrl_count_disable),
     .status_fault_clear  (status_fault_clear),
+    .status_clear_bits   (status_clear_bits),
     .count_clear         (count_clear),
     .status_busy         (status_busy),
     .status_fault_seen   (status_fault_seen),
+    .fault_partial_seen  (fault_partial_seen),
     .event_count         (event_count)
   );
 
--- a/rtl/gsu_counters.sv
+++ b/rtl/gsu_counters.sv
@@ -8,15 +8,18 @@
   input  logic [7:0]      event_pulse,
   input  logic            count_disable,
   input  logic            count_clear,
+  input  logic            fault_partial,
   input  logic            status_fault_clear,
+  input  logic [1:0]      status_clear_bits,
   output logic [8*48-1:0] event_count,
-  output logic            status_fault_seen
+  output logic            status_fault_seen,
+  output logic            fault_partial_seen
 );
 
   localparam int COUNTERS = 8;
   localparam int COUNT_BITS = 48;
   localparam int FAULTS_EVENT = 5;
-  localparam int STICKY_BITS = 1;
+  localparam int STICKY_BITS = 2;
 
   // ==========================================================================
   // Event alignment
@@ -83,16 +86,17 @@
   // Bit k of the vector is STATUS bit k+1
   logic [STICKY_BITS-1:0] sticky;
   logic [STICKY_BITS-1:0] sticky_set;
-  logic [STICKY_BITS-1:0] sticky_clear_pulse;
-  logic [STICKY_BITS-1:0] sticky_clear_seen;
+  logic                   sticky_clear_pulse;
+  logic                   sticky_clear_seen;
   logic [STICKY_BITS-1:0] sticky_clear;
 
-  assign sticky_set = event_pulse[FAULTS_EVENT];
+  assign sticky_set = {fault_partial, event_pulse[FAULTS_EVENT]};
   assign sticky_clear_pulse = status_fault_clear;
 
   // The W1C pulse spans two clk cycles. It acts in the first only, so an
-  // event in either cycle leaves the bit set.
-  assign sticky_clear = sticky_clear_pulse & ~sticky_clear_seen;
+  // event in either cycle leaves the bit set. One pulse serves both bits,
+  // and status_clear_bits selects the bits that it clears.
+  assign sticky_clear = {STICKY_BITS{sticky_clear_pulse & ~sticky_clear_seen}} & status_clear_bits;
 
   always_ff @(posedge clk) begin
     if (core_reset) begin
@@ -105,5 +109,6 @@
   end
 
   assign status_fault_seen = sticky[0];
+  assign fault_partial_seen = sticky[1];
 
 endmodule
--- a/rtl/gsu_csr.sv
+++ b/rtl/gsu_csr.sv
@@ -31,9 +31,11 @@
   output logic            ctrl_bypass_disable,
   output logic            ctrl_count_disable,
   output logic            status_fault_clear,
+  output logic [1:0]      status_clear_bits,
   output logic            count_clear,
   input  logic            status_busy,
   input  logic            status_fault_seen,
+  input  logic            fault_partial_seen,
   input  logic [8*48-1:0] event_count
 );
 
@@ -47,7 +49,7 @@
   localparam logic [9:0]  STATUS_WORD      = 10'h002;
   localparam logic [9:0]  COUNT_CLEAR_WORD = 10'h003;
   localparam logic [5:0]  EVENT_PAGE       = 6'h04;
-  localparam logic [31:0] ID_VALUE         = 32'h4753_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h4753_0101;
 
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
 
@@ -159,11 +161,15 @@
         ctrl_bypass_disable <= write_data[1];
         ctrl_count_disable <= write_data[2];
       end
-      status_fault_clear <= write_status & write_data[1];
+      status_fault_clear <= write_status & (write_data[1] | write_data[2]);
       count_clear <= write_count_clear & write_data[0];
     end
   end
 
+  // The clear takes its bits from the data register, which holds through
+  // the pulse because wready stays low until the write response.
+  assign status_clear_bits = write_data[2:1];
+
   // ==========================================================================
   // Read channel
   // ==========================================================================
@@ -232,7 +238,7 @@
           read_value = {29'd0, ctrl_count_disable, ctrl_bypass_disable, ctrl_merge_disable};
         end
         STATUS_WORD: begin
-          read_value = {29'd0, 1'b0, status_fault_seen, status_busy};
+          read_value = {29'd0, fault_partial_seen, status_fault_seen, status_busy};
         end
         default: begin
           read_value = '0;
