// ============================================================================
// gsu_reset_sync.sv: two-flop reset synchronizer
// ============================================================================

module gsu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic first_stage_n;
  logic second_stage_n;

  // Plain flops without reset, because scan flops have none. The pin feeds
  // the first stage alone, and the first stage feeds only the second.
  always_ff @(posedge clk) begin
    first_stage_n <= reset_n_in;
    second_stage_n <= first_stage_n;
  end

  assign reset_out = ~second_stage_n;

endmodule
