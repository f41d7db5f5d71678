// ============================================================================
// crossbar.sv : scatter crossbar between request and delivery lanes
// ============================================================================

module crossbar
  import compactor_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [LANE_COUNT-1:0]                request_valid,
  input  logic [LANE_COUNT*REQUEST_BITS-1:0]   request_data,
  output logic [LANE_COUNT-1:0]                request_credit,

  input  logic [LANE_COUNT-1:0]                inject_valid,
  input  logic [LANE_COUNT*DELIVER_BITS-1:0]   inject_data,

  output logic [LANE_COUNT-1:0]                deliver_valid,
  output logic [LANE_COUNT*DELIVER_BITS-1:0]   deliver_data,

  output logic                                 empty
);

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [LANE_COUNT-1:0][2*BANK_COUNT-1:0] queue_held;
  logic [LANE_COUNT-1:0][BANK_COUNT-1:0]   odd_choice;
  logic [LANE_COUNT-1:0][BANK_COUNT-1:0]   accept;
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0]   target;
  logic [LANE_COUNT-1:0][DELIVER_BITS-1:0] lane_data;
  logic [2*BANK_COUNT-1:0]                 queue_open;

  for (genvar i = 0; i < LANE_COUNT; i++) begin : lane
    lane_buffer buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid[i]),
      .request_data  (request_data[REQUEST_BITS*i +: REQUEST_BITS]),
      .credit        (request_credit[i]),
      .queue_open    (queue_open),
      .accept        (accept[i]),
      .queue_held    (queue_held[i]),
      .odd_choice    (odd_choice[i]),
      .lane_data     (lane_data[i])
    );
  end

  // ==========================================================================
  // Allocator
  // ==========================================================================

  crossbar_allocator allocator (
    .clk        (clk),
    .rst_n      (rst_n),
    .queue_held (queue_held),
    .odd_choice (odd_choice),
    .queue_open (queue_open),
    .accept     (accept),
    .target     (target)
  );

  // ==========================================================================
  // Lane output registers
  // ==========================================================================

  // The lane buffer keeps the chosen entry, this register its delivery port
  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] lane_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_target <= '0;
    end else begin
      lane_target <= target;
    end
  end

  // ==========================================================================
  // Crossbar output registers
  // ==========================================================================

  logic [LANE_COUNT-1:0]                   switched_valid;
  logic [LANE_COUNT-1:0][DELIVER_BITS-1:0] switched_data;
  logic [LANE_COUNT-1:0][DELIVER_BITS-1:0] port_data;
  logic [LANE_COUNT-1:0][DELIVER_BITS-1:0] port_next;

  always_comb begin
    for (int p = 0; p < LANE_COUNT; p++) begin
      switched_valid[p] = 1'b0;
      switched_data[p]  = '0;
      for (int i = 0; i < LANE_COUNT; i++) begin
        switched_valid[p] = switched_valid[p] | lane_target[i][p];
        switched_data[p]  = switched_data[p] | ({DELIVER_BITS{lane_target[i][p]}} & lane_data[i]);
      end
      port_next[p] = switched_data[p]
                   | ({DELIVER_BITS{inject_valid[p]}} & inject_data[DELIVER_BITS*p +: DELIVER_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deliver_valid <= '0;
    end else begin
      deliver_valid <= switched_valid | inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < LANE_COUNT; p++) begin
      if (switched_valid[p] | inject_valid[p]) begin
        port_data[p] <= port_next[p];
      end
    end
  end

  assign deliver_data = port_data;

  // ==========================================================================
  // Empty flag
  // ==========================================================================

  // Set when nothing is held at the next edge: no entry in a lane buffer or
  // lane output register and nothing arriving on a request or inject lane.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty <= 1'b1;
    end else begin
      empty <= ~(|queue_held | |lane_target | |request_valid | |inject_valid);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [LANE_COUNT-1:0][LANE_COUNT-1:0] port_column;

  always_comb begin
    for (int p = 0; p < LANE_COUNT; p++) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        port_column[p][i] = lane_target[i][p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|inject_valid && |switched_valid));
      for (int p = 0; p < LANE_COUNT; p++) begin
        assert ((port_column[p] & (port_column[p] - 1'b1)) == '0);
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        assert ((lane_target[i] & (lane_target[i] - 1'b1)) == '0);
      end
    end
  end

  // Lone entry latency probe
  logic                    probe_written;
  logic                    probe_granted;
  logic                    probe_delivered;
  logic [BANK_BITS-1:0]    probe_bank;
  logic [DELIVER_BITS-1:0] probe_data;
  logic [REQUEST_BITS-1:0] probe_request;
  logic                    probe_start;

  always_comb begin
    probe_request = '0;
    for (int i = 0; i < LANE_COUNT; i++) begin
      probe_request = probe_request | ({REQUEST_BITS{request_valid[i]}} & request_data[REQUEST_BITS*i +: REQUEST_BITS]);
    end
    probe_start = (|request_valid)
               && ((request_valid & (request_valid - 1'b1)) == '0)
               && !(|queue_held)
               && !(|lane_target);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_written   <= 1'b0;
      probe_granted   <= 1'b0;
      probe_delivered <= 1'b0;
    end else begin
      probe_written   <= probe_start;
      probe_granted   <= probe_written && queue_open[{probe_bank, probe_data[0]}];
      probe_delivered <= probe_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_start) begin
      probe_bank <= probe_request[WORD_BITS +: BANK_BITS];
      probe_data <= {probe_request[REQUEST_BITS-1 -: PAIR_BITS], probe_request[WORD_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && probe_delivered) begin
      assert (deliver_valid[2*probe_bank] && port_data[2*probe_bank] == probe_data);
    end
  end

endmodule
