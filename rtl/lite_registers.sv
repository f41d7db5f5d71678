// ============================================================================
// lite_registers.sv : AXI4-Lite register slave and core-owned registers
// ============================================================================

module lite_registers
  import compactor_pkg::*;
(
  input  logic                           lite_clk,
  input  logic                           lite_rst_n,
  input  logic                           clk,
  input  logic                           core_rst_n,

  /* verilator lint_off UNUSEDSIGNAL */
  // Address bits [1:0] are ignored
  input  logic [LITE_ADDRESS_BITS-1:0]   lite_awaddr,
  input  logic [LITE_ADDRESS_BITS-1:0]   lite_araddr,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                           lite_awvalid,
  output logic                           lite_awready,
  input  logic                           lite_wvalid,
  output logic                           lite_wready,
  input  logic [LITE_DATA_BITS-1:0]      lite_wdata,
  input  logic [LITE_DATA_BITS/8-1:0]    lite_wstrb,
  output logic                           lite_bvalid,
  input  logic                           lite_bready,
  output logic [1:0]                     lite_bresp,
  input  logic                           lite_arvalid,
  output logic                           lite_arready,
  output logic                           lite_rvalid,
  input  logic                           lite_rready,
  output logic [LITE_DATA_BITS-1:0]      lite_rdata,
  output logic [1:0]                     lite_rresp,
  output logic                           lite_irq,

  input  logic [3:0]                     status,
  input  logic [3:0]                     irq_events,
  input  logic [31:0]                    chunk_count,
  input  logic [31:0]                    last_stream_bytes,
  input  logic [31:0]                    last_pair_count,
  input  logic [31:0]                    axi_error_count,
  input  logic [31:0]                    duplicate_count,

  output logic                           enable_next,
  output logic [AXI_ADDRESS_BITS-1:8]    stream_base,
  output logic [AXI_ADDRESS_BITS-1:8]    size_base
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam int WORD_INDEX_BITS = LITE_ADDRESS_BITS - 2;

  typedef enum logic [WORD_INDEX_BITS-1:0] {
    CONTROL           = 6'h00,
    STATUS            = 6'h01,
    IRQ_STATUS        = 6'h02,
    IRQ_ENABLE        = 6'h03,
    STREAM_BASE       = 6'h04,
    SIZE_BASE         = 6'h05,
    CHUNK_COUNT       = 6'h06,
    LAST_STREAM_BYTES = 6'h07,
    LAST_PAIR_COUNT   = 6'h08,
    AXI_ERROR_COUNT   = 6'h09,
    DUPLICATE_COUNT   = 6'h0A
  } register_t;

  localparam logic [1:0] RESPONSE_OKAY   = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  logic       enable;
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic       core_acted;

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic                          address_held;
  logic                          data_held;
  logic [WORD_INDEX_BITS-1:0]    held_index;
  logic [LITE_DATA_BITS-1:0]     held_data;
  logic [LITE_DATA_BITS/8-1:0]   held_strobe;
  logic                          write_answer;
  logic                          core_answer;
  logic                          write_error;
  logic                          awready;
  logic                          wready;
  logic                          bvalid;

  logic                          address_take;
  logic                          data_take;
  logic                          address_have;
  logic                          data_have;
  logic                          write_fire;
  logic [WORD_INDEX_BITS-1:0]    write_index;
  logic [LITE_DATA_BITS-1:0]     write_data;
  logic [LITE_DATA_BITS/8-1:0]   write_strobe;
  logic                          write_core;
  logic                          write_lite;

  // Address and data may arrive in either order, and the write is taken
  // once both are held or arriving
  assign address_take = lite_awvalid & lite_awready;
  assign data_take    = lite_wvalid & lite_wready;
  assign address_have = address_held | address_take;
  assign data_have    = data_held | data_take;
  assign write_fire   = address_have & data_have;
  assign write_index  = address_held ? held_index : lite_awaddr[LITE_ADDRESS_BITS-1:2];
  assign write_data   = data_held ? held_data : lite_wdata;
  assign write_strobe = data_held ? held_strobe : lite_wstrb;
  assign write_core   = (write_index == CONTROL) | (write_index == IRQ_STATUS);
  assign write_lite   = (write_index == IRQ_ENABLE) | (write_index == STREAM_BASE)
                      | (write_index == SIZE_BASE);

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      awready      <= 1'b0;
      wready       <= 1'b0;
      write_answer <= 1'b0;
      core_answer  <= 1'b0;
      write_error  <= 1'b0;
      bvalid       <= 1'b0;
      lite_bresp   <= RESPONSE_OKAY;
    end else begin
      if (write_fire) begin
        address_held <= 1'b0;
        data_held    <= 1'b0;
        awready      <= 1'b0;
        wready       <= 1'b0;
        write_answer <= 1'b1;
        core_answer  <= write_core;
        write_error  <= ~(write_core | write_lite);
      end else begin
        if (address_take) begin
          address_held <= 1'b1;
          awready      <= 1'b0;
        end else if (!address_held && !write_answer && !bvalid) begin
          awready      <= 1'b1;
        end
        if (data_take) begin
          data_held    <= 1'b1;
          wready       <= 1'b0;
        end else if (!data_held && !write_answer && !bvalid) begin
          wready       <= 1'b1;
        end
      end

      // Core-owned writes are answered from the core's own record of the
      // clk edge that followed the acceptance
      if (write_answer) begin
        write_answer <= 1'b0;
        bvalid       <= 1'b1;
        lite_bresp   <= (write_error || (core_answer && !core_acted)) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (bvalid && lite_bready) begin
        bvalid       <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (address_take && !write_fire) begin
      held_index <= lite_awaddr[LITE_ADDRESS_BITS-1:2];
    end
    if (data_take && !write_fire) begin
      held_data   <= lite_wdata;
      held_strobe <= lite_wstrb;
    end
  end

  assign lite_awready = awready & lite_rst_n;
  assign lite_wready  = wready & lite_rst_n;
  assign lite_bvalid  = bvalid & lite_rst_n;

  // ==========================================================================
  // Lite-owned registers
  // ==========================================================================

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq_enable  <= '0;
      stream_base <= '0;
      size_base   <= '0;
    end else if (write_fire) begin
      if (write_index == IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[3:0];
      end
      for (int j = 1; j < LITE_DATA_BITS / 8; j++) begin
        if (write_index == STREAM_BASE && write_strobe[j]) begin
          stream_base[8*j +: 8] <= write_data[8*j +: 8];
        end
        if (write_index == SIZE_BASE && write_strobe[j]) begin
          size_base[8*j +: 8] <= write_data[8*j +: 8];
        end
      end
    end
  end

  // ==========================================================================
  // Write request to the core
  // ==========================================================================

  // The request is held for one lite_clk cycle, which spans two clk edges,
  // and the core takes only the first of them
  logic       core_request;
  logic       core_target;
  logic [3:0] core_bits;
  logic       core_strobe;
  logic       core_request_seen;
  logic       core_write;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      core_request <= 1'b0;
    end else begin
      core_request <= write_fire & write_core;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (write_fire && write_core) begin
      core_target <= (write_index == IRQ_STATUS);
      core_bits   <= write_data[3:0];
      core_strobe <= write_strobe[0];
    end
  end

  // ==========================================================================
  // Core-owned registers
  // ==========================================================================

  // The edge detector and the answer flag have no reset, because the flag
  // must record that the core was in reset rather than be cleared by it
  always_ff @(posedge clk) begin
    core_request_seen <= core_request;
    core_acted        <= core_write;
  end

  assign core_write  = core_request & ~core_request_seen & core_rst_n;

  assign enable_next = core_rst_n & ((core_write & ~core_target & core_strobe) ? core_bits[0] : enable);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      enable     <= 1'b0;
      irq_status <= '0;
    end else begin
      enable <= enable_next;
      if (core_write && core_target && core_strobe) begin
        irq_status <= (irq_status & ~core_bits) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                       arready;
  logic                       rvalid;
  logic                       read_take;
  logic [WORD_INDEX_BITS-1:0] read_index;
  logic [LITE_DATA_BITS-1:0]  read_value;
  logic                       read_error;

  assign read_take  = lite_arvalid & lite_arready;
  assign read_index = lite_araddr[LITE_ADDRESS_BITS-1:2];

  always_comb begin
    read_error = 1'b0;
    case (read_index)
      CONTROL:           read_value = {31'd0, enable};
      STATUS:            read_value = {28'd0, status};
      IRQ_STATUS:        read_value = {28'd0, irq_status};
      IRQ_ENABLE:        read_value = {28'd0, irq_enable};
      STREAM_BASE:       read_value = {stream_base, 8'd0};
      SIZE_BASE:         read_value = {size_base, 8'd0};
      CHUNK_COUNT:       read_value = chunk_count;
      LAST_STREAM_BYTES: read_value = last_stream_bytes;
      LAST_PAIR_COUNT:   read_value = last_pair_count;
      AXI_ERROR_COUNT:   read_value = axi_error_count;
      DUPLICATE_COUNT:   read_value = duplicate_count;
      default: begin
        read_value = '0;
        read_error = 1'b1;
      end
    endcase
  end

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
    end else if (read_take) begin
      arready <= 1'b0;
      rvalid  <= 1'b1;
    end else if (rvalid && lite_rready) begin
      rvalid  <= 1'b0;
      arready <= 1'b1;
    end else if (!rvalid) begin
      arready <= 1'b1;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (read_take) begin
      lite_rdata <= read_value;
      lite_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  assign lite_arready = arready & lite_rst_n;
  assign lite_rvalid  = rvalid & lite_rst_n;

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic irq;

  always_ff @(posedge lite_clk) begin
    if (!lite_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  assign lite_irq = irq & lite_rst_n;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge lite_clk) begin
    if (lite_rst_n) begin
      assert (!(write_fire && (write_answer || bvalid)));
      assert (!(read_take && rvalid));
    end
  end

endmodule
