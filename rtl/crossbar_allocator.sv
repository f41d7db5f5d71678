// ============================================================================
// crossbar_allocator.sv : lane-to-port matching and receive counts
// ============================================================================

module crossbar_allocator
  import compactor_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [LANE_COUNT-1:0][2*BANK_COUNT-1:0] queue_held,
  input  logic [LANE_COUNT-1:0][BANK_COUNT-1:0]   odd_choice,
  output logic [2*BANK_COUNT-1:0]                 queue_open,

  output logic [LANE_COUNT-1:0][BANK_COUNT-1:0]   accept,
  output logic [LANE_COUNT-1:0][LANE_COUNT-1:0]   target
);

  localparam int QUEUE_COUNT = 2 * BANK_COUNT;
  localparam int LEVEL_BITS  = $clog2(RECEIVE_DEPTH + 1);

  // ==========================================================================
  // Priority helpers
  // ==========================================================================

  // Inclusive prefix of a bit vector, as "no bit set" and "exactly one bit set"
  function automatic logic [2*LANE_COUNT-1:0] prefix_count(input logic [LANE_COUNT-1:0] bits);
    logic [LANE_COUNT-1:0] none;
    logic [LANE_COUNT-1:0] one;
    logic [LANE_COUNT-1:0] none_next;
    logic [LANE_COUNT-1:0] one_next;
    none = ~bits;
    one  = bits;
    for (int span = 1; span < LANE_COUNT; span = 2 * span) begin
      for (int j = 0; j < LANE_COUNT; j++) begin
        if (j >= span) begin
          none_next[j] = none[j] & none[j-span];
          one_next[j]  = (one[j] & none[j-span]) | (none[j] & one[j-span]);
        end else begin
          none_next[j] = none[j];
          one_next[j]  = one[j];
        end
      end
      none = none_next;
      one  = one_next;
    end
    return {one, none};
  endfunction

  // First two requesters at or after the pointer, wrapping round
  function automatic logic [2*LANE_COUNT-1:0] pick_two(input logic [LANE_COUNT-1:0] request,
                                                       input logic [LANE_COUNT-1:0] mask);
    logic [LANE_COUNT-1:0] upper;
    logic [LANE_COUNT-1:0] lower;
    logic [LANE_COUNT-1:0] upper_none;
    logic [LANE_COUNT-1:0] upper_one;
    logic [LANE_COUNT-1:0] lower_none;
    logic [LANE_COUNT-1:0] lower_one;
    logic [LANE_COUNT-1:0] first;
    logic [LANE_COUNT-1:0] second;
    upper = request & mask;
    lower = request & ~mask;
    {upper_one, upper_none} = prefix_count(upper);
    {lower_one, lower_none} = prefix_count(lower);
    for (int j = 0; j < LANE_COUNT; j++) begin
      if (j == 0) begin
        first[j]  = upper[j] | (lower[j] & upper_none[LANE_COUNT-1]);
        second[j] = lower[j] & upper_one[LANE_COUNT-1];
      end else begin
        first[j]  = (upper[j] & upper_none[j-1])
                  | (lower[j] & upper_none[LANE_COUNT-1] & lower_none[j-1]);
        second[j] = (upper[j] & upper_one[j-1])
                  | (lower[j] & upper_one[LANE_COUNT-1] & lower_none[j-1])
                  | (lower[j] & upper_none[LANE_COUNT-1] & lower_one[j-1]);
      end
    end
    return {second, first};
  endfunction

  // First requester at or after the pointer, wrapping round
  function automatic logic [BANK_COUNT-1:0] pick_one(input logic [BANK_COUNT-1:0] request,
                                                     input logic [BANK_COUNT-1:0] mask);
    logic [BANK_COUNT-1:0] upper;
    logic [BANK_COUNT-1:0] lower;
    logic [BANK_COUNT-1:0] first;
    upper = request & mask;
    lower = request & ~mask;
    for (int j = 0; j < BANK_COUNT; j++) begin
      first[j] = (upper[j] & ~|(upper & ((BANK_COUNT'(1) << j) - 1'b1)))
               | (lower[j] & ~|upper & ~|(lower & ((BANK_COUNT'(1) << j) - 1'b1)));
    end
    return first;
  endfunction

  // Thermometer mask of the positions after a one-hot position
  function automatic logic [LANE_COUNT-1:0] after_lane(input logic [LANE_COUNT-1:0] position);
    logic [LANE_COUNT-1:0] mask;
    mask[0] = 1'b0;
    for (int j = 1; j < LANE_COUNT; j++) begin
      mask[j] = mask[j-1] | position[j-1];
    end
    return mask;
  endfunction

  function automatic logic [BANK_COUNT-1:0] after_bank(input logic [BANK_COUNT-1:0] position);
    logic [BANK_COUNT-1:0] mask;
    mask[0] = 1'b0;
    for (int j = 1; j < BANK_COUNT; j++) begin
      mask[j] = mask[j-1] | position[j-1];
    end
    return mask;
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
  logic [QUEUE_COUNT-1:0]                 grant_first;
  logic [QUEUE_COUNT-1:0]                 grant_second;
  logic [QUEUE_COUNT-1:0]                 open_next;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      queue_count[q]  = settled_count[q] + LEVEL_BITS'(recent_grants[q]);
      settled_next[q] = queue_count[q] - LEVEL_BITS'(queue_count[q] != '0);
      fits_none[q]    = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 2);
      fits_one[q]     = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 3);
      fits_two[q]     = settled_next[q] <= LEVEL_BITS'(RECEIVE_DEPTH - 4);
      open_next[q]    = (grant_first[q] & grant_second[q] & fits_two[q])
                      | ((grant_first[q] ^ grant_second[q]) & fits_one[q])
                      | (~grant_first[q] & ~grant_second[q] & fits_none[q]);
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
        recent_grants[q] <= {1'b0, grant_first[q]} + {1'b0, grant_second[q]};
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] request;
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] grant_mask;
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] first_grant;
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] second_grant;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        request[k][i] = (queue_held[i][2*k] & queue_open[2*k])
                      | (queue_held[i][2*k+1] & queue_open[2*k+1]);
      end
      {second_grant[k], first_grant[k]} = pick_two(request[k], grant_mask[k]);
    end
  end

  // ==========================================================================
  // Accepts
  // ==========================================================================

  logic [LANE_COUNT-1:0][BANK_COUNT-1:0] offer;
  logic [LANE_COUNT-1:0][BANK_COUNT-1:0] accept_mask;

  always_comb begin
    for (int i = 0; i < LANE_COUNT; i++) begin
      for (int k = 0; k < BANK_COUNT; k++) begin
        offer[i][k] = first_grant[k][i] | second_grant[k][i];
      end
      accept[i] = pick_one(offer[i], accept_mask[i]);
      for (int k = 0; k < BANK_COUNT; k++) begin
        target[i][2*k]   = accept[i][k] & first_grant[k][i];
        target[i][2*k+1] = accept[i][k] & second_grant[k][i];
      end
    end
  end

  // ==========================================================================
  // Pointers and recent grants
  // ==========================================================================

  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] accept_column;
  logic [BANK_COUNT-1:0][LANE_COUNT-1:0] odd_column;
  logic [BANK_COUNT-1:0]                 first_taken;
  logic [BANK_COUNT-1:0]                 second_taken;
  logic [BANK_COUNT-1:0]                 first_odd;
  logic [BANK_COUNT-1:0]                 second_odd;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        accept_column[k][i] = accept[i][k];
        odd_column[k][i]    = odd_choice[i][k];
      end
      first_taken[k]  = |(first_grant[k] & accept_column[k]);
      second_taken[k] = |(second_grant[k] & accept_column[k]);
      first_odd[k]    = |(first_grant[k] & odd_column[k]);
      second_odd[k]   = |(second_grant[k] & odd_column[k]);
    end
    for (int k = 0; k < BANK_COUNT; k++) begin
      grant_first[2*k]    = first_taken[k] & ~first_odd[k];
      grant_first[2*k+1]  = first_taken[k] & first_odd[k];
      grant_second[2*k]   = second_taken[k] & ~second_odd[k];
      grant_second[2*k+1] = second_taken[k] & second_odd[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_mask <= '1;
    end else begin
      for (int k = 0; k < BANK_COUNT; k++) begin
        if (second_taken[k]) begin
          grant_mask[k] <= after_lane(second_grant[k]);
        end else if (first_taken[k]) begin
          grant_mask[k] <= after_lane(first_grant[k]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_mask <= '1;
    end else begin
      for (int i = 0; i < LANE_COUNT; i++) begin
        if (|accept[i]) begin
          accept_mask[i] <= after_bank(accept[i]);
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
      end
      for (int k = 0; k < BANK_COUNT; k++) begin
        assert ((first_grant[k] & (first_grant[k] - 1'b1)) == '0);
        assert ((second_grant[k] & (second_grant[k] - 1'b1)) == '0);
        assert ((first_grant[k] & second_grant[k]) == '0);
        assert (|first_grant[k] || !(|second_grant[k]));
        assert ((accept_column[k] & ~(first_grant[k] | second_grant[k])) == '0);
      end
    end
  end

endmodule
