// ============================================================================
// eco_a_gate_tb.sv: every input value of the ECO A gate
// ============================================================================

`timescale 1ns/1ps

module eco_a_gate_tb;

  logic       rid_available;
  logic       credit;
  logic       scatter_n;
  logic       issue_flag_n;
  logic       issue_allowed;
  logic [2:0] inputs;
  int         errors = 0;

  eco_a_gate dut (
    .rid_available   (rid_available),
    .credit          (credit),
    .scatter_n       (scatter_n),
    .issue_flag_n    (issue_flag_n)
  );

  // A scatter issues only with a second credit
  initial begin
    for (int value = 0; value < 8; value++) begin
      inputs = value[2:0];
      {rid_available, credit, scatter_n} = inputs;
      #1;
      issue_allowed = rid_available && (credit || scatter_n);
      if (issue_flag_n !== !issue_allowed) begin
        $error("inputs %b: issue_flag_n %b, expected %b", inputs, issue_flag_n, !issue_allowed);
        errors++;
      end
    end
    $display("eco_a_gate: %0d of 8 input values wrong", errors);
    $finish;
  end

endmodule
