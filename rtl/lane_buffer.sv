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

  input  logic [2*BANK_COUNT-1:0]   queue_open,
  input  logic [BANK_COUNT-1:0]     accept,
  output logic [2*BANK_COUNT-1:0]   queue_held,
  output logic [BANK_COUNT-1:0]     odd_choice,

  output logic [DELIVER_BITS-1:0]   lane_data
);

  // ==========================================================================
  // Entries
  // ==========================================================================

  // An entry's bank is one-hot and all zero while the entry is free. Row e of
  // same_bank_older marks the entries of the same bank that were written
  // before entry e and are still held.
  logic [LANE_DEPTH-1:0][DELIVER_BITS-1:0] entry_data;
  logic [LANE_DEPTH-1:0][BANK_COUNT-1:0]   entry_bank;
  logic [LANE_DEPTH-1:0][LANE_DEPTH-1:0]   same_bank_older;

  logic [LANE_DEPTH-1:0]                   entry_valid;
  logic [LANE_DEPTH-1:0]                   entry_odd;
  logic [BANK_COUNT-1:0][LANE_DEPTH-1:0]   bank_column;

  always_comb begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      entry_valid[e] = |entry_bank[e];
      entry_odd[e]   = entry_data[e][0];
      for (int k = 0; k < BANK_COUNT; k++) begin
        bank_column[k][e] = entry_bank[e][k];
      end
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [BANK_COUNT-1:0] open_even;
  logic [BANK_COUNT-1:0] open_odd;

  always_comb begin
    for (int k = 0; k < BANK_COUNT; k++) begin
      open_even[k]        = queue_open[2*k];
      open_odd[k]         = queue_open[2*k+1];
      queue_held[2*k]     = |(bank_column[k] & ~entry_odd);
      queue_held[2*k+1]   = |(bank_column[k] & entry_odd);
    end
  end

  // Oldest eligible entry of each bank
  logic [LANE_DEPTH-1:0] bank_head;
  logic [LANE_DEPTH-1:0] queue_head;
  logic [LANE_DEPTH-1:0] own_open;
  logic [LANE_DEPTH-1:0] other_open;
  logic [LANE_DEPTH-1:0] choice;

  always_comb begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      bank_head[e]  = ~|same_bank_older[e];
      queue_head[e] = ~|(same_bank_older[e] & ~(entry_odd ^ {LANE_DEPTH{entry_odd[e]}}));
      own_open[e]   = |(entry_bank[e] & (entry_odd[e] ? open_odd : open_even));
      other_open[e] = |(entry_bank[e] & (entry_odd[e] ? open_even : open_odd));

      // Take the oldest of the bank if its queue is open, else the oldest of the other parity
      choice[e]     = own_open[e] & queue_head[e] & (bank_head[e] | ~other_open[e]);
    end

    for (int k = 0; k < BANK_COUNT; k++) begin
      odd_choice[k] = |(bank_column[k] & choice & entry_odd);
    end
  end

  // ==========================================================================
  // Write and leave
  // ==========================================================================

  logic [LANE_DEPTH-1:0]   leave;
  logic [LANE_DEPTH-1:0]   write_slot;
  logic [BANK_COUNT-1:0]   new_bank;
  logic [DELIVER_BITS-1:0] new_data;
  logic                    slot_found;

  always_comb begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      leave[e] = choice[e] & |(entry_bank[e] & accept);
    end

    // Lowest free entry
    slot_found = 1'b0;
    for (int e = 0; e < LANE_DEPTH; e++) begin
      write_slot[e] = request_valid & ~entry_valid[e] & ~slot_found;
      slot_found    = slot_found | ~entry_valid[e];
    end

    new_bank = BANK_COUNT'(1) << request_data[WORD_BITS +: BANK_BITS];
    new_data = {request_data[REQUEST_BITS-1 -: PAIR_BITS], request_data[WORD_BITS-1:0]};
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      if (write_slot[e]) begin
        entry_data[e] <= new_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_bank <= '0;
    end else begin
      for (int e = 0; e < LANE_DEPTH; e++) begin
        if (write_slot[e]) begin
          entry_bank[e] <= new_bank;
        end else if (leave[e]) begin
          entry_bank[e] <= '0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < LANE_DEPTH; e++) begin
      for (int f = 0; f < LANE_DEPTH; f++) begin
        if (write_slot[e]) begin
          same_bank_older[e][f] <= ~leave[f] & |(entry_bank[f] & new_bank);
        end else if (leave[f]) begin
          same_bank_older[e][f] <= 1'b0;
        end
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= |leave;
    end
  end

  always_comb begin
    lane_data = '0;
    for (int e = 0; e < LANE_DEPTH; e++) begin
      lane_data = lane_data | ({DELIVER_BITS{selected[e]}} & entry_data[e]);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!request_valid || !(&entry_valid));
      assert ((accept & (accept - 1'b1)) == '0);
      assert ((leave & (leave - 1'b1)) == '0);
      assert ((|accept) == (|leave));
    end
  end

endmodule
