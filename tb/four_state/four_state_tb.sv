// ============================================================================
// four_state_tb.sv : power-up and in-traffic resets in four states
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

  // Reset entries in traffic. The pins are held low for the minimum of
  // the interface, and HISTORY must span an entry from the edges before
  // it to the end of the reset.
  localparam int  FIRST_CHUNK    = 32;
  localparam int  CORE_LOW       = 8;
  localparam int  LITE_LOW       = 8;
  localparam int  TRAFFIC_WAIT   = 3000;
  localparam int  LEAVE_WAIT     = 600;
  localparam int  BEFORE_ENTRY   = 16;
  localparam int  HISTORY        = 1024;
  localparam real RESOLVE_NS     = 0.05;

  localparam int  CONTROL        = 'h00;
  localparam int  STATUS         = 'h04;
  localparam int  IRQ_STATUS     = 'h08;
  localparam int  IRQ_ENABLE     = 'h0C;
  localparam int  STREAM_BASE    = 'h10;
  localparam int  SIZE_BASE      = 'h14;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  int idle_cycles;
  int lite_phase;
  int resolve_seed;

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
  string not_run;

  initial begin
    errors           = 0;
    checks           = 0;
    checked_edges    = 0;
    settled_edge     = -1;
    release_edge     = -1;
    checking         = 1'b0;
    power_up_unknown = 1'b0;
    read_pending     = 1'b0;
    not_run          = "";
  end

  task automatic report(input string line);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("four-state: %s", line);
  endtask

  task automatic fail(input string name, input string what);
    report($sformatf("%s %s after edge %0d", name, what, edge_count));
  endtask

  // A case whose traffic never reached the state that it needs has tested
  // nothing, so the run ends in an error rather than a pass
  task automatic cannot_run(input string name, input string why);
    not_run = $sformatf("%s did not run, %s", name, why);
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

  // --------------------------------------------------------------------------
  // Power-up
  // --------------------------------------------------------------------------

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

  // --------------------------------------------------------------------------
  // In traffic
  // --------------------------------------------------------------------------

  // An output is reported when it turns unknown and counted in every cycle
  // that it stays so
  bit [31:0] was_unknown;
  bit        traffic;

  initial begin
    was_unknown = '0;
    traffic     = 1'b0;
  end

  task automatic watch(input int index, input string name, input bit unknown);
    checks++;
    if (unknown && was_unknown[index])
      errors++;
    else if (unknown)
      fail(name, "unknown");
    was_unknown[index] = unknown;
  endtask

  always @(negedge clk) begin
    if (traffic) begin
      watch(0,  "fill_ready",   $isunknown(fill_ready));
      watch(1,  "axi_awvalid",  $isunknown(axi_awvalid));
      watch(2,  "axi_wvalid",   $isunknown(axi_wvalid));
      watch(3,  "axi_bready",   $isunknown(axi_bready));
      watch(4,  "lite_awready", $isunknown(lite_awready));
      watch(5,  "lite_wready",  $isunknown(lite_wready));
      watch(6,  "lite_bvalid",  $isunknown(lite_bvalid));
      watch(7,  "lite_arready", $isunknown(lite_arready));
      watch(8,  "lite_rvalid",  $isunknown(lite_rvalid));
      watch(9,  "lite_irq",     $isunknown(lite_irq));
      watch(10, "scan_out",     $isunknown(scan_out));

      // Payloads under a high valid
      watch(11, "axi_awaddr",   axi_awvalid === 1'b1 && $isunknown(axi_awaddr));
      watch(12, "axi_awlen",    axi_awvalid === 1'b1 && $isunknown(axi_awlen));
      watch(13, "axi_wdata",    axi_wvalid === 1'b1 && $isunknown(axi_wdata));
      watch(14, "axi_wstrb",    axi_wvalid === 1'b1 && $isunknown(axi_wstrb));
      watch(15, "axi_wlast",    axi_wvalid === 1'b1 && $isunknown(axi_wlast));
      watch(16, "lite_bresp",   lite_bvalid === 1'b1 && $isunknown(lite_bresp));
      watch(17, "lite_rdata",   lite_rvalid === 1'b1 && $isunknown(lite_rdata));
      watch(18, "lite_rresp",   lite_rvalid === 1'b1 && $isunknown(lite_rresp));
    end
  end

  // ==========================================================================
  // Register access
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

  task automatic write_register(input int offset, input logic [31:0] data);
    bit         address_seen;
    bit         data_seen;
    bit         seen;
    logic [1:0] response;
    string      name;

    name = $sformatf("write of 0x%02x", 8'(offset));

    @(negedge clk);
    lite_awvalid = 1'b1;
    lite_awaddr  = LITE_ADDRESS_BITS'(offset);
    lite_wvalid  = 1'b1;
    lite_wdata   = data;
    lite_wstrb   = '1;
    address_seen = 1'b0;
    data_seen    = 1'b0;
    for (int cycle = 0; cycle < READ_WAIT && !(address_seen && data_seen); cycle++) begin
      @(posedge clk);
      if (clk_lite_en) begin
        address_seen |= lite_awvalid && lite_awready === 1'b1;
        data_seen    |= lite_wvalid && lite_wready === 1'b1;
      end
      @(negedge clk);
      if (address_seen) begin
        lite_awvalid = 1'b0;
        lite_awaddr  = 'x;
      end
      if (data_seen) begin
        lite_wvalid = 1'b0;
        lite_wdata  = 'x;
        lite_wstrb  = 'x;
      end
    end
    if (!(address_seen && data_seen)) begin
      fail(name, "never taken");
      return;
    end

    seen = 1'b0;
    for (int cycle = 0; cycle < READ_WAIT && !seen; cycle++) begin
      @(posedge clk);
      seen = clk_lite_en && lite_bvalid === 1'b1;
    end
    response = lite_bresp;
    checks++;
    if (!seen)
      fail("lite_bvalid", "never high");
    else if (response !== OKAY)
      fail(name, $sformatf("answered %b, not OKAY", response));
  endtask

  // ==========================================================================
  // Resolving first stage
  // ==========================================================================

  // Once armed, a first stage that samples its pin falling holds X for one
  // cycle, and a second stage that samples X takes a random value. The
  // flops are written just after the edge, once the kit model has updated
  // them.
  bit    resolving;
  int    resolutions;
  string resolved;
  int    core_entry_edge;
  int    core_release_edge;
  int    lite_entry_edge;
  int    lite_release_edge;

  initial begin
    resolving         = 1'b0;
    resolutions       = 0;
    resolved          = "";
    core_entry_edge   = -1;
    core_release_edge = -1;
    lite_entry_edge   = -1;
    lite_release_edge = -1;
  end

  // The low bits of $random follow the seed closely, so a middle bit is
  // used. A design that keeps feeding X to a second stage would list
  // thousands of values, so only the first few are kept.
  localparam int RESOLUTIONS_LISTED = 4;

  function automatic logic resolve(input string name);
    int   draw;
    logic value;
    draw  = $random(resolve_seed);
    value = draw[16];
    resolutions++;
    if (resolutions <= RESOLUTIONS_LISTED)
      resolved = {resolved, resolved == "" ? "" : ", ", $sformatf("%s %0d", name, value)};
    return value;
  endfunction

  always @(posedge clk) begin : core_first_stage
    logic sampled;
    logic held;
    sampled = dut.\core_reset_sync.stage_0 .D;
    held    = dut.\core_reset_sync.stage_0 .Q;
    #(RESOLVE_NS);
    if (resolving && sampled === 1'b0 && held === 1'b1) begin
      dut.\core_reset_sync.stage_0 .Q = 1'bx;
      core_entry_edge = edge_count;
    end
    if (resolving && sampled === 1'b1 && held === 1'b0)
      core_release_edge = edge_count;
  end

  always @(posedge dut.\lite_reset_sync.stage_0 .CLK) begin : lite_first_stage
    logic sampled;
    logic held;
    sampled = dut.\lite_reset_sync.stage_0 .D;
    held    = dut.\lite_reset_sync.stage_0 .Q;
    #(RESOLVE_NS);
    if (resolving && sampled === 1'b0 && held === 1'b1) begin
      dut.\lite_reset_sync.stage_0 .Q = 1'bx;
      lite_entry_edge = edge_count;
    end
    if (resolving && sampled === 1'b1 && held === 1'b0)
      lite_release_edge = edge_count;
  end

  always @(posedge clk) begin : core_second_stage
    logic sampled;
    sampled = dut.\core_reset_sync.stage_1 .D;
    #(RESOLVE_NS);
    if (resolving && $isunknown(sampled))
      dut.\core_reset_sync.stage_1 .Q = resolve("core");
  end

  always @(posedge dut.\lite_reset_sync.stage_1 .CLK) begin : lite_second_stage
    logic sampled;
    sampled = dut.\lite_reset_sync.stage_1 .D;
    #(RESOLVE_NS);
    if (resolving && $isunknown(sampled))
      dut.\lite_reset_sync.stage_1 .Q = resolve("lite");
  end

  // ==========================================================================
  // Fill source
  // ==========================================================================

  // A beat is offered in every cycle and held until it is taken. The first
  // chunk is closed early, so that its bursts go out while the next chunk
  // fills.
  bit fill_on;
  bit fill_taken;
  int fill_beats;

  initial begin
    fill_on    = 1'b0;
    fill_taken = 1'b0;
    fill_beats = 0;
  end

  always @(posedge clk) begin
    fill_taken = fill_valid === 1'b1 && fill_ready === 1'b1;
    if (fill_taken)
      fill_beats++;
  end

  always @(negedge clk)
    if (fill_on && (fill_valid !== 1'b1 || fill_taken)) begin
      fill_valid <= 1'b1;
      fill_data  <= {$urandom, $urandom};
      fill_keep  <= 2'(1 + $urandom % 3);
      fill_last  <= (fill_beats == FIRST_CHUNK - 1);
    end

  // ==========================================================================
  // AXI4 slave
  // ==========================================================================

  // Addresses and responses wait a random number of cycles, so that bursts
  // stay in flight. W beats are taken in every cycle, so that the strobes
  // of a burst show the master's reset state in every cycle.
  localparam int LENGTHS = 64;

  bit         slave_on;
  bit         response_taken;
  int         addresses_taken;
  int         bursts_written;
  int         responses_taken;
  int         burst_beats;
  logic [7:0] burst_length [LENGTHS];

  initial begin
    slave_on        = 1'b0;
    response_taken  = 1'b0;
    addresses_taken = 0;
    bursts_written  = 0;
    responses_taken = 0;
    burst_beats     = 0;
  end

  always @(posedge clk) begin
    if (axi_awvalid === 1'b1 && axi_awready) begin
      burst_length[addresses_taken % LENGTHS] = axi_awlen;
      addresses_taken++;
    end
    if (axi_wvalid === 1'b1 && axi_wready) begin
      burst_beats++;
      if (axi_wlast === 1'b1) begin
        bursts_written++;
        burst_beats = 0;
      end
    end
    response_taken = axi_bvalid && axi_bready === 1'b1;
    if (response_taken)
      responses_taken++;
  end

  // The W beat on the channel is the second of a full burst whose address
  // is taken
  function automatic bit full_burst_starts();
    return axi_wvalid === 1'b1 && burst_beats == 1 && addresses_taken > bursts_written
           && burst_length[bursts_written % LENGTHS] == 8'(BURST_BEATS - 1);
  endfunction

  always @(negedge clk)
    if (slave_on) begin
      axi_awready <= ($urandom % 3 == 0);
      axi_wready  <= 1'b1;
      axi_bresp   <= OKAY;
      if (!axi_bvalid || response_taken)
        axi_bvalid <= (responses_taken < addresses_taken) && (responses_taken < bursts_written)
                      && ($urandom % 2 == 0);
    end

  // ==========================================================================
  // Lite source
  // ==========================================================================

  // STATUS is read back to back, and IRQ_STATUS written with zeros back to
  // back while writes are on, which clears no bit. A valid that is switched
  // off still waits for its handshake.
  bit lite_reads_on;
  bit lite_writes_on;
  bit lite_address_taken;
  bit lite_data_taken;
  bit lite_read_taken;

  initial begin
    lite_reads_on  = 1'b0;
    lite_writes_on = 1'b0;
  end

  always @(posedge clk) begin
    lite_address_taken = clk_lite_en && lite_awvalid === 1'b1 && lite_awready === 1'b1;
    lite_data_taken    = clk_lite_en && lite_wvalid === 1'b1 && lite_wready === 1'b1;
    lite_read_taken    = clk_lite_en && lite_arvalid === 1'b1 && lite_arready === 1'b1;
  end

  always @(negedge clk) begin
    if (lite_reads_on) begin
      lite_arvalid <= 1'b1;
      lite_araddr  <= LITE_ADDRESS_BITS'(STATUS);
    end else if (lite_read_taken) begin
      lite_arvalid <= 1'b0;
      lite_araddr  <= 'x;
    end

    if (lite_writes_on) begin
      lite_awvalid <= 1'b1;
      lite_awaddr  <= LITE_ADDRESS_BITS'(IRQ_STATUS);
      lite_wvalid  <= 1'b1;
      lite_wdata   <= '0;
      lite_wstrb   <= '1;
    end else begin
      if (lite_address_taken) begin
        lite_awvalid <= 1'b0;
        lite_awaddr  <= 'x;
      end
      if (lite_data_taken) begin
        lite_wvalid <= 1'b0;
        lite_wdata  <= 'x;
        lite_wstrb  <= 'x;
      end
    end
  end

  task automatic wait_lite_idle();
    for (int cycle = 0; cycle < LEAVE_WAIT; cycle++) begin
      @(negedge clk);
      if (!lite_arvalid && !lite_awvalid && !lite_wvalid)
        return;
    end
    fail("lite source", "still waiting for a handshake");
  endtask

  // ==========================================================================
  // Port history
  // ==========================================================================

  // Slot n % HISTORY holds the outputs as they stand after edge n and the
  // handshakes taken at edge n. It also holds the core's reset state for
  // the cycle after edge n as the lite port reports it (z where no access
  // sampled that cycle): STATUS.CORE_RESET from a read taken at edge n + 1,
  // and SLVERR or OKAY for a write to a core-owned register taken at edge n
  // (interface, section 7.4).
  logic       fill_ready_after [HISTORY];
  logic       awvalid_after    [HISTORY];
  logic       wvalid_after     [HISTORY];
  logic       strobes_clear    [HISTORY];
  bit         beat_taken_at    [HISTORY];
  logic       lite_irq_after   [HISTORY];
  logic       core_reset_read  [HISTORY];
  logic       core_reset_write [HISTORY];
  bit         fill_taken_at    [HISTORY];
  bit         address_taken_at [HISTORY];
  bit         lite_edge_at     [HISTORY];
  bit   [4:0] lite_taken_at    [HISTORY];
  int         status_edge;
  int         status_reads;
  int         write_edge;
  int         core_writes;
  bit         write_address_held;
  bit         write_data_held;
  bit         write_to_core;
  int         lite_handshakes;
  int         core_leave_edge;

  initial begin
    status_edge        = -1;
    status_reads       = 0;
    write_edge         = -1;
    core_writes        = 0;
    write_address_held = 1'b0;
    write_data_held    = 1'b0;
    write_to_core      = 1'b0;
    lite_handshakes    = 0;
    core_leave_edge    = -1;
  end

  // The first cycle after the release of rst_n that an access finds out
  // of reset
  task automatic note_core_state(input int sampled, input logic in_reset);
    if (in_reset === 1'b0 && core_release_edge >= 0 && sampled > core_release_edge
        && (core_leave_edge < 0 || sampled < core_leave_edge))
      core_leave_edge = sampled;
  endtask

  always @(posedge clk) begin : history
    int last;
    int next;

    last = edge_count % HISTORY;
    next = (edge_count + 1) % HISTORY;

    fill_ready_after[last] = fill_ready;
    awvalid_after[last]    = axi_awvalid;
    wvalid_after[last]     = axi_wvalid;
    strobes_clear[last]    = (axi_wstrb === '0);
    lite_irq_after[last]   = lite_irq;
    core_reset_read[next]  = 1'bz;
    core_reset_write[next] = 1'bz;

    fill_taken_at[next]    = fill_valid === 1'b1 && fill_ready === 1'b1;
    address_taken_at[next] = axi_awvalid === 1'b1 && axi_awready === 1'b1;
    beat_taken_at[next]    = axi_wvalid === 1'b1 && axi_wready === 1'b1;
    lite_edge_at[next]     = clk_lite_en === 1'b1;
    lite_taken_at[next]    = '0;

    if (clk_lite_en === 1'b1) begin
      lite_taken_at[next] = {lite_bvalid === 1'b1 && lite_bready,
                             lite_rvalid === 1'b1 && lite_rready,
                             lite_arvalid === 1'b1 && lite_arready === 1'b1,
                             lite_wvalid === 1'b1 && lite_wready === 1'b1,
                             lite_awvalid === 1'b1 && lite_awready === 1'b1};
      if (lite_taken_at[next] != '0)
        lite_handshakes++;

      // Reads
      if (lite_taken_at[next][3] && status_edge >= 0) begin
        core_reset_read[status_edge % HISTORY] = lite_rdata[3];
        note_core_state(status_edge, lite_rdata[3]);
        status_reads++;
      end
      if (lite_taken_at[next][2])
        status_edge = (lite_araddr == STATUS) ? edge_count : -1;

      // Writes, answered before the next one is taken
      if (lite_taken_at[next][4] && write_edge >= 0) begin
        core_reset_write[write_edge % HISTORY] = (lite_bresp == SLVERR);
        note_core_state(write_edge, lite_bresp == SLVERR);
        core_writes++;
        write_edge = -1;
      end
      if (lite_taken_at[next][0]) begin
        write_address_held = 1'b1;
        write_to_core      = (lite_awaddr == CONTROL) || (lite_awaddr == IRQ_STATUS);
      end
      if (lite_taken_at[next][1])
        write_data_held = 1'b1;
      if (write_address_held && write_data_held) begin
        write_edge         = write_to_core ? edge_count + 1 : -1;
        write_address_held = 1'b0;
        write_data_held    = 1'b0;
      end
    end
  end

  function automatic string lite_channels(input bit [4:0] taken);
    string names;
    names = "";
    if (taken[0]) names = {names, " AW"};
    if (taken[1]) names = {names, " W"};
    if (taken[2]) names = {names, " AR"};
    if (taken[3]) names = {names, " R"};
    if (taken[4]) names = {names, " B"};
    return names.substr(1, names.len() - 1);
  endfunction

  // ==========================================================================
  // Core reset entry
  // ==========================================================================

  // The core is in reset from the first edge after which the design shows
  // it (interface, sections 6.2, 7.1, 7.3 and 7.4): fill_ready low, a read
  // of STATUS.CORE_RESET set, a write to a core-owned register answered
  // SLVERR, or a new W beat with all strobes clear. It stays in reset at
  // least up to the last cycle that an access finds in reset before the
  // first that finds it out. In between, no beat may be taken, no address
  // raised, and every sample must show the reset. An address raised
  // before the entry may still be taken (section 7.3).
  int core_reset_edge;
  int core_reset_last;

  // A W beat presented at edge n + 1 was loaded with the reset state of
  // the cycle after edge n
  function automatic logic strobe_sample(input int n);
    int slot;
    slot = (n + 1) % HISTORY;
    if (wvalid_after[slot] !== 1'b1)
      return 1'bz;
    if (wvalid_after[n % HISTORY] === 1'b1 && !beat_taken_at[slot])
      return 1'bz;
    return strobes_clear[slot];
  endfunction

  function automatic bit shown_in_reset(input int n);
    int slot;
    slot = n % HISTORY;
    return fill_ready_after[slot] === 1'b0 || core_reset_read[slot] === 1'b1
           || core_reset_write[slot] === 1'b1 || strobe_sample(n) === 1'b1;
  endfunction

  task automatic expect_sample(input string what, input logic sample, input logic in_reset,
                               input int n, input string since);
    if (sample === 1'bz)
      return;
    checks++;
    if (sample !== in_reset)
      report($sformatf("%s %s the cycle after edge %0d, %s", what,
                       sample === 1'b1 ? "shows reset in" : sample === 1'b0 ? "shows no reset in" : "is unknown in",
                       n, since));
  endtask

  task automatic judge_core();
    int    entry;
    int    last;
    int    slot;
    string since;

    entry = -1;
    for (int n = core_entry_edge; n <= core_release_edge && entry < 0; n++)
      if (shown_in_reset(n))
        entry = n;
    core_reset_edge = entry;
    checks++;
    if (entry < 0) begin
      report($sformatf("core reset not shown at the ports from edge %0d to edge %0d",
                       core_entry_edge, core_release_edge));
      return;
    end

    last = core_release_edge;
    for (int n = core_release_edge + 1; n < core_leave_edge; n++) begin
      slot = n % HISTORY;
      if (core_reset_read[slot] === 1'b1 || core_reset_write[slot] === 1'b1)
        last = n;
    end
    core_reset_last = last;

    // Out of reset before the pin was sampled
    since = $sformatf("before rst_n was sampled low at edge %0d", core_entry_edge);
    for (int n = core_entry_edge - BEFORE_ENTRY; n < core_entry_edge; n++) begin
      slot = n % HISTORY;
      expect_sample("STATUS.CORE_RESET", core_reset_read[slot], 1'b0, n, since);
      expect_sample("answer to a core write", core_reset_write[slot], 1'b0, n, since);
      expect_sample("W beat", strobe_sample(n), 1'b0, n, since);
    end

    // In reset
    since = $sformatf("core in reset from edge %0d", entry);
    for (int n = entry; n <= last; n++) begin
      slot = n % HISTORY;
      expect_sample("STATUS.CORE_RESET", core_reset_read[slot], 1'b1, n, since);
      expect_sample("answer to a core write", core_reset_write[slot], 1'b1, n, since);
      expect_sample("W beat", strobe_sample(n), 1'b1, n, since);
    end
    for (int n = entry + 1; n <= last; n++) begin
      slot = n % HISTORY;
      checks += 2;
      if (fill_taken_at[slot])
        report($sformatf("fill beat taken at edge %0d, %s", n, since));
      if (awvalid_after[slot] === 1'b1
          && (awvalid_after[(n - 1) % HISTORY] !== 1'b1 || address_taken_at[slot]))
        report($sformatf("axi_awvalid raised for a new burst at edge %0d, %s", n, since));
    end
  endtask

  task automatic core_entry();
    int cycles;
    int beats;
    int in_flight;

    write_register(STREAM_BASE, 32'h0010_0000);
    write_register(SIZE_BASE, 32'h0020_0000);
    write_register(CONTROL, 32'd1);

    traffic        = 1'b1;
    resolving      = 1'b1;
    slave_on       = 1'b1;
    fill_on        = 1'b1;
    lite_reads_on  = 1'b1;
    lite_writes_on = 1'b1;

    // rst_n falls while beats are taken and a full burst goes out
    cycles = 0;
    do begin
      @(negedge clk);
      cycles++;
      in_flight = addresses_taken - responses_taken + (axi_awvalid === 1'b1);
    end while (cycles < TRAFFIC_WAIT && !(fill_ready === 1'b1 && full_burst_starts()));
    if (cycles >= TRAFFIC_WAIT) begin
      cannot_run("core reset entry", "no burst in flight while beats were taken");
      return;
    end
    beats = fill_beats;
    rst_n = 1'b0;
    repeat (CORE_LOW) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (core_entry_edge < 0 || core_release_edge < 0) begin
      cannot_run("core reset entry", "stage_0 of core_reset_sync never saw rst_n fall and rise");
      return;
    end

    // The core leaves reset once the master holds nothing. Accesses still
    // open are answered before the judgement.
    cycles = 0;
    while (cycles < LEAVE_WAIT && core_leave_edge < 0) begin
      @(negedge clk);
      cycles++;
    end
    repeat (8) @(negedge clk);
    if (core_leave_edge < 0) begin
      fail("core reset", "not left after the release");
      core_leave_edge = edge_count;
    end
    if (core_leave_edge - core_entry_edge + BEFORE_ENTRY >= HISTORY) begin
      fail("core reset", "longer than the history");
      return;
    end
    judge_core();

    lite_reads_on  = 1'b0;
    lite_writes_on = 1'b0;
    wait_lite_idle();
    read_register(CONTROL);

    $display("four-state: case core reset, rst_n sampled low at edge %0d, in reset from edge %0d to at least edge %0d, beats taken %0d, bursts in flight %0d, STATUS reads %0d, core writes %0d",
             core_entry_edge, core_reset_edge, core_reset_last, beats, in_flight, status_reads, core_writes);
  endtask

  // ==========================================================================
  // Lite reset entry
  // ==========================================================================

  // The lite domain is in reset from the first lite edge after which
  // lite_irq falls, which it does only by the lite reset while IRQ_STATUS
  // and IRQ_ENABLE hold a common bit (interface, sections 6.2 and 7.2).
  // From the next lite edge up to the edge that samples rst_lite_n high
  // again, no handshake may be taken on any lite channel, and lite_irq
  // stays low.
  int lite_reset_edge;
  int lite_taken_before;

  task automatic judge_lite();
    int entry;
    int taken;
    int slot;

    if (lite_irq_after[(lite_entry_edge - 1) % HISTORY] !== 1'b1) begin
      cannot_run("lite reset entry", "lite_irq low before the entry");
      return;
    end
    taken = 0;
    for (int n = lite_entry_edge - BEFORE_ENTRY; n <= lite_entry_edge; n++)
      taken += (lite_taken_at[n % HISTORY] != '0);
    lite_taken_before = taken;
    if (taken == 0) begin
      cannot_run("lite reset entry", "no lite handshake before the entry");
      return;
    end

    entry = -1;
    for (int n = lite_entry_edge; n < lite_release_edge && entry < 0; n++) begin
      slot = n % HISTORY;
      if (lite_edge_at[slot] && lite_irq_after[slot] === 1'b0)
        entry = n;
    end
    lite_reset_edge = entry;
    checks++;
    if (entry < 0) begin
      report($sformatf("lite reset not shown by lite_irq from edge %0d to edge %0d",
                       lite_entry_edge, lite_release_edge));
      return;
    end

    for (int n = entry + 1; n <= lite_release_edge; n++) begin
      slot = n % HISTORY;
      checks += 2;
      if (lite_taken_at[slot] != '0)
        report($sformatf("lite %s handshake at edge %0d, lite domain in reset from edge %0d",
                         lite_channels(lite_taken_at[slot]), n, entry));
      if (lite_irq_after[slot] !== 1'b0 && n < lite_release_edge)
        report($sformatf("lite_irq %b after edge %0d, lite domain in reset from edge %0d",
                         lite_irq_after[slot], n, entry));
    end
  endtask

  task automatic lite_entry();
    int cycles;
    int handshakes;

    write_register(CONTROL, 32'd1);
    write_register(IRQ_ENABLE, 32'hF);

    // A beat of the new chunk sets IRQ_STATUS.CHUNK_STARTED
    cycles = 0;
    while (cycles < TRAFFIC_WAIT && lite_irq !== 1'b1) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= TRAFFIC_WAIT) begin
      cannot_run("lite reset entry", "lite_irq never rose");
      return;
    end

    // Traffic stops just before the entry, so that every ready is high
    // when rst_lite_n falls. Each channel is offered a transfer again from
    // the first cycle that lite_irq shows the reset, and a ready that the
    // reset misses takes it.
    lite_reads_on  = 1'b1;
    lite_writes_on = 1'b1;
    repeat (BEFORE_ENTRY / 2 + $urandom % 4) @(negedge clk);
    lite_reads_on  = 1'b0;
    lite_writes_on = 1'b0;
    cycles = 0;
    while (cycles < READ_WAIT && !(lite_arready === 1'b1 && lite_awready === 1'b1 && lite_wready === 1'b1)) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= READ_WAIT) begin
      cannot_run("lite reset entry", "the lite slave never came idle");
      return;
    end

    rst_lite_n = 1'b0;
    for (int cycle = 0; cycle < LITE_LOW; cycle++) begin
      @(negedge clk);
      if (lite_irq === 1'b0) begin
        lite_reads_on  = 1'b1;
        lite_writes_on = 1'b1;
      end
    end
    rst_lite_n     = 1'b1;
    lite_reads_on  = 1'b1;
    lite_writes_on = 1'b1;

    repeat (8) @(negedge clk);
    if (lite_entry_edge < 0 || lite_release_edge < 0) begin
      cannot_run("lite reset entry", "stage_0 of lite_reset_sync never saw rst_lite_n fall and rise");
      return;
    end
    judge_lite();

    // The slave answers again, and the lite-owned registers hold their
    // reset values
    handshakes = lite_handshakes;
    cycles = 0;
    while (cycles < LEAVE_WAIT && lite_handshakes < handshakes + 4) begin
      @(negedge clk);
      cycles++;
    end
    if (cycles >= LEAVE_WAIT)
      fail("lite slave", "silent after the release");
    lite_reads_on  = 1'b0;
    lite_writes_on = 1'b0;
    wait_lite_idle();
    for (int offset = IRQ_ENABLE; offset <= SIZE_BASE; offset += 4)
      read_register(offset);

    $display("four-state: case lite reset, rst_lite_n sampled low at edge %0d, in reset from edge %0d, handshakes at %0d of the %0d edges before it",
             lite_entry_edge, lite_reset_edge, lite_taken_before, BEFORE_ENTRY + 1);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("idle_cycles=%d", idle_cycles))
      idle_cycles = 400;
    if (!$value$plusargs("resolve_seed=%d", resolve_seed))
      resolve_seed = 1;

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
    checking = 1'b0;

    if (!power_up_unknown)
      fail("power-up state", "known before the resets acted, so the state did not start unknown");
    if (settled_edge < 0)
      fail("reset", "never reached both synchronizers");

    // Reset entries in traffic, the lite one after the core is back
    core_entry();
    if (not_run == "")
      lite_entry();
    traffic = 1'b0;

    if (resolutions == 0)
      resolved = "none";
    else if (resolutions > RESOLUTIONS_LISTED)
      resolved = $sformatf("%s and %0d more", resolved, resolutions - RESOLUTIONS_LISTED);
    $display("four-state: lite phase %0d, resets settled after edge %0d, released after edge %0d, %0d edges and %0d checks, second stages resolved %s",
             lite_phase, settled_edge, release_edge, checked_edges, checks, resolved);
    if (not_run != "")
      $display("four-state: ERROR, %s", not_run);
    if (errors != 0) begin
      $display("four-state: FAIL, %0d errors", errors);
      $fatal(1);
    end
    if (not_run != "")
      $fatal(1);
    $display("four-state: PASS");
    $finish;
  end

  initial begin
    wait (idle_cycles > 0);
    #(PERIOD_NS * (RESET_CYCLES + idle_cycles + 2 * READ_WAIT * (UNMAPPED / 4 + 1)
                   + 2 * (TRAFFIC_WAIT + 2 * LEAVE_WAIT + 24 * READ_WAIT) + 100));
    fail("run", "timed out");
    $fatal(1);
  end

endmodule
