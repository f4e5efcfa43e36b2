// ============================================================================
// gsu_counters.sv: event counters and STATUS sticky bits
// ============================================================================

module gsu_counters (
  input  logic            clk,
  input  logic            core_reset,
  input  logic [7:0]      event_pulse,
  input  logic            count_disable,
  input  logic            count_clear,
  input  logic            status_fault_clear,
  output logic [8*48-1:0] event_count,
  output logic            status_fault_seen
);

  localparam int COUNTERS = 8;
  localparam int COUNT_BITS = 48;
  localparam int FAULTS_EVENT = 5;
  localparam int STICKY_BITS = 1;

  // ==========================================================================
  // Event alignment
  // ==========================================================================

  // Every event is counted at the second clk edge after the edge at which
  // it is seen at the pins, so that a clear or count_disable cuts all
  // counters at the same port cycle. The events from output flops (GATHERS,
  // SCATTERS, REQUESTS, FAULTS) arrive with no delay and get two registers,
  // OPS and SCH_STALLS arrive registered once and get one, and the response
  // events arrive from the lookup register, two edges late already.
  logic [3:0]          output_event_q;
  logic [3:0]          output_event_late_q;
  logic [1:0]          input_event_q;
  logic [COUNTERS-1:0] aligned_pulse;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      output_event_q <= '0;
      output_event_late_q <= '0;
      input_event_q <= '0;
    end else begin
      output_event_q <= {event_pulse[5], event_pulse[3], event_pulse[2], event_pulse[1]};
      output_event_late_q <= output_event_q;
      input_event_q <= {event_pulse[7], event_pulse[0]};
    end
  end

  assign aligned_pulse = {input_event_q[1], event_pulse[6], output_event_late_q[3], event_pulse[4],
                          output_event_late_q[2:0], input_event_q[0]};

  // ==========================================================================
  // Event counters
  // ==========================================================================

  // COUNT_CLEAR lasts one clk_axil cycle and clears at both clk edges in it.
  // With count_disable set no counter changes, the clear included.
  logic [COUNT_BITS-1:0] count [COUNTERS];

  always_ff @(posedge clk) begin
    for (int n = 0; n < COUNTERS; n++) begin
      if (core_reset) begin
        count[n] <= '0;
      end else if (!count_disable) begin
        if (count_clear) begin
          count[n] <= '0;
        end else if (aligned_pulse[n]) begin
          count[n] <= count[n] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      event_count[n*COUNT_BITS +: COUNT_BITS] = count[n];
    end
  end

  // ==========================================================================
  // STATUS sticky bits
  // ==========================================================================

  // Bit k of the vector is STATUS bit k+1
  logic [STICKY_BITS-1:0] sticky;
  logic [STICKY_BITS-1:0] sticky_set;
  logic [STICKY_BITS-1:0] sticky_clear_pulse;
  logic [STICKY_BITS-1:0] sticky_clear_seen;
  logic [STICKY_BITS-1:0] sticky_clear;

  assign sticky_set = event_pulse[FAULTS_EVENT];
  assign sticky_clear_pulse = status_fault_clear;

  // The W1C pulse spans two clk cycles. It acts in the first only, so an
  // event in either cycle leaves the bit set.
  assign sticky_clear = sticky_clear_pulse & ~sticky_clear_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sticky <= '0;
      sticky_clear_seen <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
      sticky_clear_seen <= sticky_clear_pulse;
    end
  end

  assign status_fault_seen = sticky[0];

endmodule
