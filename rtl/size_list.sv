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
  output logic [SIZE_BURST_BITS-1:0]          size_burst,
  output logic                                size_last,
  input  logic                                size_ready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int ENTRIES      = AXI_DATA_BITS / SIZE_ENTRY_BITS;
  localparam int ENTRY_BITS   = $clog2(ENTRIES);
  localparam int BEAT_BITS    = BIN_BITS - ENTRY_BITS;
  localparam int OFFSET_BITS  = BEAT_BITS - SIZE_BURST_BITS;
  localparam int QUEUE_DEPTH  = 4;
  localparam int QUEUE_BITS   = $clog2(QUEUE_DEPTH);

  // --------------------------------------------------------------------------
  // Group queue
  // --------------------------------------------------------------------------

  // The last beat of a group is kept with it, so the head needs no
  // priority logic. The end of the chunk is flagged instead, because its
  // last beat is known only once the first group has set the start.
  logic [1:0]  queue_valid [QUEUE_DEPTH];
  logic [1:0][BIN_BITS-1:0]          queue_bin   [QUEUE_DEPTH];
  logic [1:0][SIZE_ENTRY_BITS-1:0]   queue_bytes [QUEUE_DEPTH];
  logic [BEAT_BITS-1:0]   queue_top   [QUEUE_DEPTH];
  logic                   queue_end   [QUEUE_DEPTH];
  logic [QUEUE_BITS-1:0]  write_pointer;
  logic [QUEUE_BITS-1:0]  read_pointer;
  logic [QUEUE_BITS:0]    queue_count;
  logic [BEAT_BITS-1:0]   write_top;
  logic                   pop;

  assign group_room = (queue_count != (QUEUE_BITS+1)'(QUEUE_DEPTH));

  assign write_top = event_valid[1] ? event_bin[1][BIN_BITS-1:ENTRY_BITS]
                                    : event_bin[0][BIN_BITS-1:ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (group_write) begin
      queue_valid[write_pointer] <= event_valid;
      queue_bin[write_pointer]   <= event_bin;
      queue_bytes[write_pointer] <= event_bytes;
      queue_top[write_pointer]   <= write_top;
      queue_end[write_pointer]   <= group_end;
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
  // Start of the list
  // --------------------------------------------------------------------------

  // The list starts at the burst that holds the chunk's first bin and wraps
  // round to the burst before it, so the empty bins ahead of the first run
  // are written after the last run instead of holding up the coder. The
  // beat count runs on past the last bin into its upper half.
  logic [BEAT_BITS:0]          beat;
  logic [BEAT_BITS:0]          next_beat;
  logic                        started;
  logic [SIZE_BURST_BITS-1:0]  start_burst;
  logic                        head_valid;
  logic                        head_end;
  logic [1:0]                  head_event;
  logic [1:0][BIN_BITS-1:0]           head_bin;
  logic [1:0][SIZE_ENTRY_BITS-1:0]    head_bytes;
  logic [SIZE_BURST_BITS-1:0]  head_first;
  logic [BEAT_BITS:0]          head_top;
  logic                        begin_list;

  assign next_beat  = beat + 1'b1;
  assign head_valid = (queue_count != '0);
  assign head_end   = queue_end[read_pointer];
  assign head_event = queue_valid[read_pointer];
  assign head_bin   = queue_bin[read_pointer];
  assign head_bytes = queue_bytes[read_pointer];
  assign head_first = head_event[0] ? head_bin[0][BIN_BITS-1 -: SIZE_BURST_BITS]
                                  : head_bin[1][BIN_BITS-1 -: SIZE_BURST_BITS];
  assign head_top   = head_end ? {1'b1, start_burst, OFFSET_BITS'(0)}
                               : {1'b0, queue_top[read_pointer]};
  assign begin_list = head_valid && !started;

  // --------------------------------------------------------------------------
  // Entry writes for the current and the next beat
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0]  current_hit;
  logic [ENTRIES-1:0]  next_hit;
  logic [ENTRIES-1:0][SIZE_ENTRY_BITS-1:0] current_bytes;
  logic [ENTRIES-1:0][SIZE_ENTRY_BITS-1:0] next_bytes;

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
          if ({1'b0, head_bin[j][BIN_BITS-1:ENTRY_BITS]} == beat) begin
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
  logic                      list_end;
  logic                      spare_valid;
  logic [AXI_DATA_BITS-1:0]  spare_data;
  logic [SIZE_BURST_BITS-1:0] spare_burst;
  logic                      spare_last;

  assign at_current = (head_top == beat);
  assign at_next    = (head_top == next_beat);
  assign absorb     = head_valid && started && at_current;
  assign emit       = head_valid && started && !at_current && !spare_valid;
  assign pop        = absorb || (emit && at_next);
  assign list_end   = head_end && at_next;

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
      started   <= 1'b0;
      entry_set <= '0;
    end else if (begin_list) begin
      started   <= 1'b1;
    end else if (absorb) begin
      entry_set <= entry_set | current_hit;
    end else if (emit) begin
      started   <= !list_end;
      entry_set <= at_next ? next_hit : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (begin_list) begin
      beat        <= {1'b0, head_first, OFFSET_BITS'(0)};
      start_burst <= head_first;
    end else if (emit) begin
      beat        <= next_beat;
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
  // Size register and spare
  // --------------------------------------------------------------------------

  // The master stores one beat a cycle and serves the stream first, so a
  // beat it turns away waits in the spare while the builder goes on.
  logic  output_free;
  logic  output_load;

  assign output_free = !size_valid || size_ready;
  assign output_load = output_free && (spare_valid || emit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      size_valid  <= spare_valid || emit || !output_free;
      spare_valid <= !output_free && (spare_valid || emit);
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      size_data  <= spare_valid ? spare_data : beat_data;
      size_burst <= spare_valid ? spare_burst : beat[BEAT_BITS-1:OFFSET_BITS];
      size_last  <= spare_valid ? spare_last : list_end;
    end
  end

  always_ff @(posedge clk) begin
    if (emit && !output_free) begin
      spare_data  <= beat_data;
      spare_burst <= beat[BEAT_BITS-1:OFFSET_BITS];
      spare_last  <= list_end;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(group_write && !group_room));
      assert (!(head_valid && started) || (head_top >= beat));
      assert (!(absorb && ((current_hit & entry_set) != '0)));
      assert (!(emit && list_end && (beat[OFFSET_BITS-1:0] != '1)));
    end
  end

endmodule
