// ============================================================================
// eco_b_read.sv: ID revision and STATUS bit 2 read terms
// ============================================================================

module eco_b_read (
  input  logic [9:0] word_n,
  input  logic       read_pending_n,
  input  logic       partial_n,
  input  logic       old_d0,
  input  logic       old_d2,
  output logic       new_d0,
  output logic       new_d2
);

  logic [9:0] word;
  logic       read_pending;
  logic       partial;
  logic       id_or_status;

  assign word = ~word_n;
  assign read_pending = ~read_pending_n;
  assign partial = ~partial_n;

  // ID and STATUS (words 0 and 2) differ in bit 1 alone
  assign id_or_status = read_pending & ~|{word[9:2], word[0]};
  assign new_d0 = old_d0 | (id_or_status & ~word[1]);
  assign new_d2 = old_d2 | (id_or_status & word[1] & partial);

endmodule
