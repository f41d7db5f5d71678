// ============================================================================
// crossbar_allocator.sv : lane-to-port matching and receive counts
// ============================================================================

module crossbar_allocator
  import compactor_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,

  input  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0]   queue_held,
  output logic [QUEUE_COUNT-1:0]                   queue_open,

  output logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0]   accept
);

  localparam int PLANE_COUNT = LANE_COUNT / BANK_COUNT;
  localparam int LEVEL_BITS  = $clog2(RECEIVE_DEPTH + 1);

  // ==========================================================================
  // Round-robin helpers
  // ==========================================================================

  // Positions after the last winner, as a thermometer mask. No winner and a
  // winner in the top position both give an empty mask, which starts the
  // search at position 0.
  function automatic logic [QUEUE_COUNT-1:0] after_queue(input logic [QUEUE_COUNT-1:0] last);
    logic [QUEUE_COUNT-1:0] mask;
    mask[0] = 1'b0;
    for (int x = 1; x < QUEUE_COUNT; x++) begin
      mask[x] = mask[x-1] | last[x-1];
    end
    return mask;
  endfunction

  function automatic logic [BANK_COUNT-1:0] after_bank(input logic [BANK_COUNT-1:0] last);
    logic [BANK_COUNT-1:0] mask;
    mask[0] = 1'b0;
    for (int x = 1; x < BANK_COUNT; x++) begin
      mask[x] = mask[x-1] | last[x-1];
    end
    return mask;
  endfunction

  // First request in the masked positions, else the first request
  function automatic logic [QUEUE_COUNT-1:0] pick_queue(input logic [QUEUE_COUNT-1:0] request,
                                                        input logic [QUEUE_COUNT-1:0] mask);
    logic [QUEUE_COUNT-1:0] upper;
    logic [QUEUE_COUNT-1:0] upper_before;
    logic [QUEUE_COUNT-1:0] request_before;
    logic [QUEUE_COUNT-1:0] first;
    upper = request & mask;
    upper_before[0]   = 1'b0;
    request_before[0] = 1'b0;
    for (int x = 1; x < QUEUE_COUNT; x++) begin
      upper_before[x]   = upper_before[x-1] | upper[x-1];
      request_before[x] = request_before[x-1] | request[x-1];
    end
    for (int x = 0; x < QUEUE_COUNT; x++) begin
      first[x] = (upper[x] & ~upper_before[x])
               | (request[x] & ~|upper & ~request_before[x]);
    end
    return first;
  endfunction

  function automatic logic [BANK_COUNT-1:0] pick_bank(input logic [BANK_COUNT-1:0] request,
                                                      input logic [BANK_COUNT-1:0] mask);
    logic [BANK_COUNT-1:0] upper;
    logic [BANK_COUNT-1:0] upper_before;
    logic [BANK_COUNT-1:0] request_before;
    logic [BANK_COUNT-1:0] first;
    upper = request & mask;
    upper_before[0]   = 1'b0;
    request_before[0] = 1'b0;
    for (int x = 1; x < BANK_COUNT; x++) begin
      upper_before[x]   = upper_before[x-1] | upper[x-1];
      request_before[x] = request_before[x-1] | request[x-1];
    end
    for (int x = 0; x < BANK_COUNT; x++) begin
      first[x] = (upper[x] & ~upper_before[x])
               | (request[x] & ~|upper & ~request_before[x]);
    end
    return first;
  endfunction

  // ==========================================================================
  // Receive counts
  // ==========================================================================

  // The count of a queue is kept as the settled part plus the grants of the
  // previous cycle, so the late grants go straight into registers. The open
  // flags are registered too and chosen by those grants from three compares
  // made early in the cycle.
  logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] settled_count;
  logic [QUEUE_COUNT-1:0][1:0]            recent_grants;
  logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] queue_count;
  logic [QUEUE_COUNT-1:0][LEVEL_BITS-1:0] settled_next;
  logic [QUEUE_COUNT-1:0]                 fits_none;
  logic [QUEUE_COUNT-1:0]                 fits_one;
  logic [QUEUE_COUNT-1:0]                 fits_two;
  logic [QUEUE_COUNT-1:0][PLANE_COUNT-1:0] taken;
  logic [QUEUE_COUNT-1:0]                 open_next;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      queue_count[q]  = settled_count[q] + LEVEL_BITS'(recent_grants[q]);
      settled_next[q] = queue_count[q] - LEVEL_BITS'(queue_count[q] != '0);
      fits_none[q]    = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 2);
      fits_one[q]     = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 3);
      fits_two[q]     = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 4);
      open_next[q]    = (taken[q][0] & taken[q][1] & fits_two[q])
                      | ((taken[q][0] ^ taken[q][1]) & fits_one[q])
                      | (~taken[q][0] & ~taken[q][1] & fits_none[q]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settled_count <= '0;
      recent_grants <= '0;
      queue_open    <= '1;
    end else begin
      settled_count <= settled_next;
      queue_open    <= open_next;
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        recent_grants[q] <= {1'b0, taken[q][0]} + {1'b0, taken[q][1]};
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  // Port j of queue q serves lane 2b + j of every bank b. The open flag is
  // applied to the grants rather than to the requests, because it is early
  // and can join the last gate of the pick.
  logic [QUEUE_COUNT-1:0][PLANE_COUNT-1:0][BANK_COUNT-1:0] request;
  logic [QUEUE_COUNT-1:0][PLANE_COUNT-1:0][BANK_COUNT-1:0] grant;
  logic [QUEUE_COUNT-1:0][PLANE_COUNT-1:0][BANK_COUNT-1:0] last_grant;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      for (int j = 0; j < PLANE_COUNT; j++) begin
        for (int b = 0; b < BANK_COUNT; b++) begin
          request[q][j][b] = queue_held[PLANE_COUNT*b + j][q];
        end
        grant[q][j] = {BANK_COUNT{queue_open[q]}}
                    & pick_bank(request[q][j], after_bank(last_grant[q][j]));
      end
    end
  end

  // ==========================================================================
  // Accepts
  // ==========================================================================

  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0] offer;
  logic [LANE_COUNT-1:0][QUEUE_COUNT-1:0] last_accept;

  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int j = 0; j < PLANE_COUNT; j++) begin
        for (int q = 0; q < QUEUE_COUNT; q++) begin
          offer[PLANE_COUNT*b + j][q] = grant[q][j][b];
        end
      end
    end
    for (int i = 0; i < LANE_COUNT; i++) begin
      accept[i] = pick_queue(offer[i], after_queue(last_accept[i]));
    end
  end

  // ==========================================================================
  // Pointers
  // ==========================================================================

  // A lane with an offer always accepts one, so its pointer is enabled by
  // the offers, which settle before the accepts. A port's pointer moves only
  // past a lane that accepted its grant. Every
  // accept is a grant, so the accepts of the port's plane are enough.
  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      for (int j = 0; j < PLANE_COUNT; j++) begin
        taken[q][j] = 1'b0;
        for (int b = 0; b < BANK_COUNT; b++) begin
          taken[q][j] = taken[q][j] | accept[PLANE_COUNT*b + j][q];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        for (int j = 0; j < PLANE_COUNT; j++) begin
          if (taken[q][j]) begin
            last_grant[q][j] <= grant[q][j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_accept <= '0;
    end else begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (|offer[i]) begin
          last_accept[i] <= accept[i];
        end
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        assert (queue_count[q] <= LEVEL_BITS'(RECEIVE_DEPTH));
        assert (queue_open[q] == (queue_count[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 2)));
        for (int j = 0; j < PLANE_COUNT; j++) begin
          assert ((grant[q][j] & (grant[q][j] - 1'b1)) == '0);
          assert ((last_grant[q][j] & (last_grant[q][j] - 1'b1)) == '0);
        end
      end
      for (int i = 0; i < LANE_COUNT; i++) begin
        assert ((accept[i] & (accept[i] - 1'b1)) == '0);
        assert ((accept[i] & ~offer[i]) == '0);
        assert ((|offer[i]) == (|accept[i]));
      end
    end
  end

endmodule
