// ============================================================================
// size_list.sv : builds the size list beats from closed runs
// ============================================================================

module size_list
  import compactor_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                group_write,
  input  logic [1:0]                          event_valid,
  input  logic [1:0][BIN_BITS-1:0]            event_bin,
  input  logic [1:0][SIZE_ENTRY_BITS-1:0]     event_bytes,
  input  logic                                group_end,
  output logic                                group_room,

  output logic                                size_valid,
  output logic [AXI_DATA_BITS-1:0]            size_data,
  output logic                                size_last,
  input  logic                                size_ready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int ENTRIES      = AXI_DATA_BITS / SIZE_ENTRY_BITS;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);
  localparam int BEAT_BITS    = BIN_BITS - ENTRY_BITS;
  localparam int QUEUE_DEPTH  = 4;
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Group queue
  // --------------------------------------------------------------------------

  // The last beat of a group is kept with it (end of chunk: one past the
  // last beat), so the head needs no priority logic.
  logic [1:0]  queue_valid [QUEUE_DEPTH];
  logic [1:0][BIN_BITS-1:0]          queue_bin   [QUEUE_DEPTH];
  logic [1:0][SIZE_ENTRY_BITS-1:0]   queue_bytes [QUEUE_DEPTH];
  logic [BEAT_BITS:0]     queue_top   [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  write_pointer;
  logic [QUEUE_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]    queue_count;
  logic [BEAT_BITS:0]     write_top;
  logic                   pop;

  assign group_room = (queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH));

  always_comb begin
    if (group_end) begin
      write_top = (BEAT_BITS+1)'(1 << BEAT_BITS);
    end else if (event_valid[1]) begin
      write_top = {1'b0, event_bin[1][BIN_BITS-1:ENTRY_BITS]};
    end else begin
      write_top = {1'b0, event_bin[0][BIN_BITS-1:ENTRY_BITS]};
    end
  end

  always_ff @(posedge clk) begin
    if (group_write) begin
      queue_valid[write_pointer] <= event_valid;
      queue_bin[write_pointer]   <= event_bin;
      queue_bytes[write_pointer] <= event_bytes;
      queue_top[write_pointer]   <= write_top;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      queue_count   <= '0;
    end else begin
      if (group_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(group_write) - (QUEUE_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Entry writes for the current and the next beat
  // --------------------------------------------------------------------------

  logic [BEAT_BITS-1:0]  beat;
  logic [BEAT_BITS:0]    next_beat;
  logic                  head_valid;
  logic [1:0]            head_event;
  logic [1:0][BIN_BITS-1:0]               head_bin;
  logic [1:0][SIZE_ENTRY_BITS-1:0]        head_bytes;
  logic [BEAT_BITS:0]  head_top;
  logic [ENTRIES-1:0]  current_hit;
  logic [ENTRIES-1:0]  next_hit;
  logic [ENTRIES-1:0][SIZE_ENTRY_BITS-1:0] current_bytes;
  logic [ENTRIES-1:0][SIZE_ENTRY_BITS-1:0] next_bytes;

  assign next_beat  = (BEAT_BITS+1)'(beat) + 1'b1;
  assign head_valid = (queue_count != '0);
  assign head_event = queue_valid[read_pointer];
  assign head_bin   = queue_bin[read_pointer];
  assign head_bytes = queue_bytes[read_pointer];
  assign head_top   = queue_top[read_pointer];

  // Two runs of one group never close the same bin, so the bytes of an
  // entry are an OR over the events that name it.
  always_comb begin
    current_hit   = '0;
    next_hit      = '0;
    current_bytes = '0;
    next_bytes    = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 2; j++) begin
        if (head_event[j] && (head_bin[j][ENTRY_BITS-1:0] == ENTRY_BITS'(e))) begin
          if (head_bin[j][BIN_BITS-1:ENTRY_BITS] == beat) begin
            current_hit[e]   = 1'b1;
            current_bytes[e] |= head_bytes[j];
          end
          if ({1'b0, head_bin[j][BIN_BITS-1:ENTRY_BITS]} == next_beat) begin
            next_hit[e]   = 1'b1;
            next_bytes[e] |= head_bytes[j];
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat builder
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0][SIZE_ENTRY_BITS-1:0] entry;
  logic [ENTRIES-1:0]        entry_set;
  logic [AXI_DATA_BITS-1:0]  beat_data;
  logic                      at_current;
  logic                      at_next;
  logic                      absorb;
  logic                      emit;

  assign at_current = (head_top == {1'b0, beat});
  assign at_next    = (head_top == next_beat);
  assign absorb     = head_valid && at_current;
  assign emit       = head_valid && !at_current && (!size_valid || size_ready);
  assign pop        = absorb || (emit && at_next);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (current_hit[e]) begin
        beat_data[SIZE_ENTRY_BITS*e +: SIZE_ENTRY_BITS] = current_bytes[e];
      end else if (entry_set[e]) begin
        beat_data[SIZE_ENTRY_BITS*e +: SIZE_ENTRY_BITS] = entry[e];
      end else begin
        beat_data[SIZE_ENTRY_BITS*e +: SIZE_ENTRY_BITS] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat      <= '0;
      entry_set <= '0;
    end else if (absorb) begin
      entry_set <= entry_set | current_hit;
    end else if (emit) begin
      beat      <= beat + 1'b1;
      entry_set <= at_next ? next_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (absorb && current_hit[e]) begin
        entry[e] <= current_bytes[e];
      end else if (emit && at_next && next_hit[e]) begin
        entry[e] <= next_bytes[e];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Size register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid <= 1'b0;
    end else if (emit) begin
      size_valid <= 1'b1;
    end else if (size_ready) begin
      size_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      size_data <= beat_data;
      size_last <= (beat == '1);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_write && !group_room));
      assert (!head_valid || (head_top >= {1'b0, beat}));
      assert (!(absorb && ((current_hit & entry_set) != '0)));
      assert (!(emit && (beat == '1) && !at_next));
    end
  end

endmodule
