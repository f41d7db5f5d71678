// ============================================================================
// four_state_tb.sv : power-up reset from unknown state, outputs known
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  import compactor_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Both resets are held together for the power-up minimum of the
  // specification, so no longer reset can hide a register that misses it
  localparam int  RESET_CYCLES   = 8;
  localparam int  THROUGH_DELAY  = 4;
  localparam int  READ_WAIT      = 64;
  localparam int  REPORT_LIMIT   = 20;
  localparam real PERIOD_NS      = 1.0;
  localparam int  UNMAPPED       = 'h2C;
  localparam int  ZERO_LAST      = 'h14;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int idle_cycles;
  int lite_phase;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                         clk;
  logic                         clk_lite_en;
  logic                         rst_n;
  logic                         rst_lite_n;
  logic                         fill_valid;
  logic                         fill_ready;
  logic [2*PAIR_BITS-1:0]       fill_data;
  logic [1:0]                   fill_keep;
  logic                         fill_last;
  logic [THROUGH_BITS-1:0]      through_in;
  logic [THROUGH_BITS-1:0]      through_out;
  logic                         axi_awvalid;
  logic                         axi_awready;
  logic [AXI_ADDRESS_BITS-1:0]  axi_awaddr;
  logic [7:0]                   axi_awlen;
  logic                         axi_wvalid;
  logic                         axi_wready;
  logic [AXI_DATA_BITS-1:0]     axi_wdata;
  logic [AXI_STROBE_BITS-1:0]   axi_wstrb;
  logic                         axi_wlast;
  logic                         axi_bvalid;
  logic                         axi_bready;
  logic [1:0]                   axi_bresp;
  logic                         lite_awvalid;
  logic                         lite_awready;
  logic [LITE_ADDRESS_BITS-1:0] lite_awaddr;
  logic                         lite_wvalid;
  logic                         lite_wready;
  logic [LITE_DATA_BITS-1:0]    lite_wdata;
  logic [LITE_DATA_BITS/8-1:0]  lite_wstrb;
  logic                         lite_bvalid;
  logic                         lite_bready;
  logic [1:0]                   lite_bresp;
  logic                         lite_arvalid;
  logic                         lite_arready;
  logic [LITE_ADDRESS_BITS-1:0] lite_araddr;
  logic                         lite_rvalid;
  logic                         lite_rready;
  logic [LITE_DATA_BITS-1:0]    lite_rdata;
  logic [1:0]                   lite_rresp;
  logic                         lite_irq;
  logic                         scan_en;
  logic [SCAN_CHAINS-1:0]       scan_in;
  logic [SCAN_CHAINS-1:0]       scan_out;

  compactor dut (
    .clk          (clk),
    .clk_lite_en  (clk_lite_en),
    .rst_n        (rst_n),
    .rst_lite_n   (rst_lite_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_keep    (fill_keep),
    .fill_last    (fill_last),
    .through_in   (through_in),
    .through_out  (through_out),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .lite_irq     (lite_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int edge_count;

  // The lite edges fall on the even clk edges in phase 0 and on the odd ones
  // in phase 1
  initial begin
    if (!$value$plusargs("lite_phase=%d", lite_phase))
      lite_phase = 0;
    clk         = 1'b0;
    clk_lite_en = lite_phase[0];
    edge_count  = 0;
  end

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Inputs change at the falling edge, half a period from any sampling edge
  always @(negedge clk)
    clk_lite_en <= ~clk_lite_en;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // ==========================================================================
  // Through bus
  // ==========================================================================

  // The bus is driven from time 0, so the first edge already samples it
  initial
    for (int word = 0; word < THROUGH_BITS / 32; word++)
      through_in[32*word +: 32] = $urandom;

  always @(negedge clk)
    for (int word = 0; word < THROUGH_BITS / 32; word++)
      through_in[32*word +: 32] <= $urandom;

  // ==========================================================================
  // Reset view of the design
  // ==========================================================================

  // Two-stage synchronizers as the interface describes them, with stage [1]
  // the synchronized reset. A reset counts as held only once stage [2]
  // holds it too, so that a design whose reset takes one more register
  // after the synchronizer is judged from the edge at which that register
  // acts. The release is taken from stage [1] alone.
  logic [2:0] core_sync;
  logic [2:0] lite_sync;
  logic       core_in_reset;
  logic       lite_in_reset;

  initial begin
    core_sync = 3'bxxx;
    lite_sync = 3'bxxx;
  end

  always @(posedge clk) begin
    core_sync <= {core_sync[1:0], rst_n};
    if (clk_lite_en)
      lite_sync <= {lite_sync[1:0], rst_lite_n};
  end

  assign core_in_reset = (core_sync[1] === 1'b0) && (core_sync[2] === 1'b0);
  assign lite_in_reset = (lite_sync[1] === 1'b0) && (lite_sync[2] === 1'b0);

  // ==========================================================================
  // Error record
  // ==========================================================================

  int errors;
  int checks;
  int checked_edges;
  int settled_edge;
  int release_edge;
  bit checking;
  bit power_up_unknown;
  bit read_pending;

  initial begin
    errors           = 0;
    checks           = 0;
    checked_edges    = 0;
    settled_edge     = -1;
    release_edge     = -1;
    checking         = 1'b0;
    power_up_unknown = 1'b0;
    read_pending     = 1'b0;
  end

  task automatic fail(input string name, input string what);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("four-state: %s %s after edge %0d", name, what, edge_count);
  endtask

  task automatic expect_known(input string name, input logic [THROUGH_BITS-1:0] value);
    checks++;
    if ($isunknown(value))
      fail(name, "unknown");
  endtask

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value === 1'b1)
      fail(name, "high");
    else if (value !== 1'b0)
      fail(name, "unknown");
  endtask

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic any_control_unknown;

  assign any_control_unknown = $isunknown({fill_ready, axi_awvalid, axi_wvalid, axi_bready,
                                           lite_awready, lite_wready, lite_bvalid, lite_arready,
                                           lite_rvalid, lite_irq, scan_out});

  // Outputs are judged in the middle of the cycle, after every edge has acted
  always @(negedge clk) begin
    // Evidence that the state starts unknown
    if (edge_count == 1 && any_control_unknown)
      power_up_unknown = 1'b1;

    // Both synchronizers hold their reset
    if (!checking && core_in_reset && lite_in_reset) begin
      checking     = 1'b1;
      settled_edge = edge_count;
    end

    if (edge_count >= THROUGH_DELAY)
      expect_known("through_out", through_out);

    if (checking) begin
      checked_edges++;

      // Handshake controls
      expect_known("axi_bready", axi_bready);
      expect_known("lite_awready", lite_awready);
      expect_known("lite_wready", lite_wready);
      expect_known("lite_arready", lite_arready);
      expect_known("scan_out", scan_out);

      // CONTROL.ENABLE stays clear, no chunk is filled, no write is sent and
      // IRQ_ENABLE stays clear
      expect_low("fill_ready", fill_ready);
      expect_low("axi_awvalid", axi_awvalid);
      expect_low("axi_wvalid", axi_wvalid);
      expect_low("lite_bvalid", lite_bvalid);
      expect_low("lite_irq", lite_irq);
      if (read_pending)
        expect_known("lite_rvalid", lite_rvalid);
      else
        expect_low("lite_rvalid", lite_rvalid);

      // Lite slave in reset
      if (lite_in_reset) begin
        expect_low("lite_awready", lite_awready);
        expect_low("lite_wready", lite_wready);
        expect_low("lite_arready", lite_arready);
      end

      // Payloads under a high valid
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awaddr", axi_awaddr);
        expect_known("axi_awlen", axi_awlen);
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wdata", axi_wdata);
        expect_known("axi_wstrb", axi_wstrb);
        expect_known("axi_wlast", axi_wlast);
      end
      if (lite_bvalid === 1'b1)
        expect_known("lite_bresp", lite_bresp);
      if (lite_rvalid === 1'b1) begin
        expect_known("lite_rdata", lite_rdata);
        expect_known("lite_rresp", lite_rresp);
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic read_register(input int offset);
    bit          seen;
    logic [31:0] data;
    logic [1:0]  response;
    string       name;

    name = $sformatf("read of 0x%02x", 8'(offset));

    @(negedge clk);
    lite_arvalid = 1'b1;
    lite_araddr  = LITE_ADDRESS_BITS'(offset);
    seen = 1'b0;
    for (int cycle = 0; cycle < READ_WAIT && !seen; cycle++) begin
      @(posedge clk);
      seen = clk_lite_en && lite_arready === 1'b1;
    end
    read_pending = seen;
    @(negedge clk);
    lite_arvalid = 1'b0;
    lite_araddr  = 'x;
    if (!seen) begin
      fail("lite_arready", "never high");
      return;
    end

    seen = 1'b0;
    for (int cycle = 0; cycle < READ_WAIT && !seen; cycle++) begin
      @(posedge clk);
      seen = clk_lite_en && lite_rvalid === 1'b1;
    end
    data     = lite_rdata;
    response = lite_rresp;
    @(negedge clk);
    read_pending = 1'b0;
    if (!seen) begin
      fail("lite_rvalid", "never high");
      return;
    end

    checks++;
    if ($isunknown({response, data}))
      fail(name, $sformatf("unknown, %b %b", response, data));
    else if (offset == UNMAPPED && response != SLVERR)
      fail(name, "not SLVERR");
    else if (offset != UNMAPPED && response != OKAY)
      fail(name, "not OKAY");
    // CONTROL to SIZE_BASE hold reset values of 0, an idle STATUS and no event
    else if (offset <= ZERO_LAST && data != '0)
      fail(name, $sformatf("0x%08x, not the reset value 0", data));
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 400;

    // Idle inputs, with every payload unknown under its low valid
    rst_n        = 1'b0;
    rst_lite_n   = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 'x;
    fill_valid   = 1'b0;
    fill_data    = 'x;
    fill_keep    = 'x;
    fill_last    = 'x;
    axi_awready  = 1'b0;
    axi_wready   = 1'b0;
    axi_bvalid   = 1'b0;
    axi_bresp    = 'x;
    lite_awvalid = 1'b0;
    lite_awaddr  = 'x;
    lite_wvalid  = 1'b0;
    lite_wdata   = 'x;
    lite_wstrb   = 'x;
    lite_bready  = 1'b1;
    lite_arvalid = 1'b0;
    lite_araddr  = 'x;
    lite_rready  = 1'b1;

    // Power-up reset
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n        = 1'b1;
    rst_lite_n   = 1'b1;
    release_edge = edge_count;

    // Idle
    repeat (idle_cycles) @(negedge clk);
    if (core_in_reset || lite_in_reset)
      fail("reset release", "not seen by the synchronizer view");

    // Every register once, and one offset outside the map
    for (int offset = 0; offset <= UNMAPPED; offset += 4)
      read_register(offset);
    repeat (8) @(negedge clk);

    if (!power_up_unknown)
      fail("power-up state", "known before the resets acted, so the state did not start unknown");
    if (settled_edge < 0)
      fail("reset", "never reached both synchronizers");

    $display("four-state: lite phase %0d, resets settled after edge %0d, released after edge %0d, %0d edges and %0d checks",
             lite_phase, settled_edge, release_edge, checked_edges, checks);
    if (errors == 0) begin
      $display("four-state: PASS");
      $finish;
    end
    $display("four-state: FAIL, %0d errors", errors);
    $fatal(1);
  end

  initial begin
    wait (idle_cycles > 0);
    #(PERIOD_NS * (RESET_CYCLES + idle_cycles + 2 * READ_WAIT * (UNMAPPED / 4 + 1) + 100));
    fail("run", "timed out");
    $fatal(1);
  end

endmodule
