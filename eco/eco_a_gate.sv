// ============================================================================
// eco_a_gate.sv: request-ID flag held for scatters below two credits
// ============================================================================

module eco_a_gate (
  input  logic rid_available_n,
  input  logic credit_n,
  input  logic scatter,
  output logic issue_flag_n
);

  logic rid_available;
  logic credit;

  assign rid_available = ~rid_available_n;
  assign credit = ~credit_n;
  assign issue_flag_n = ~(rid_available & (credit | ~scatter));

endmodule
