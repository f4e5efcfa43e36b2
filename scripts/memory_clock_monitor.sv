// ============================================================================
// memory_clock_monitor.sv: clock pulses against enables at one memory pin
// ============================================================================

module memory_clock_monitor #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic pin,
  input logic enable
);

  longint edges        = 0;
  longint enabled      = 0;
  longint disabled     = 0;
  longint missed       = 0;
  longint stray        = 0;
  longint cycle_edges  = 0;
  bit     cycle_enable = 1'b0;
  realtime clock_time  = -1.0;
  realtime pin_time    = -1.0;

  // Core clock edge
  // The enable is read before the edge's own updates, as the macro reads it.
  always @(posedge clk) begin
    clock_time   = $realtime;
    cycle_enable = (enable === 1'b1);
    if (cycle_enable)
      enabled++;
  end

  // Memory clock edge
  always @(posedge pin) begin
    edges++;
    cycle_edges++;
    pin_time = $realtime;
    if (enable !== 1'b1)
      disabled++;
  end

  // One cycle runs from falling edge to falling edge, around one rising edge
  always @(negedge clk) begin
    if (cycle_enable && cycle_edges == 0)
      missed++;
    if (cycle_edges > 1)
      stray += cycle_edges - 1;
    else if (cycle_edges == 1 && pin_time != clock_time)
      stray++;
    cycle_edges  = 0;
    cycle_enable = 1'b0;
  end

  final
    $display("memory_clock: %s edges %0d enabled %0d disabled %0d missed %0d stray %0d",
             NAME, edges, enabled, disabled, missed, stray);

endmodule
