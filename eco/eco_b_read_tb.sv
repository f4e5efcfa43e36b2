// ============================================================================
// eco_b_read_tb.sv: every input value of the ECO B read terms
// ============================================================================

`timescale 1ns/1ps

module eco_b_read_tb;

  localparam logic [9:0] ID_WORD     = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h002;
  localparam int         VALUES      = 1 << 14;

  logic [9:0]  word_n;
  logic        read_pending_n;
  logic        partial_n;
  logic        old_d0;
  logic        old_d2;
  logic        new_d0;
  logic        new_d2;
  logic        expected_d0;
  logic        expected_d2;
  logic [13:0] inputs;
  int          errors = 0;

  eco_b_read dut (
    .word_n         (word_n),
    .read_pending_n (read_pending_n),
    .partial_n      (partial_n),
    .old_d0         (old_d0),
    .old_d2         (old_d2),
    .new_d0         (new_d0),
    .new_d2         (new_d2)
  );

  // ID bit 0 (revision 0x0101) and STATUS bit 2 (partial fault) on a read
  initial begin
    for (int value = 0; value < VALUES; value++) begin
      inputs = value[13:0];
      {word_n, read_pending_n, partial_n, old_d0, old_d2} = inputs;
      #1;
      expected_d0 = old_d0 || (!read_pending_n && ~word_n == ID_WORD);
      expected_d2 = old_d2 || (!read_pending_n && ~word_n == STATUS_WORD && !partial_n);
      if (new_d0 !== expected_d0 || new_d2 !== expected_d2) begin
        $error("inputs %b: new_d0 %b new_d2 %b, expected %b %b", inputs, new_d0, new_d2,
               expected_d0, expected_d2);
        errors++;
      end
    end
    $display("eco_b_read: %0d of %0d input values wrong", errors, VALUES);
    $finish;
  end

endmodule
