// ============================================================================
// axi_slave_model.sv : AXI4 write slave with stalls and error responses
// ============================================================================

module axi_slave_model (
  input  logic        clk,
  input  logic        clear,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic        axi_wlast,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,

  // Behaviour, set by the test
  input  int          address_ready_percent,
  input  int          data_ready_percent,
  input  logic        address_hold,
  input  logic        data_hold,
  input  logic        response_hold,
  input  int          response_delay_max,
  input  int          response_latency,
  input  int          slverr_percent,
  input  int          decerr_percent,
  input  int          exokay_percent,

  output int          error_count
);

  timeunit 1ns;
  timeprecision 1ps;

  // W bursts may run ahead of their addresses by this many
  localparam int DATA_LEAD_LIMIT = 4;

  int  address_count;
  int  data_done_count;
  int  response_count;
  int  delay_left;
  bit  response_taken;

  // With a response latency, each burst is answered that many edges after
  // its last W beat, in order, however many are outstanding
  int  edge_count;
  int  response_due[$];

  initial begin
    axi_awready     = 0;
    axi_wready      = 0;
    axi_bvalid      = 0;
    axi_bresp       = 0;
    address_count   = 0;
    data_done_count = 0;
    response_count  = 0;
    error_count     = 0;
    delay_left      = -1;
    response_taken  = 0;
    edge_count      = 0;
  end

  // Handshakes
  always @(posedge clk) begin
    edge_count++;
    if (clear) begin
      address_count   = 0;
      data_done_count = 0;
      response_count  = 0;
      response_taken  = 0;
      response_due.delete();
    end else begin
      if (axi_awvalid && axi_awready)
        address_count++;
      if (axi_wvalid && axi_wready && axi_wlast) begin
        data_done_count++;
        response_due.push_back(edge_count + response_latency);
      end
      if (axi_bvalid && axi_bready) begin
        response_count++;
        response_taken = 1;
        if (axi_bresp[1])
          error_count++;
      end
    end
  end

  // Ready and response drive
  always @(negedge clk) begin
    int roll;

    if (clear) begin
      axi_awready = 0;
      axi_wready  = 0;
      axi_bvalid  = 0;
      axi_bresp   = 0;
      delay_left  = -1;
    end else begin
      axi_awready = !address_hold && ($urandom_range(99) < address_ready_percent);
      axi_wready  = !data_hold && (data_done_count < address_count + DATA_LEAD_LIMIT) &&
                    ($urandom_range(99) < data_ready_percent);

      if (response_taken) begin
        axi_bvalid     = 0;
        response_taken = 0;
        delay_left     = -1;
        if (response_due.size() > 0)
          void'(response_due.pop_front());
      end
      if (!axi_bvalid && !response_hold &&
          (address_count < data_done_count ? address_count : data_done_count) > response_count) begin
        if (response_latency > 0)
          delay_left = (response_due[0] > edge_count) ? response_due[0] - edge_count : 0;
        else if (delay_left < 0)
          delay_left = $urandom_range(response_delay_max);
        if (delay_left == 0) begin
          roll = $urandom_range(99);
          axi_bvalid = 1;
          if (roll < slverr_percent)
            axi_bresp = 2'b10;
          else if (roll < slverr_percent + decerr_percent)
            axi_bresp = 2'b11;
          else if (roll < slverr_percent + decerr_percent + exokay_percent)
            axi_bresp = 2'b01;
          else
            axi_bresp = 2'b00;
        end else begin
          delay_left--;
        end
      end
    end
  end

endmodule
