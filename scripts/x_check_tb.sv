// ============================================================================
// x_check_tb.sv: control outputs known after reset
// ============================================================================

`timescale 1ps/1ps

module x_check_tb;

  localparam int CORE_HALF_PS   = 625;
  localparam int AXIL_HALF_PS   = 1250;
  localparam int CORE_RESET     = 4;
  localparam int AXIL_RESET     = 4;
  localparam int SETTLE_EDGES   = 3;
  localparam int WATCHED_CYCLES = 64;

  logic         clk = 1'b0;
  logic         clk_axil = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_axil_n = 1'b0;

  logic         sch_valid = 1'b0;
  logic         sch_ready;
  logic         sch_scatter = 1'bx;
  logic         sch_elem64 = 1'bx;
  logic [63:0]  sch_base = 'x;
  logic [511:0] sch_index = 'x;
  logic [15:0]  sch_mask = 'x;
  logic [1:0]   sch_scale = 'x;
  logic [7:0]   sch_tag = 'x;
  logic [511:0] sch_data = 'x;

  logic         l1_req_valid;
  logic [4:0]   l1_req_rid;
  logic         l1_req_write;
  logic [47:6]  l1_req_addr;
  logic [63:0]  l1_req_byte_en;
  logic [511:0] l1_req_data;
  logic         l1_req_credit = 1'b0;
  logic         l1_rsp_valid = 1'b0;
  logic [4:0]   l1_rsp_rid = 'x;
  logic         l1_rsp_fault = 1'bx;
  logic [511:0] l1_rsp_data = 'x;

  logic         wb_valid;
  logic [7:0]   wb_tag;
  logic [15:0]  wb_elem_en;
  logic [511:0] wb_data;
  logic         rob_valid;
  logic [7:0]   rob_tag;
  logic         rob_fault;
  logic [15:0]  rob_pending;

  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = 'x;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = 'x;
  logic [3:0]   axil_wstrb = 'x;
  logic         axil_bvalid;
  logic         axil_bready = 1'b1;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = 'x;
  logic         axil_rvalid;
  logic         axil_rready = 1'b1;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;

  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  gsu dut (.*);

  // ------------------------------------------------------------------------
  // clocks with aligned rising edges
  // ------------------------------------------------------------------------

  initial forever #CORE_HALF_PS clk = ~clk;

  initial begin
    #CORE_HALF_PS;
    forever begin
      clk_axil = ~clk_axil;
      #AXIL_HALF_PS;
    end
  end

  // ------------------------------------------------------------------------
  // control outputs
  // ------------------------------------------------------------------------

  int errors = 0;

  task automatic check_signal(string name, logic value);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("%0t ps: %s is %b after reset", $time, name, value);
    end
  endtask

  task automatic check_controls();
    check_signal("sch_ready", sch_ready);
    check_signal("l1_req_valid", l1_req_valid);
    check_signal("wb_valid", wb_valid);
    check_signal("rob_valid", rob_valid);
    check_signal("axil_awready", axil_awready);
    check_signal("axil_wready", axil_wready);
    check_signal("axil_arready", axil_arready);
    check_signal("axil_bvalid", axil_bvalid);
    check_signal("axil_rvalid", axil_rvalid);
  endtask

  // ------------------------------------------------------------------------
  // both resets at their minimum length, then idle inputs
  // ------------------------------------------------------------------------

  initial begin
    fork
      begin
        repeat (CORE_RESET) @(posedge clk);
        #1 rst_n = 1'b1;
      end
      begin
        repeat (AXIL_RESET) @(posedge clk_axil);
        #1 rst_axil_n = 1'b1;
      end
    join
    repeat (SETTLE_EDGES) @(posedge clk);
    repeat (WATCHED_CYCLES) begin
      @(negedge clk);
      check_controls();
    end
    $display("watched %0d cycles after reset, %0d unknown control values", WATCHED_CYCLES, errors);
    if (errors != 0) begin
      $display("x_check: FAIL");
      $error("control output unknown after reset");
    end else begin
      $display("x_check: PASS");
    end
    $finish;
  end

endmodule
