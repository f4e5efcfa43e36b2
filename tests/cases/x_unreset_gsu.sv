// ============================================================================
// x_unreset_gsu.sv: gsu ports with a request valid never reset
// ============================================================================

module gsu (
  input  logic         clk,
  input  logic         clk_axil,
  input  logic         rst_n,
  input  logic         rst_axil_n,
  input  logic         sch_valid,
  output logic         sch_ready,
  input  logic         sch_scatter,
  input  logic         sch_elem64,
  input  logic [63:0]  sch_base,
  input  logic [511:0] sch_index,
  input  logic [15:0]  sch_mask,
  input  logic [1:0]   sch_scale,
  input  logic [7:0]   sch_tag,
  input  logic [511:0] sch_data,
  output logic         l1_req_valid,
  output logic [4:0]   l1_req_rid,
  output logic         l1_req_write,
  output logic [47:6]  l1_req_addr,
  output logic [63:0]  l1_req_byte_en,
  output logic [511:0] l1_req_data,
  input  logic         l1_req_credit,
  input  logic         l1_rsp_valid,
  input  logic [4:0]   l1_rsp_rid,
  input  logic         l1_rsp_fault,
  input  logic [511:0] l1_rsp_data,
  output logic         wb_valid,
  output logic [7:0]   wb_tag,
  output logic [15:0]  wb_elem_en,
  output logic [511:0] wb_data,
  output logic         rob_valid,
  output logic [7:0]   rob_tag,
  output logic         rob_fault,
  output logic [15:0]  rob_pending,
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic request_pending;

  // the request flag holds its power-up value through reset
  always_ff @(posedge clk) begin
    if (sch_valid)
      request_pending <= 1'b1;
  end

  assign sch_ready      = rst_n;
  assign l1_req_valid   = request_pending;
  assign l1_req_rid     = '0;
  assign l1_req_write   = 1'b0;
  assign l1_req_addr    = '0;
  assign l1_req_byte_en = '0;
  assign l1_req_data    = '0;
  assign wb_valid       = 1'b0;
  assign wb_tag         = '0;
  assign wb_elem_en     = '0;
  assign wb_data        = '0;
  assign rob_valid      = 1'b0;
  assign rob_tag        = '0;
  assign rob_fault      = 1'b0;
  assign rob_pending    = '0;
  assign axil_awready   = rst_axil_n;
  assign axil_wready    = rst_axil_n;
  assign axil_bvalid    = 1'b0;
  assign axil_bresp     = '0;
  assign axil_arready   = rst_axil_n;
  assign axil_rvalid    = 1'b0;
  assign axil_rdata     = '0;
  assign axil_rresp     = '0;
  assign scan_out       = '0;

endmodule
