// ============================================================================
// lane_buffer.sv : eight-entry buffer of one request lane
// ============================================================================

module lane_buffer
  import compactor_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      request_valid,
  input  logic [REQUEST_BITS-1:0]   request_data,
  output logic                      credit,

  input  logic [QUEUE_COUNT-1:0]    accept,
  output logic [QUEUE_COUNT-1:0]    queue_held,
  output logic                      holding,

  output logic [DELIVER_BITS-2:0]   lane_data
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The word's parity is held only in the entry's queue, because every port
  // carries a single parity and restores bit 0 itself.
  logic [LANE_DEPTH-1:0][DELIVER_BITS-2:0] entry_data;
  logic [LANE_DEPTH-1:0][QUEUE_COUNT-1:0]  entry_queue;
  logic [LANE_DEPTH-1:0]                   entry_valid;

  // Bit f of row e is set when entry f has the same queue and was written
  // before entry e. It means nothing while entry f is free, and the diagonal
  // is unused.
  logic [LANE_DEPTH-1:0][LANE_DEPTH-1:0]   queue_older;

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [LANE_DEPTH-1:0] head;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      queue_held[q] = 1'b0;
      for (int e = 0; e < LANE_DEPTH; e++) begin
        queue_held[q] = queue_held[q] | (entry_valid[e] & entry_queue[e][q]);
      end
    end

    for (int e = 0; e < LANE_DEPTH; e++) begin
      head[e] = entry_valid[e] & ~|(queue_older[e] & entry_valid & ~(LANE_DEPTH'(1) << e));
    end

    holding = |entry_valid;
  end

  // ==========================================================================
  // Leave
  // ==========================================================================

  // The oldest entry of the accepted queue
  logic [LANE_DEPTH-1:0] leave;

  always_comb begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      leave[e] = head[e] & |(entry_queue[e] & accept);
    end
  end

  // ==========================================================================
  // Write
  // ==========================================================================

  logic [LANE_DEPTH-1:0]   write_slot;
  logic [LANE_DEPTH-1:0]   same_queue;
  logic [QUEUE_COUNT-1:0]  new_queue;
  logic [DELIVER_BITS-2:0] new_data;
  logic                    slot_found;

  always_comb begin
    new_queue = QUEUE_COUNT'(1) << {request_data[WORD_BITS +: BANK_BITS], request_data[0]};
    new_data  = {request_data[REQUEST_BITS-1 -: PAIR_BITS], request_data[WORD_BITS-1:1]};

    // Lowest free entry
    slot_found = 1'b0;
    for (int e = 0; e < LANE_DEPTH; e++) begin
      write_slot[e] = request_valid & ~entry_valid[e] & ~slot_found;
      slot_found    = slot_found | ~entry_valid[e];
    end

    for (int f = 0; f < LANE_DEPTH; f++) begin
      same_queue[f] = entry_valid[f] & |(entry_queue[f] & new_queue);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      if (write_slot[e]) begin
        entry_data[e]  <= new_data;
        entry_queue[e] <= new_queue;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < LANE_DEPTH; e++) begin
        if (write_slot[e]) begin
          entry_valid[e] <= 1'b1;
        end else if (leave[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  // A written entry takes its row and clears its column. The column must be
  // cleared because a stale bit would make a reused slot look older than the
  // entries already held. Written without an enable to avoid one clock gate
  // for every bit.
  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      for (int f = 0; f < LANE_DEPTH; f++) begin
        queue_older[e][f] <= (write_slot[e] & same_queue[f])
                           | (queue_older[e][f] & ~write_slot[e] & ~write_slot[f]);
      end
    end
  end

  // ==========================================================================
  // Lane output and credit
  // ==========================================================================

  // The leaving entry is read in the next cycle. Its slot cannot be written at
  // the edge on which it leaves, because the write slot is chosen from the
  // entries held before that edge.
  logic [LANE_DEPTH-1:0] selected;

  always_ff @(posedge clk) begin
    selected <= leave;
  end

  // The credit is taken from the selection register, one cycle after the
  // entry leaves, because the credit flop sits at the spine's edge, far from
  // the allocator.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= |selected;
    end
  end

  always_comb begin
    lane_data = '0;
    for (int e = 0; e < LANE_DEPTH; e++) begin
      lane_data = lane_data | ({(DELIVER_BITS-1){selected[e]}} & entry_data[e]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Every held queue has exactly one head
  logic [QUEUE_COUNT-1:0][LANE_DEPTH-1:0] queue_head;

  always_comb begin
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      for (int e = 0; e < LANE_DEPTH; e++) begin
        queue_head[q][e] = head[e] & entry_queue[e][q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!request_valid || !(&entry_valid));
      assert ((accept & (accept - 1'b1)) == '0);
      assert ((accept & ~queue_held) == '0);
      assert ((leave & (leave - 1'b1)) == '0);
      assert ((|accept) == (|leave));
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        assert ((queue_head[q] & (queue_head[q] - 1'b1)) == '0);
        assert ((|queue_head[q]) == queue_held[q]);
      end
    end
  end

endmodule
