// ============================================================================
// lite_monitor.sv : AXI4-Lite register port protocol rules
// ============================================================================

module lite_monitor
  import bench_report::*;
(
  input logic        clk,
  input logic        lite_edge,
  input logic        lite_reset_entered,
  input logic        lite_reset,
  input logic        lite_awvalid,
  input logic        lite_awready,
  input logic [7:0]  lite_awaddr,
  input logic        lite_wvalid,
  input logic        lite_wready,
  input logic [31:0] lite_wdata,
  input logic [3:0]  lite_wstrb,
  input logic        lite_bvalid,
  input logic        lite_bready,
  input logic [1:0]  lite_bresp,
  input logic        lite_arvalid,
  input logic        lite_arready,
  input logic [7:0]  lite_araddr,
  input logic        lite_rvalid,
  input logic        lite_rready,
  input logic [31:0] lite_rdata,
  input logic [1:0]  lite_rresp,
  input logic        lite_irq
);

  timeunit 1ns;
  timeprecision 1ps;

  // Previous lite cycle
  logic        previous_awvalid;
  logic        previous_awready;
  logic [7:0]  previous_awaddr;
  logic        previous_wvalid;
  logic        previous_wready;
  logic [31:0] previous_wdata;
  logic [3:0]  previous_wstrb;
  logic        previous_arvalid;
  logic        previous_arready;
  logic [7:0]  previous_araddr;
  logic        previous_bvalid;
  logic        previous_bready;
  logic [1:0]  previous_bresp;
  logic        previous_rvalid;
  logic        previous_rready;
  logic [31:0] previous_rdata;
  logic [1:0]  previous_rresp;

  // Transfers waiting for an answer
  int address_count;
  int data_count;
  int writes_pending;
  int reads_pending;

  initial begin
    previous_awvalid = 0;
    previous_wvalid  = 0;
    previous_arvalid = 0;
    previous_bvalid  = 0;
    previous_rvalid  = 0;
    address_count    = 0;
    data_count       = 0;
    writes_pending   = 0;
    reads_pending    = 0;
  end

  always @(posedge clk) if (lite_edge) begin

    // Master side, the bench's own driver
    if (!lite_reset_entered) begin
      if (previous_awvalid && !previous_awready)
        check(lite_awvalid && lite_awaddr === previous_awaddr, "lite AW dropped or changed while waiting");
      if (previous_wvalid && !previous_wready)
        check(lite_wvalid && lite_wdata === previous_wdata && lite_wstrb === previous_wstrb,
              "lite W dropped or changed while waiting");
      if (previous_arvalid && !previous_arready)
        check(lite_arvalid && lite_araddr === previous_araddr, "lite AR dropped or changed while waiting");
    end

    // Slave side
    if (lite_reset) begin
      check(!lite_awready && !lite_wready && !lite_arready, "lite port ready during the lite reset");
      check(!lite_bvalid && !lite_rvalid, "lite response valid during the lite reset");
      check(!lite_irq, "lite_irq high during the lite reset");
      address_count  = 0;
      data_count     = 0;
      writes_pending = 0;
      reads_pending  = 0;
    end else begin
      if (!lite_reset_entered) begin
        if (previous_bvalid && !previous_bready)
          check(lite_bvalid && lite_bresp === previous_bresp, "lite B dropped or changed before BREADY");
        if (previous_rvalid && !previous_rready)
          check(lite_rvalid && lite_rdata === previous_rdata && lite_rresp === previous_rresp,
                "lite R dropped or changed before RREADY");
      end
      if (lite_bvalid)
        check(lite_bresp == 2'b00 || lite_bresp == 2'b10, $sformatf("lite BRESP %0d", lite_bresp));
      if (lite_rvalid)
        check(lite_rresp == 2'b00 || lite_rresp == 2'b10, $sformatf("lite RRESP %0d", lite_rresp));

      if (lite_awvalid && lite_awready)
        address_count++;
      if (lite_wvalid && lite_wready)
        data_count++;
      while (address_count > 0 && data_count > 0) begin
        address_count--;
        data_count--;
        writes_pending++;
      end
      if (lite_arvalid && lite_arready)
        reads_pending++;

      if (lite_bvalid)
        check(writes_pending > 0, "lite BVALID with no write waiting for an answer");
      if (lite_rvalid)
        check(reads_pending > 0, "lite RVALID with no read waiting for an answer");
      if (lite_bvalid && lite_bready) begin
        check(writes_pending > 0, "lite write response without a write");
        writes_pending--;
      end
      if (lite_rvalid && lite_rready) begin
        check(reads_pending > 0, "lite read response without a read");
        reads_pending--;
      end
    end

    previous_awvalid = lite_awvalid;
    previous_awready = lite_awready;
    previous_awaddr  = lite_awaddr;
    previous_wvalid  = lite_wvalid;
    previous_wready  = lite_wready;
    previous_wdata   = lite_wdata;
    previous_wstrb   = lite_wstrb;
    previous_arvalid = lite_arvalid;
    previous_arready = lite_arready;
    previous_araddr  = lite_araddr;
    previous_bvalid  = lite_bvalid;
    previous_bready  = lite_bready;
    previous_bresp   = lite_bresp;
    previous_rvalid  = lite_rvalid;
    previous_rready  = lite_rready;
    previous_rdata   = lite_rdata;
    previous_rresp   = lite_rresp;
  end

endmodule
