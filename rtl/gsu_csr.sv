// ============================================================================
// gsu_csr.sv: AXI4-Lite register slave
// ============================================================================

module gsu_csr (
  input  logic            clk_axil,
  input  logic            axil_reset,
  input  logic            core_reset,
  input  logic            axil_awvalid,
  output logic            axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]     axil_awaddr,
  input  logic            axil_wvalid,
  output logic            axil_wready,
  input  logic [31:0]     axil_wdata,
  input  logic [3:0]      axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic            axil_bvalid,
  input  logic            axil_bready,
  output logic [1:0]      axil_bresp,
  input  logic            axil_arvalid,
  output logic            axil_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]     axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic            axil_rvalid,
  input  logic            axil_rready,
  output logic [31:0]     axil_rdata,
  output logic [1:0]      axil_rresp,
  output logic            ctrl_merge_disable,
  output logic            ctrl_bypass_disable,
  output logic            ctrl_count_disable,
  output logic            status_fault_clear,
  output logic            count_clear,
  input  logic            status_busy,
  input  logic            status_fault_seen,
  input  logic [8*48-1:0] event_count
);

  localparam int COUNTERS = 8;
  localparam int COUNT_BITS = 48;
  localparam int HIGH_BITS = COUNT_BITS - 32;

  // Word addresses (byte address bits 11:2)
  localparam logic [9:0]  ID_WORD          = 10'h000;
  localparam logic [9:0]  CTRL_WORD        = 10'h001;
  localparam logic [9:0]  STATUS_WORD      = 10'h002;
  localparam logic [9:0]  COUNT_CLEAR_WORD = 10'h003;
  localparam logic [5:0]  EVENT_PAGE       = 6'h04;
  localparam logic [31:0] ID_VALUE         = 32'h4753_0100;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;

  // ==========================================================================
  // Ready gating
  // ==========================================================================

  // The readies stay low until a clk_axil edge has seen the core out of
  // reset. Without this edge a core reset released between clk_axil edges
  // would let a transfer in at clk edge 2, ahead of every other port.
  logic core_reset_seen;
  logic either_reset;
  logic port_reset;

  always_ff @(posedge clk_axil) begin
    core_reset_seen <= core_reset;
  end

  assign either_reset = axil_reset | core_reset;
  assign port_reset = either_reset | core_reset_seen;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic        awready_flop;
  logic        wready_flop;
  logic        address_held;
  logic        data_held;
  logic        write_response;
  logic        aw_accept;
  logic        w_accept;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_response_next;
  logic [9:0]  write_word;
  logic [2:0]  write_data;
  logic        write_strobe;

  assign axil_awready = awready_flop & ~port_reset;
  assign axil_wready = wready_flop & ~port_reset;

  assign aw_accept = axil_awvalid & axil_awready;
  assign w_accept = axil_wvalid & axil_wready;
  assign write_now = address_held & data_held;

  assign address_held_next = aw_accept | (address_held & ~write_now);
  assign data_held_next = w_accept | (data_held & ~write_now);
  assign write_response_next = write_now | (write_response & ~axil_bready);

  // The ready flops reset high, so that a port takes its first transfer at
  // clk_axil edge 2 after the reset ends, and port_reset holds them low
  // until then.
  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_response <= 1'b0;
      awready_flop <= 1'b1;
      wready_flop <= 1'b1;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      write_response <= write_response_next;
      awready_flop <= ~address_held_next & ~write_response_next;
      wready_flop <= ~data_held_next & ~write_response_next;
    end
  end

  // Address and data capture
  always_ff @(posedge clk_axil) begin
    if (aw_accept) begin
      write_word <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      write_data <= axil_wdata[2:0];
      write_strobe <= axil_wstrb[0];
    end
  end

  assign axil_bvalid = write_response;
  assign axil_bresp = RESPONSE_OKAY;

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // Only bits 2:0 and strobe 0 reach a register. COUNT_CLEAR ignores the
  // strobes, which apply to CTRL and STATUS alone.
  logic write_ctrl;
  logic write_status;
  logic write_count_clear;

  assign write_ctrl = write_now & (write_word == CTRL_WORD) & write_strobe;
  assign write_status = write_now & (write_word == STATUS_WORD) & write_strobe;
  assign write_count_clear = write_now & (write_word == COUNT_CLEAR_WORD);

  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      ctrl_merge_disable <= 1'b0;
      ctrl_bypass_disable <= 1'b0;
      ctrl_count_disable <= 1'b0;
      status_fault_clear <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl_merge_disable <= write_data[0];
        ctrl_bypass_disable <= write_data[1];
        ctrl_count_disable <= write_data[2];
      end
      status_fault_clear <= write_status & write_data[1];
      count_clear <= write_count_clear & write_data[0];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic       arready_flop;
  logic       read_pending;
  logic       read_response;
  logic       ar_accept;
  logic       read_response_next;
  logic [9:0] read_word;

  assign axil_arready = arready_flop & ~port_reset;

  assign ar_accept = axil_arvalid & axil_arready;
  assign read_response_next = read_pending | (read_response & ~axil_rready);

  always_ff @(posedge clk_axil) begin
    if (axil_reset) begin
      read_pending <= 1'b0;
      read_response <= 1'b0;
      arready_flop <= 1'b1;
    end else begin
      read_pending <= ar_accept;
      read_response <= read_response_next;
      arready_flop <= ~ar_accept & ~read_response_next;
    end
  end

  always_ff @(posedge clk_axil) begin
    if (ar_accept) begin
      read_word <= axil_araddr[11:2];
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic                                read_event;
  logic                                read_high;
  logic [2:0]                          read_counter;
  logic [COUNT_BITS-1:0]               selected_count;
  logic [COUNTERS-1:0][HIGH_BITS-1:0]  event_high;
  logic [31:0]                         read_value;

  assign read_event = read_word[9:4] == EVENT_PAGE;
  assign read_counter = read_word[3:1];
  assign read_high = read_word[0];
  assign selected_count = event_count[read_counter*COUNT_BITS +: COUNT_BITS];

  // Register mux
  always_comb begin
    read_value = '0;
    if (read_event) begin
      if (read_high) begin
        read_value = {16'd0, event_high[read_counter]};
      end else begin
        read_value = selected_count[31:0];
      end
    end else begin
      case (read_word)
        ID_WORD: begin
          read_value = ID_VALUE;
        end
        CTRL_WORD: begin
          read_value = {29'd0, ctrl_count_disable, ctrl_bypass_disable, ctrl_merge_disable};
        end
        STATUS_WORD: begin
          read_value = {29'd0, 1'b0, status_fault_seen, status_busy};
        end
        default: begin
          read_value = '0;
        end
      endcase
    end
  end

  // Counter high halves
  // The LO read takes bits 47:32 at the same edge as bits 31:0, so the pair
  // comes from one clk edge even when bit 31 carries between the reads.
  always_ff @(posedge clk_axil) begin
    if (either_reset) begin
      event_high <= '0;
    end else if (read_pending && read_event && !read_high) begin
      event_high[read_counter] <= selected_count[COUNT_BITS-1:32];
    end
  end

  always_ff @(posedge clk_axil) begin
    if (read_pending) begin
      axil_rdata <= read_value;
    end
  end

  assign axil_rvalid = read_response;
  assign axil_rresp = RESPONSE_OKAY;

endmodule
