// ============================================================================
// crossbar.sv : scatter crossbar between request lanes and delivery ports
// ============================================================================

module crossbar
  import compactor_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [LANE_COUNT-1:0]                request_valid,
  input  logic [LANE_COUNT*REQUEST_BITS-1:0]   request_data,
  output logic [LANE_COUNT-1:0]                request_credit,

  input  logic [PORT_COUNT-1:0]                inject_valid,
  input  logic [PORT_COUNT*DELIVER_BITS-1:0]   inject_data,

  output logic [PORT_COUNT-1:0]                deliver_valid,
  output logic [PORT_COUNT*DELIVER_BITS-1:0]   deliver_data,

  output logic                                 empty
);

  localparam int PLANE_COUNT = LANE_COUNT / BANK_COUNT;

  // ==========================================================================
  // Lane buffers
  // ==========================================================================

  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0]  queue_held;
  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0]  accept;
  logic [LANE_COUNT-1:0]                   holding;
  logic [LANE_COUNT-1:0][DELIVER_BITS-2:0] lane_data;
  logic [QUEUE_COUNT-1:0]                  queue_open;

  for (genvar i = 0; i < LANE_COUNT; i++) begin : lane
    lane_buffer buffer (
      .clk           (clk),
      .rst_n         (rst_n),
      .request_valid (request_valid[i]),
      .request_data  (request_data[REQUEST_BITS*i +: REQUEST_BITS]),
      .credit        (request_credit[i]),
      .accept        (accept[i]),
      .queue_held    (queue_held[i]),
      .holding       (holding[i]),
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
    .queue_open (queue_open),
    .accept     (accept)
  );

  // ==========================================================================
  // Lane output registers
  // ==========================================================================

  // The lane buffer keeps the leaving entry, this register its queue
  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0] lane_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_target <= '0;
    end else begin
      lane_target <= accept;
    end
  end

  // ==========================================================================
  // Crossbar output registers
  // ==========================================================================

  // Port 2q + j takes lane 2b + j of every bank b. Bit 0 of the word is the
  // queue's parity, except on an injected word.
  logic [PORT_COUNT-1:0]                   switched_valid;
  logic [PORT_COUNT-1:0][DELIVER_BITS-1:0] port_next;
  logic [PORT_COUNT-1:0][DELIVER_BITS-1:0] port_data;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      for (int j = 0; j < PLANE_COUNT; j++) begin
        logic [DELIVER_BITS-1:0] switched;
        switched_valid[PLANE_COUNT*q + j] = 1'b0;
        switched = '0;
        for (int b = 0; b < BANK_COUNT; b++) begin
          switched_valid[PLANE_COUNT*q + j] = switched_valid[PLANE_COUNT*q + j]
                                            | lane_target[PLANE_COUNT*b + j][q];
          switched = switched
                   | ({DELIVER_BITS{lane_target[PLANE_COUNT*b + j][q]}}
                      & {lane_data[PLANE_COUNT*b + j], 1'(q % 2)});
        end
        port_next[PLANE_COUNT*q + j] = switched
          | ({DELIVER_BITS{inject_valid[PLANE_COUNT*q + j]}}
             & inject_data[DELIVER_BITS*(PLANE_COUNT*q + j) +: DELIVER_BITS]);
      end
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
    for (int p = 0; p < PORT_COUNT; p++) begin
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
      empty <= ~(|holding | |lane_target | |request_valid | |inject_valid);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  logic [PORT_COUNT-1:0][BANK_COUNT-1:0] port_column;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      for (int j = 0; j < PLANE_COUNT; j++) begin
        for (int b = 0; b < BANK_COUNT; b++) begin
          port_column[PLANE_COUNT*q + j][b] = lane_target[PLANE_COUNT*b + j][q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|inject_valid && |switched_valid));
      for (int p = 0; p < PORT_COUNT; p++) begin
        assert ((port_column[p] & (port_column[p] - 1'b1)) == '0);
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        assert ((lane_target[i] & (lane_target[i] - 1'b1)) == '0);
      end
    end
  end

  // Lone entry latency probe
  logic                           probe_written;
  logic                           probe_granted;
  logic                           probe_delivered;
  logic [$clog2(PORT_COUNT)-1:0]  probe_port;
  logic [DELIVER_BITS-1:0]        probe_data;
  logic [REQUEST_BITS-1:0]        probe_request;
  logic                           probe_plane;
  logic                           probe_start;

  always_comb begin
    probe_request = '0;
    probe_plane   = 1'b0;
    for (int i = 0; i < LANE_COUNT; i++) begin
      probe_request = probe_request | ({REQUEST_BITS{request_valid[i]}} & request_data[REQUEST_BITS*i +: REQUEST_BITS]);
      probe_plane   = probe_plane | (request_valid[i] & 1'(i % PLANE_COUNT));
    end
    probe_start = (|request_valid)
               && ((request_valid & (request_valid - 1'b1)) == '0)
               && !(|holding)
               && !(|lane_target);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_written   <= 1'b0;
      probe_granted   <= 1'b0;
      probe_delivered <= 1'b0;
    end else begin
      probe_written   <= probe_start;
      probe_granted   <= probe_written && queue_open[probe_port[$clog2(PORT_COUNT)-1:1]];
      probe_delivered <= probe_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_start) begin
      probe_port <= {probe_request[WORD_BITS +: BANK_BITS], probe_request[0], probe_plane};
      probe_data <= {probe_request[REQUEST_BITS-1 -: PAIR_BITS], probe_request[WORD_BITS-1:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && probe_delivered) begin
      assert (deliver_valid[probe_port] && port_data[probe_port] == probe_data);
    end
  end

endmodule
