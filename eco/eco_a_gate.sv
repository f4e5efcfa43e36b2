// ============================================================================
// eco_a_gate.sv: request-ID flag held for scatters below two credits
// ============================================================================

module eco_a_gate (
  input  logic rid_available,
  input  logic credit,
  input  logic scatter_n,
  output logic issue_flag_n
);

  assign issue_flag_n = ~(rid_available & (credit | scatter_n));

endmodule
