// ============================================================================
// delta_coder.sv : codes sorted pairs into the stream and size list
// ============================================================================

module delta_coder
  import compactor_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic [1:0]                  pair_valid,
  input  logic [2*PAIR_BITS-1:0]      pair_data,
  input  logic                        pair_last,
  output logic                        pair_ready,

  output logic                        stream_valid,
  output logic [AXI_DATA_BITS-1:0]    stream_data,
  output logic [AXI_STROBE_BITS-1:0]  stream_strobe,
  output logic                        stream_last,
  input  logic                        stream_ready,

  output logic                        size_valid,
  output logic [AXI_DATA_BITS-1:0]    size_data,
  output logic [SIZE_BURST_BITS-1:0]  size_burst,
  output logic                        size_last,
  input  logic                        size_ready,

  output logic [1:0]                  duplicate_count,
  output logic                        chunk_coded,
  output logic [15:0]                 stream_bytes
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int VALUE_BITS           = ID_BITS + 1;
  localparam int CODE_BITS            = 4 * CODE_NIBBLES_MAX;
  localparam int LENGTH_BITS          = $clog2(CODE_NIBBLES_MAX + 1);
  localparam int SEGMENT_BITS         = 64;
  localparam int STREAM_POSITION_BITS = 16;
  localparam int BYTE_BITS            = STREAM_POSITION_BITS - 1;

  // --------------------------------------------------------------------------
  // Flow control
  // --------------------------------------------------------------------------

  // Every stage moves on one enable. It drops only when the packer has a
  // beat for a full stream register or a group meets a full group queue.
  logic  advance;
  logic  stream_stall;
  logic  group_room;
  logic  accepting;
  logic  accept;

  assign pair_ready = advance && accepting;
  assign accept     = pair_ready && (pair_valid != 2'b00);

  // --------------------------------------------------------------------------
  // Stage 1: input register
  // --------------------------------------------------------------------------

  logic                    s1_valid;
  logic                    s1_second;
  logic [2*PAIR_BITS-1:0]  s1_data;
  logic                    s1_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && accept) begin
      s1_second <= pair_valid[1];
      s1_data   <= pair_data;
      s1_last   <= pair_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: compare with the previous pair
  // --------------------------------------------------------------------------

  logic [1:0][BIN_BITS-1:0]    in_bin;
  logic [1:0][ID_BITS-1:0]     in_id;
  logic [1:0]  same_bin;
  logic [1:0]  duplicate;
  logic [1:0][VALUE_BITS-1:0]  value;

  logic                 previous_valid;
  logic [BIN_BITS-1:0]  previous_bin;
  logic [ID_BITS-1:0]   previous_id;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      in_bin[j] = s1_data[PAIR_BITS*j + ID_BITS +: BIN_BITS];
      in_id[j]  = s1_data[PAIR_BITS*j +: ID_BITS];
    end

    same_bin[0]  = previous_valid && (in_bin[0] == previous_bin);
    same_bin[1]  = (in_bin[1] == in_bin[0]);
    duplicate[0] = same_bin[0] && (in_id[0] == previous_id);
    duplicate[1] = s1_second && same_bin[1] && (in_id[1] == in_id[0]);

    value[0] = same_bin[0] ? {1'b0, in_id[0] - previous_id} : {1'b0, in_id[0]} + 1'b1;
    value[1] = same_bin[1] ? {1'b0, in_id[1] - in_id[0]}    : {1'b0, in_id[1]} + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
    end else if (advance && s1_valid) begin
      previous_valid <= !s1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      previous_bin <= s1_second ? in_bin[1] : in_bin[0];
      previous_id  <= s1_second ? in_id[1]  : in_id[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      duplicate_count <= 2'd0;
    end else begin
      duplicate_count <= (advance && s1_valid) ? 2'(duplicate[0]) + 2'(duplicate[1]) : 2'd0;
    end
  end

  logic        s2_valid;
  logic [1:0]  s2_kept;
  logic [1:0]  s2_new;
  logic [1:0][VALUE_BITS-1:0]  s2_value;
  logic [1:0][BIN_BITS-1:0]    s2_bin;
  logic  s2_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else if (advance) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s1_valid) begin
      s2_kept[0] <= !duplicate[0];
      s2_kept[1] <= s1_second && !duplicate[1];
      s2_new[0]  <= !same_bin[0];
      s2_new[1]  <= s1_second && !same_bin[1];
      s2_value   <= value;
      s2_bin     <= in_bin;
      s2_last    <= s1_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 3: nibble code of each value
  // --------------------------------------------------------------------------

  logic [1:0][CODE_NIBBLES_MAX-1:0]  group_used;
  logic [1:0][LENGTH_BITS-1:0]       length;
  logic [1:0][CODE_BITS-1:0]         code;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      length[j] = '0;
      code[j]   = '0;
      for (int k = 0; k < CODE_NIBBLES_MAX; k++) begin
        group_used[j][k] = |s2_value[j][NIBBLE_DATA_BITS*k +: NIBBLE_DATA_BITS];
      end
      for (int k = 0; k < CODE_NIBBLES_MAX; k++) begin
        if (group_used[j][k]) begin
          length[j] = LENGTH_BITS'(k + 1);
        end
        code[j][4*k +: 4] = {|(group_used[j] >> (k + 1)),
                             s2_value[j][NIBBLE_DATA_BITS*k +: NIBBLE_DATA_BITS]};
      end
      if (!s2_kept[j]) begin
        length[j] = '0;
        code[j]   = '0;
      end
    end
  end

  logic        s3_valid;
  logic [1:0]  s3_new;
  logic [1:0][LENGTH_BITS-1:0]       s3_length;
  logic [1:0][CODE_BITS-1:0]         s3_code;
  logic [1:0][BIN_BITS-1:0]          s3_bin;
  logic  s3_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else if (advance) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s2_valid) begin
      s3_new    <= s2_new & s2_kept;
      s3_length <= length;
      s3_code   <= code;
      s3_bin    <= s2_bin;
      s3_last   <= s2_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 4: stream position
  // --------------------------------------------------------------------------

  // A run starts on a byte, so a new bin at an odd nibble position takes a
  // pad nibble first. Only the parity of the position is needed for that.
  logic [STREAM_POSITION_BITS-1:0]  position;
  logic                             first_pad;
  logic                             second_pad;
  logic [3:0]                       second_offset;
  logic [4:0]                       beat_length;

  always_comb begin
    first_pad     = s3_new[0] && position[0];
    second_offset = 4'(first_pad) + 4'(s3_length[0]);
    second_pad    = s3_new[1] && (position[0] ^ second_offset[0]);
    beat_length   = 5'(second_offset) + 5'(second_pad) + 5'(s3_length[1]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (advance && s3_valid) begin
      position <= s3_last ? '0 : position + STREAM_POSITION_BITS'(beat_length);
    end
  end

  logic                             s4_valid;
  logic [STREAM_POSITION_BITS-1:0]  s4_position;
  logic                             s4_first_pad;
  logic                             s4_second_pad;
  logic [3:0]                       s4_second_offset;
  logic [4:0]                       s4_length;
  logic [1:0]                       s4_new;
  logic [1:0][CODE_BITS-1:0]         s4_code;
  logic [1:0][BIN_BITS-1:0]          s4_bin;
  logic  s4_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (advance) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s3_valid) begin
      s4_position      <= position;
      s4_first_pad     <= first_pad;
      s4_second_pad    <= second_pad;
      s4_second_offset <= second_offset;
      s4_length        <= beat_length;
      s4_new           <= s3_new;
      s4_code          <= s3_code;
      s4_bin           <= s3_bin;
      s4_last          <= s3_last;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 5: segment, run bounds and flush
  // --------------------------------------------------------------------------

  logic [SEGMENT_BITS-1:0]          segment;
  logic [BYTE_BITS-1:0]             first_start;
  logic [STREAM_POSITION_BITS-1:0]  first_end;
  logic [BYTE_BITS-1:0]             second_start;
  logic [STREAM_POSITION_BITS-1:0]  beat_end;
  logic [5:0]                       fill_sum;

  always_comb begin
    segment = (SEGMENT_BITS'(s4_code[0]) << (4 * s4_first_pad))
            | (SEGMENT_BITS'(s4_code[1]) << (4 * (s4_second_offset + 4'(s4_second_pad))));
    first_start  = BYTE_BITS'((s4_position + STREAM_POSITION_BITS'(s4_first_pad)) >> 1);
    first_end    = s4_position + STREAM_POSITION_BITS'(s4_second_offset);
    second_start = BYTE_BITS'((s4_position + STREAM_POSITION_BITS'(s4_second_offset)
                              + STREAM_POSITION_BITS'(s4_second_pad)) >> 1);
    beat_end     = s4_position + STREAM_POSITION_BITS'(s4_length);
    fill_sum     = 6'(s4_position[4:0]) + 6'(s4_length);
  end

  // Run of the bin being coded
  logic                             run_open;
  logic [BIN_BITS-1:0]              run_bin;
  logic [BYTE_BITS-1:0]             run_start;
  logic                             flush_pending;
  logic [STREAM_POSITION_BITS-1:0]  chunk_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_open      <= 1'b0;
      flush_pending <= 1'b0;
    end else if (advance) begin
      if (flush_pending) begin
        run_open      <= 1'b0;
        flush_pending <= 1'b0;
      end else if (s4_valid) begin
        run_open      <= run_open || (s4_new != 2'b00);
        flush_pending <= s4_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && s4_valid) begin
      if (s4_new[1]) begin
        run_bin   <= s4_bin[1];
        run_start <= second_start;
      end else if (s4_new[0]) begin
        run_bin   <= s4_bin[0];
        run_start <= first_start;
      end
      chunk_end <= beat_end;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && flush_pending) begin
      stream_bytes <= chunk_end[STREAM_POSITION_BITS-1:1] + 15'(chunk_end[0]);
    end
  end

  logic                     s5_stream_valid;
  logic                     s5_flush;
  logic [SEGMENT_BITS-1:0]  s5_segment;
  logic [4:0]               s5_fill;
  logic                     s5_cross;
  logic                     s5_full;
  logic                     s5_group_valid;
  logic                     s5_end;
  logic [1:0]               s5_event_valid;
  logic [1:0][BIN_BITS-1:0]          s5_event_bin;
  logic [1:0][BYTE_BITS-1:0]         s5_event_start;
  logic [1:0][STREAM_POSITION_BITS-1:0]     s5_event_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_stream_valid <= 1'b0;
      s5_group_valid  <= 1'b0;
    end else if (advance) begin
      s5_stream_valid <= flush_pending || (s4_valid && (s4_length != '0));
      s5_group_valid  <= flush_pending || (s4_valid && ((s4_new[0] && run_open) || s4_new[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (advance && flush_pending) begin
      s5_flush             <= 1'b1;
      s5_fill              <= chunk_end[4:0];
      s5_end               <= 1'b1;
      s5_event_valid       <= 2'b01;
      s5_event_bin[0]      <= run_bin;
      s5_event_start[0]    <= run_start;
      s5_event_close[0]    <= chunk_end;
    end else if (advance && s4_valid) begin
      s5_flush             <= 1'b0;
      s5_segment           <= segment;
      s5_fill              <= s4_position[4:0];
      s5_cross             <= (fill_sum > 6'd32);
      s5_full              <= (fill_sum == 6'd32);
      s5_end               <= 1'b0;
      s5_event_valid[0]    <= s4_new[0] && run_open;
      s5_event_bin[0]      <= run_bin;
      s5_event_start[0]    <= run_start;
      s5_event_close[0]    <= s4_position;
      s5_event_valid[1]    <= s4_new[1];
      s5_event_bin[1]      <= s4_new[0] ? s4_bin[0] : run_bin;
      s5_event_start[1]    <= s4_new[0] ? first_start : run_start;
      s5_event_close[1]    <= first_end;
    end
  end

  // --------------------------------------------------------------------------
  // Stream packing
  // --------------------------------------------------------------------------

  nibble_packer packer (
    .clk            (clk),
    .rst_n          (rst_n),
    .advance        (advance),
    .segment_valid  (s5_stream_valid),
    .segment_flush  (s5_flush),
    .segment        (s5_segment),
    .segment_fill   (s5_fill),
    .segment_cross  (s5_cross),
    .segment_full   (s5_full),
    .stall          (stream_stall),
    .stream_valid   (stream_valid),
    .stream_data    (stream_data),
    .stream_strobe  (stream_strobe),
    .stream_last    (stream_last),
    .stream_ready   (stream_ready)
  );

  // --------------------------------------------------------------------------
  // Size list
  // --------------------------------------------------------------------------

  logic [1:0][SIZE_ENTRY_BITS-1:0] event_bytes;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      event_bytes[j] = SIZE_ENTRY_BITS'(s5_event_close[j][STREAM_POSITION_BITS-1:1])
                     + SIZE_ENTRY_BITS'(s5_event_close[j][0])
                     - SIZE_ENTRY_BITS'(s5_event_start[j]);
    end
  end

  size_list sizes (
    .clk          (clk),
    .rst_n        (rst_n),
    .group_write  (advance && s5_group_valid),
    .event_valid  (s5_event_valid),
    .event_bin    (s5_event_bin),
    .event_bytes  (event_bytes),
    .group_end    (s5_end),
    .group_room   (group_room),
    .size_valid   (size_valid),
    .size_data    (size_data),
    .size_burst   (size_burst),
    .size_last    (size_last),
    .size_ready   (size_ready)
  );

  assign advance = !stream_stall && !(s5_group_valid && !group_room);

  // --------------------------------------------------------------------------
  // Chunk completion
  // --------------------------------------------------------------------------

  logic  stream_finished;
  logic  size_finished;
  logic  stream_handed;
  logic  size_handed;

  assign stream_handed = stream_valid && stream_ready && stream_last;
  assign size_handed   = size_valid && size_ready && size_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepting       <= 1'b1;
      stream_finished <= 1'b0;
      size_finished   <= 1'b0;
      chunk_coded     <= 1'b0;
    end else begin
      chunk_coded <= 1'b0;
      if (accept && pair_last) begin
        accepting <= 1'b0;
      end
      if ((stream_finished || stream_handed) && (size_finished || size_handed)) begin
        stream_finished <= 1'b0;
        size_finished   <= 1'b0;
        chunk_coded     <= 1'b1;
        accepting       <= 1'b1;
      end else begin
        stream_finished <= stream_finished || stream_handed;
        size_finished   <= size_finished || size_handed;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pair_valid == 2'b10));
      assert (!(flush_pending && s4_valid));
      assert (!(s4_valid && s4_new[1] && !s4_new[0] && !run_open));
    end
  end

endmodule
