// ============================================================================
// axi_write_master.sv : AXI4 bursts of the stream and the size list
// ============================================================================

module axi_write_master
  import compactor_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          both_reset,

  input  logic [AXI_ADDRESS_BITS-1:8]   stream_base,
  input  logic [AXI_ADDRESS_BITS-1:8]   size_base,

  input  logic                          stream_valid,
  input  logic [AXI_DATA_BITS-1:0]      stream_data,
  input  logic [AXI_STROBE_BITS-1:0]    stream_strobe,
  input  logic                          stream_last,
  output logic                          stream_ready,

  input  logic                          size_valid,
  input  logic [AXI_DATA_BITS-1:0]      size_data,
  input  logic [SIZE_BURST_BITS-1:0]    size_burst,
  input  logic                          size_last,
  output logic                          size_ready,

  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDRESS_BITS-1:0]   axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_BITS-1:0]      axi_wdata,
  output logic [AXI_STROBE_BITS-1:0]    axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,

  output logic                          chunk_written,
  output logic                          error,
  output logic                          busy
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int BLOCK_BEATS       = 2;
  localparam int BLOCK_COUNT       = 2 * BURST_BEATS / BLOCK_BEATS;
  localparam int BLOCK_BITS        = $clog2(BLOCK_COUNT);
  localparam int OFFSET_BITS       = $clog2(BLOCK_BEATS);
  localparam int BURST_BLOCKS      = BURST_BEATS / BLOCK_BEATS;
  localparam int BEAT_BITS         = $clog2(BURST_BEATS);
  localparam int STORE_DEPTH       = BLOCK_COUNT * BLOCK_BEATS;
  localparam int ENTRY_BITS        = BLOCK_BITS + OFFSET_BITS;
  localparam int OUTSTANDING_MAX   = 4;
  localparam int QUEUE_BITS        = $clog2(OUTSTANDING_MAX);
  localparam int STREAM_BURST_BITS = 7;

  localparam logic KIND_STREAM = 1'b0;
  localparam logic KIND_SIZE   = 1'b1;

  // A burst is committed to the W order only once all its beats are stored.
  // The coder makes stream and size beats in step, so a burst that waited
  // for beats of its own kind could block the beats of the other kind for
  // good. The stream burst length is also known only then.
  //
  // Both kinds share one store of sixteen blocks of two beats, so a kind
  // whose full burst waits behind the other kind's burst goes on into a
  // free block. A burst being collected holds at most eight blocks, so a
  // kind that needs a block finds one free or a committed burst that will
  // free one. Blocks of four beats would also be free of deadlock, but
  // they come back too late on heavy streams.

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic                 commit;
  logic                 commit_kind;
  logic [BEAT_BITS:0]   commit_beats;
  logic                 load_beat;
  logic                 release_block;
  logic [BLOCK_BITS-1:0] head_block;
  logic                 response;
  logic [2:0]           outstanding;
  logic [QUEUE_BITS:0]  queue_count;
  logic                 clear;

  // Owed beats go out without data while the core is in reset, so the
  // store and the chunk state are dropped from its first edge. The
  // channel state drains by itself and is empty once busy falls.
  assign response = axi_bvalid && axi_bready;
  assign busy     = axi_awvalid || axi_wvalid || (queue_count != '0) || (outstanding != '0);
  assign clear    = both_reset || core_reset;

  // --------------------------------------------------------------------------
  // Beat intake
  // --------------------------------------------------------------------------

  logic                     stream_room;
  logic                     size_room;
  logic                     stream_take;
  logic                     size_take;
  logic                     take;
  logic [BEAT_BITS:0]       stream_count;
  logic [BEAT_BITS:0]       size_count;
  logic [OFFSET_BITS-1:0]   take_offset;
  logic                     take_new_block;
  logic [BLOCK_BITS-1:0]    take_block;
  logic [ENTRY_BITS-1:0]    take_entry;
  logic [BLOCK_COUNT-1:0]   block_free;
  logic [BLOCK_BITS-1:0]    free_block;

  logic [BURST_BLOCKS-1:0][BLOCK_BITS-1:0]  stream_blocks;
  logic [BURST_BLOCKS-1:0][BLOCK_BITS-1:0]  size_blocks;

  // One beat is stored a cycle. A size beat gives way to a stream beat,
  // because the size list keeps a spare beat and the packer does not.
  assign stream_ready = !clear && stream_room;
  assign size_ready   = !clear && size_room && !(stream_valid && stream_room);
  assign stream_take  = stream_valid && stream_ready;
  assign size_take    = size_valid && size_ready;
  assign take         = stream_take || size_take;

  always_comb begin
    free_block = '0;
    for (int b = BLOCK_COUNT - 1; b >= 0; b--) begin
      if (block_free[b]) begin
        free_block = BLOCK_BITS'(b);
      end
    end
  end

  always_comb begin
    take_offset    = size_take ? size_count[OFFSET_BITS-1:0] : stream_count[OFFSET_BITS-1:0];
    take_new_block = (take_offset == '0);
    if (take_new_block) begin
      take_block = free_block;
    end else if (size_take) begin
      take_block = size_blocks[size_count[BEAT_BITS-1:OFFSET_BITS]];
    end else begin
      take_block = stream_blocks[stream_count[BEAT_BITS-1:OFFSET_BITS]];
    end
    take_entry = {take_block, take_offset};
  end

  // --------------------------------------------------------------------------
  // Beat store
  // --------------------------------------------------------------------------

  logic [AXI_DATA_BITS-1:0]    store [STORE_DEPTH];
  logic [AXI_STROBE_BITS-1:0]  final_strobe;

  always_ff @(posedge clk) begin
    if (take) begin
      store[take_entry] <= size_take ? size_data : stream_data;
    end
    if (stream_take && stream_last) begin
      final_strobe <= stream_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_take && take_new_block) begin
      stream_blocks[stream_count[BEAT_BITS-1:OFFSET_BITS]] <= free_block;
    end
    if (size_take && take_new_block) begin
      size_blocks[size_count[BEAT_BITS-1:OFFSET_BITS]] <= free_block;
    end
  end

  // Rooms are kept one cycle ahead from the next counts and free blocks
  logic [BEAT_BITS:0]      stream_count_next;
  logic [BEAT_BITS:0]      size_count_next;
  logic [BLOCK_COUNT-1:0]  block_free_next;
  logic                    stream_commit;
  logic                    size_commit;

  assign stream_commit = commit && (commit_kind == KIND_STREAM);
  assign size_commit   = commit && (commit_kind == KIND_SIZE);

  always_comb begin
    stream_count_next = stream_commit ? '0 : stream_count + (BEAT_BITS+1)'(stream_take);
    size_count_next   = size_commit ? '0 : size_count + (BEAT_BITS+1)'(size_take);
    block_free_next   = block_free;
    if (take && take_new_block) begin
      block_free_next[free_block] = 1'b0;
    end
    if (release_block) begin
      block_free_next[head_block] = 1'b1;
    end
  end

  logic                    stream_end_stored;
  logic                    size_end_stored;
  logic [SIZE_BURST_BITS-1:0] size_number;

  always_ff @(posedge clk) begin
    if (clear) begin
      stream_count      <= '0;
      size_count        <= '0;
      block_free        <= '1;
      stream_room       <= 1'b1;
      size_room         <= 1'b1;
      stream_end_stored <= 1'b0;
      size_end_stored   <= 1'b0;
    end else begin
      stream_count <= stream_count_next;
      size_count   <= size_count_next;
      block_free   <= block_free_next;
      stream_room  <= (stream_count_next[OFFSET_BITS-1:0] != '0)
                   || (!stream_count_next[BEAT_BITS] && (block_free_next != '0));
      size_room    <= (size_count_next[OFFSET_BITS-1:0] != '0)
                   || (!size_count_next[BEAT_BITS] && (block_free_next != '0));
      if (stream_take && stream_last) begin
        stream_end_stored <= 1'b1;
      end else if (stream_commit) begin
        stream_end_stored <= 1'b0;
      end
      if (size_take && size_last) begin
        size_end_stored <= 1'b1;
      end else if (size_commit) begin
        size_end_stored <= 1'b0;
      end
    end
  end

  // The size list may start at any burst, so each burst takes its number
  // from its first beat
  always_ff @(posedge clk) begin
    if (size_take && (size_count == '0)) begin
      size_number <= size_burst;
    end
  end

  // --------------------------------------------------------------------------
  // Burst commit and address channel
  // --------------------------------------------------------------------------

  logic                          stream_burst_ready;
  logic                          size_burst_ready;
  logic [STREAM_BURST_BITS-1:0]  stream_burst;
  logic                          stream_closed;
  logic                          size_closed;

  assign stream_burst_ready = stream_end_stored || stream_count[BEAT_BITS];
  assign size_burst_ready   = size_count[BEAT_BITS];

  // A burst commits only while the address channel is empty, so that
  // axi_awready reaches registers alone and no clock-gate enable. Bursts of
  // 16 beats need one address in 16 cycles.
  assign commit = !clear
               && (outstanding != 3'(OUTSTANDING_MAX))
               && !axi_awvalid
               && (stream_burst_ready || size_burst_ready);
  assign commit_kind  = stream_burst_ready ? KIND_STREAM : KIND_SIZE;
  assign commit_beats = stream_burst_ready ? stream_count : size_count;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      axi_awvalid <= 1'b0;
    end else if (commit) begin
      axi_awvalid <= 1'b1;
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      if (commit_kind == KIND_STREAM) begin
        axi_awaddr <= {stream_base + (AXI_ADDRESS_BITS-8)'(stream_burst), 8'h00};
      end else begin
        axi_awaddr <= {size_base + (AXI_ADDRESS_BITS-8)'(size_number), 8'h00};
      end
      axi_awlen <= 8'(commit_beats) - 8'd1;
    end
  end

  // Only one chunk is in the drain path, so the burst count restarts when
  // its last response has arrived.
  always_ff @(posedge clk) begin
    if (clear || chunk_written) begin
      stream_burst  <= '0;
      stream_closed <= 1'b0;
      size_closed   <= 1'b0;
    end else begin
      if (stream_commit) begin
        stream_burst  <= stream_burst + 1'b1;
        stream_closed <= stream_end_stored;
      end
      if (size_commit) begin
        size_closed <= size_end_stored;
      end
    end
  end

  // --------------------------------------------------------------------------
  // W order queue
  // --------------------------------------------------------------------------

  logic                   queue_closes [OUTSTANDING_MAX];
  logic [BEAT_BITS-1:0]   queue_last   [OUTSTANDING_MAX];
  logic [BURST_BLOCKS-1:0][BLOCK_BITS-1:0]  queue_blocks [OUTSTANDING_MAX];
  logic [QUEUE_BITS-1:0]  queue_write_pointer;
  logic [QUEUE_BITS-1:0]  queue_read_pointer;
  logic [BEAT_BITS-1:0]   write_beat;
  logic                   head_final;
  logic                   head_closes;
  logic [ENTRY_BITS-1:0]  head_entry;

  assign head_closes   = queue_closes[queue_read_pointer];
  assign head_final    = (write_beat == queue_last[queue_read_pointer]);
  assign head_block    = queue_blocks[queue_read_pointer][write_beat[BEAT_BITS-1:OFFSET_BITS]];
  assign head_entry    = {head_block, write_beat[OFFSET_BITS-1:0]};
  assign load_beat     = (queue_count != '0) && (!axi_wvalid || axi_wready);
  assign release_block = load_beat && (head_final || (write_beat[OFFSET_BITS-1:0] == '1));

  always_ff @(posedge clk) begin
    if (commit) begin
      queue_closes[queue_write_pointer] <= stream_end_stored;
      queue_last[queue_write_pointer]   <= BEAT_BITS'(commit_beats - 1'b1);
      queue_blocks[queue_write_pointer] <= (commit_kind == KIND_STREAM) ? stream_blocks : size_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (both_reset) begin
      queue_write_pointer <= '0;
      queue_read_pointer  <= '0;
      queue_count         <= '0;
      write_beat          <= '0;
    end else begin
      if (commit) begin
        queue_write_pointer <= queue_write_pointer + 1'b1;
      end
      if (load_beat && head_final) begin
        queue_read_pointer <= queue_read_pointer + 1'b1;
      end
      if (load_beat) begin
        write_beat <= head_final ? '0 : write_beat + 1'b1;
      end
      queue_count <= queue_count + (QUEUE_BITS+1)'(commit) - (QUEUE_BITS+1)'(load_beat && head_final);
    end
  end

  // --------------------------------------------------------------------------
  // Write data channel
  // --------------------------------------------------------------------------

  // Beats owed while the core is in reset carry no data and no strobes. A
  // beat already on the channel keeps its payload until it is accepted.
  always_ff @(posedge clk) begin
    if (both_reset) begin
      axi_wvalid <= 1'b0;
    end else if (load_beat) begin
      axi_wvalid <= 1'b1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_beat) begin
      axi_wlast <= head_final;
      if (core_reset) begin
        axi_wdata <= '0;
        axi_wstrb <= '0;
      end else begin
        axi_wdata <= store[head_entry];
        axi_wstrb <= (head_closes && head_final) ? final_strobe : '1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Response channel
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (both_reset) begin
      axi_bready    <= 1'b0;
      outstanding   <= '0;
      error         <= 1'b0;
      chunk_written <= 1'b0;
    end else begin
      axi_bready    <= 1'b1;
      outstanding   <= outstanding + 3'(commit) - 3'(response);
      error         <= response && ((axi_bresp == 2'b10) || (axi_bresp == 2'b11));
      chunk_written <= response && (outstanding == 3'd1) && stream_closed && size_closed
                    && !core_reset;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic                         address_held;
  logic                         data_held;
  logic [AXI_ADDRESS_BITS-1:0]  held_address;
  logic [7:0]                   held_length;
  logic [AXI_DATA_BITS-1:0]     held_data;
  logic [AXI_STROBE_BITS-1:0]   held_strobe;
  logic                         held_last;
  logic                         address_new;
  logic [2:0]                   issued;
  logic [7:0]                   check_length [8];
  logic [2:0]                   check_write;
  logic [2:0]                   check_read;
  logic [7:0]                   check_beat;

  assign address_new = axi_awvalid && !address_held;

  always_ff @(posedge clk) begin
    if (both_reset) begin
      address_held <= 1'b0;
      data_held    <= 1'b0;
      issued       <= '0;
      check_write  <= '0;
      check_read   <= '0;
      check_beat   <= '0;
    end else begin
      address_held <= axi_awvalid && !axi_awready;
      data_held    <= axi_wvalid && !axi_wready;
      issued       <= issued + 3'(address_new) - 3'(response);
      if (address_new) begin
        check_write <= check_write + 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        check_beat <= axi_wlast ? '0 : check_beat + 1'b1;
        if (axi_wlast) begin
          check_read <= check_read + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    held_address <= axi_awaddr;
    held_length  <= axi_awlen;
    held_data    <= axi_wdata;
    held_strobe  <= axi_wstrb;
    held_last    <= axi_wlast;
    if (address_new) begin
      check_length[check_write] <= axi_awlen;
    end
  end

  always_ff @(posedge clk) begin
    if (!both_reset) begin
      if (address_held) begin
        assert (axi_awvalid && (axi_awaddr == held_address) && (axi_awlen == held_length));
      end
      if (data_held) begin
        assert (axi_wvalid && (axi_wdata == held_data) && (axi_wstrb == held_strobe)
                && (axi_wlast == held_last));
      end
      if (address_new) begin
        assert (axi_awaddr[7:0] == 8'h00);
        assert (axi_awlen < 8'(BURST_BEATS));
      end
      if (axi_wvalid && axi_wready) begin
        assert (check_write != check_read);
        assert (axi_wlast == (check_beat == check_length[check_read]));
      end
      assert (issued <= 3'(OUTSTANDING_MAX));
      assert (!(response && (outstanding == '0)));
      assert (!(size_take && size_last && (size_count != (BEAT_BITS+1)'(BURST_BEATS - 1))));
      assert (!(take && !take_new_block && block_free[take_block]));
      assert (!(take && take_new_block && (block_free == '0)));
      assert (!(release_block && !clear && block_free[head_block]));
      assert (!(stream_take && size_take));
    end
  end

endmodule
