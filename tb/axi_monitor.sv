// ============================================================================
// axi_monitor.sv : AXI4 write master protocol rules
// ============================================================================

module axi_monitor
  import compactor_pkg::*;
  import bench_report::*;
(
  input logic        clk,
  input logic        active,
  input logic        core_reset,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [31:0] axi_awaddr,
  input logic [7:0]  axi_awlen,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [127:0] axi_wdata,
  input logic [15:0] axi_wstrb,
  input logic        axi_wlast,
  input logic        axi_bvalid,
  input logic        axi_bready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int OUTSTANDING_LIMIT = 4;

  // Previous cycle
  logic         previous_awvalid;
  logic         previous_awready;
  logic [31:0]  previous_awaddr;
  logic [7:0]   previous_awlen;
  logic         previous_wvalid;
  logic         previous_wready;
  logic [127:0] previous_wdata;
  logic [15:0]  previous_wstrb;
  logic         previous_wlast;

  // Burst bookkeeping
  int address_lengths[$];
  int data_lengths[$];
  int data_beats;
  int outstanding;
  bit beat_from_reset;

  initial begin
    previous_awvalid = 0;
    previous_awready = 0;
    previous_wvalid  = 0;
    previous_wready  = 0;
    data_beats       = 0;
    outstanding      = 0;
    beat_from_reset  = 0;
  end

  always @(posedge clk) begin
    bit address_waiting;
    bit data_waiting;

    if (!active) begin
      address_lengths.delete();
      data_lengths.delete();
      data_beats       = 0;
      outstanding      = 0;
      beat_from_reset  = 0;
      previous_awvalid = 0;
      previous_wvalid  = 0;
    end else begin
      address_waiting = previous_awvalid && !previous_awready;
      data_waiting    = previous_wvalid && !previous_wready;

      // Address channel
      if (address_waiting) begin
        check(axi_awvalid === 1'b1, "AWVALID fell before AWREADY");
        check(axi_awaddr === previous_awaddr && axi_awlen === previous_awlen,
              "AW payload changed while waiting for AWREADY");
      end
      if (axi_awvalid && !address_waiting && core_reset)
        fail($sformatf("new burst at 0x%08h while the core is in reset", axi_awaddr));
      if (axi_awvalid) begin
        check(axi_awaddr[7:0] == 8'h00, $sformatf("AWADDR 0x%08h not a multiple of 256", axi_awaddr));
        check(axi_awlen < BURST_BEATS, $sformatf("AWLEN %0d above 15", axi_awlen));
        check(int'(axi_awaddr[11:0]) + (int'(axi_awlen) + 1) * 16 <= 4096,
              $sformatf("burst at 0x%08h, AWLEN %0d, crosses 4 KB", axi_awaddr, axi_awlen));
      end
      if (axi_awvalid && axi_awready) begin
        address_lengths.push_back(int'(axi_awlen) + 1);
        outstanding++;
        check(outstanding <= OUTSTANDING_LIMIT,
              $sformatf("%0d bursts outstanding", outstanding));
      end

      // Data channel
      if (data_waiting) begin
        check(axi_wvalid === 1'b1, "WVALID fell before WREADY");
        check(axi_wdata === previous_wdata && axi_wstrb === previous_wstrb && axi_wlast === previous_wlast,
              "W payload changed while waiting for WREADY");
      end
      if (axi_wvalid && !data_waiting)
        beat_from_reset = core_reset;
      if (axi_wvalid && axi_wready) begin
        data_beats++;
        if (beat_from_reset)
          check(axi_wstrb == 16'h0000, $sformatf("W beat with strobes 0x%04h sent in core reset", axi_wstrb));
        if (data_lengths.size() == 0 && address_lengths.size() > 0) begin
          check(data_beats <= address_lengths[0],
                $sformatf("W burst runs past AWLEN (%0d beats)", address_lengths[0]));
          check(axi_wlast == (data_beats == address_lengths[0]),
                $sformatf("WLAST %0d on beat %0d of a %0d-beat burst", axi_wlast, data_beats, address_lengths[0]));
        end
        if (axi_wlast) begin
          data_lengths.push_back(data_beats);
          data_beats = 0;
        end
      end
      while (address_lengths.size() > 0 && data_lengths.size() > 0) begin
        check(address_lengths[0] == data_lengths[0],
              $sformatf("burst of AWLEN+1 = %0d carried %0d W beats", address_lengths[0], data_lengths[0]));
        void'(address_lengths.pop_front());
        void'(data_lengths.pop_front());
      end

      // Responses
      if (axi_bvalid && axi_bready)
        outstanding--;

      previous_awvalid = axi_awvalid;
      previous_awready = axi_awready;
      previous_awaddr  = axi_awaddr;
      previous_awlen   = axi_awlen;
      previous_wvalid  = axi_wvalid;
      previous_wready  = axi_wready;
      previous_wdata   = axi_wdata;
      previous_wstrb   = axi_wstrb;
      previous_wlast   = axi_wlast;
    end
  end

endmodule
