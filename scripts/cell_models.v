// ============================================================================
// cell_models.v: ASAP7 sequential cell models for simulation
// ============================================================================

// The kit's sequential models are built on UDP tables, which Verilator
// cannot read. These replace them for every flavor after the netlist's
// cell names are mapped to RVT.

`define RISING_FLOP_QN(NAME) \
  module NAME (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

`define FALLING_FLOP_QN(NAME) \
  module NAME (output reg QN, input D, input CLK); \
    always @(negedge CLK) QN <= ~D; \
  endmodule

`define RISING_SCAN_FLOP(NAME) \
  module NAME (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define FALLING_SCAN_FLOP(NAME) \
  module NAME (output reg QN, input D, input SE, input SI, input CLK); \
    always @(negedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define HIGH_LATCH(NAME) \
  module NAME (output reg Q, input D, input CLK); \
    always @(CLK or D) if (CLK) Q = D; \
  endmodule

`define LOW_LATCH(NAME) \
  module NAME (output reg Q, input D, input CLK); \
    always @(CLK or D) if (!CLK) Q = D; \
  endmodule

// enable latch is open while the clock is low
`define CLOCK_GATE(NAME) \
  module NAME (output GCLK, input ENA, input SE, input CLK); \
    reg enable_latched; \
    always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

// ----------------------------------------------------------------------------
// flops
// ----------------------------------------------------------------------------

`RISING_FLOP_QN(DFFHQNx1_ASAP7_75t_R)
`RISING_FLOP_QN(DFFHQNx2_ASAP7_75t_R)
`RISING_FLOP_QN(DFFHQNx3_ASAP7_75t_R)
`FALLING_FLOP_QN(DFFLQNx1_ASAP7_75t_R)
`FALLING_FLOP_QN(DFFLQNx2_ASAP7_75t_R)
`FALLING_FLOP_QN(DFFLQNx3_ASAP7_75t_R)

module DFFHQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule

module DFFLQx4_ASAP7_75t_R (output reg Q, input D, input CLK);
  always @(negedge CLK) Q <= D;
endmodule

// reset wins over set
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule

// ----------------------------------------------------------------------------
// scan flops
// ----------------------------------------------------------------------------

`RISING_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`RISING_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx1_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx2_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx3_ASAP7_75t_R)
`FALLING_SCAN_FLOP(SDFLx4_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// latches
// ----------------------------------------------------------------------------

`HIGH_LATCH(DHLx1_ASAP7_75t_R)
`HIGH_LATCH(DHLx2_ASAP7_75t_R)
`HIGH_LATCH(DHLx3_ASAP7_75t_R)
`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)

// ----------------------------------------------------------------------------
// clock gates
// ----------------------------------------------------------------------------

`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
