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

  localparam int STORE_DEPTH       = BURST_BEATS;
  localparam int STORE_BITS        = $clog2(STORE_DEPTH);
  localparam int OUTSTANDING_MAX   = 4;
  localparam int QUEUE_BITS        = $clog2(OUTSTANDING_MAX);
  localparam int SIZE_BURSTS       = BIN_COUNT * SIZE_ENTRY_BITS / AXI_DATA_BITS / BURST_BEATS;
  localparam int STREAM_BURST_BITS = 7;

  localparam logic KIND_STREAM = 1'b0;
  localparam logic KIND_SIZE   = 1'b1;

  // A burst is committed to the W order only once all its beats are stored.
  // The coder makes stream and size beats in step, so a burst that waited
  // for beats of its own kind could block the beats of the other kind for
  // good. The stream burst length is also known only then.

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic                 commit;
  logic                 commit_kind;
  logic [STORE_BITS:0]  commit_beats;
  logic                 load_beat;
  logic                 response;
  logic [2:0]           outstanding;
  logic [QUEUE_BITS:0]  queue_count;
  logic                 clear;

  // Owed beats go out without data while the core is in reset, so the
  // stores and the chunk state are dropped from its first edge. The
  // channel state drains by itself and is empty once busy falls.
  assign response = axi_bvalid && axi_bready;
  assign busy     = axi_awvalid || axi_wvalid || (queue_count != '0) || (outstanding != '0);
  assign clear    = both_reset || core_reset;

  // --------------------------------------------------------------------------
  // Stream store
  // --------------------------------------------------------------------------

  logic [AXI_DATA_BITS-1:0]    stream_store      [STORE_DEPTH];
  logic [STORE_DEPTH-1:0]      stream_store_last;
  logic [AXI_STROBE_BITS-1:0]  final_strobe;
  logic [STORE_BITS-1:0]       stream_write_pointer;
  logic [STORE_BITS-1:0]       stream_read_pointer;
  logic [STORE_BITS:0]         stream_count;
  logic [STORE_BITS:0]         stream_reserved;
  logic [STORE_BITS:0]         stream_free;
  logic                        stream_end_stored;
  logic                        stream_take;
  logic                        stream_send;

  assign stream_ready = !core_reset && !both_reset && (stream_count != (STORE_BITS+1)'(STORE_DEPTH));
  assign stream_take  = stream_valid && stream_ready;
  assign stream_free  = stream_count - stream_reserved;

  always_ff @(posedge clk) begin
    if (stream_take) begin
      stream_store[stream_write_pointer]      <= stream_data;
      stream_store_last[stream_write_pointer] <= stream_last;
    end
    if (stream_take && stream_last) begin
      final_strobe <= stream_strobe;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      stream_write_pointer <= '0;
      stream_read_pointer  <= '0;
      stream_count         <= '0;
      stream_reserved      <= '0;
      stream_end_stored    <= 1'b0;
    end else begin
      if (stream_take) begin
        stream_write_pointer <= stream_write_pointer + 1'b1;
      end
      if (stream_send) begin
        stream_read_pointer <= stream_read_pointer + 1'b1;
      end
      stream_count    <= stream_count + (STORE_BITS+1)'(stream_take) - (STORE_BITS+1)'(stream_send);
      stream_reserved <= stream_reserved
                       + ((commit && (commit_kind == KIND_STREAM)) ? commit_beats : '0)
                       - (STORE_BITS+1)'(stream_send);
      if (stream_take && stream_last) begin
        stream_end_stored <= 1'b1;
      end else if (commit && (commit_kind == KIND_STREAM)) begin
        stream_end_stored <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Size store
  // --------------------------------------------------------------------------

  logic [AXI_DATA_BITS-1:0]  size_store [STORE_DEPTH];
  logic [STORE_BITS-1:0]     size_write_pointer;
  logic [STORE_BITS-1:0]     size_read_pointer;
  logic [STORE_BITS:0]       size_count;
  logic [STORE_BITS:0]       size_reserved;
  logic                      size_take;
  logic                      size_send;

  assign size_ready = !core_reset && !both_reset && (size_count != (STORE_BITS+1)'(STORE_DEPTH));
  assign size_take  = size_valid && size_ready;

  always_ff @(posedge clk) begin
    if (size_take) begin
      size_store[size_write_pointer] <= size_data;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      size_write_pointer <= '0;
      size_read_pointer  <= '0;
      size_count         <= '0;
      size_reserved      <= '0;
    end else begin
      if (size_take) begin
        size_write_pointer <= size_write_pointer + 1'b1;
      end
      if (size_send) begin
        size_read_pointer <= size_read_pointer + 1'b1;
      end
      size_count    <= size_count + (STORE_BITS+1)'(size_take) - (STORE_BITS+1)'(size_send);
      size_reserved <= size_reserved
                     + ((commit && (commit_kind == KIND_SIZE)) ? commit_beats : '0)
                     - (STORE_BITS+1)'(size_send);
    end
  end

  // --------------------------------------------------------------------------
  // Burst commit and address channel
  // --------------------------------------------------------------------------

  logic                          stream_burst_ready;
  logic                          size_burst_ready;
  logic [STREAM_BURST_BITS-1:0]  stream_burst;
  logic [5:0]                    size_burst;
  logic                          stream_closed;
  logic                          size_closed;

  assign stream_burst_ready = !stream_closed
                           && (stream_end_stored ? (stream_free != '0)
                                                 : (stream_free == (STORE_BITS+1)'(STORE_DEPTH)));
  assign size_burst_ready   = !size_closed
                           && ((size_count - size_reserved) == (STORE_BITS+1)'(STORE_DEPTH));

  assign commit = !core_reset && !both_reset
               && (outstanding != 3'(OUTSTANDING_MAX))
               && (!axi_awvalid || axi_awready)
               && (stream_burst_ready || size_burst_ready);
  assign commit_kind  = stream_burst_ready ? KIND_STREAM : KIND_SIZE;
  assign commit_beats = stream_burst_ready ? stream_free : (STORE_BITS+1)'(STORE_DEPTH);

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
        axi_awaddr <= {size_base + (AXI_ADDRESS_BITS-8)'(size_burst), 8'h00};
      end
      axi_awlen <= 8'(commit_beats) - 8'd1;
    end
  end

  // Only one chunk is in the drain path, so the burst counts restart when
  // its last response has arrived.
  always_ff @(posedge clk) begin
    if (clear || chunk_written) begin
      stream_burst  <= '0;
      size_burst    <= '0;
      stream_closed <= 1'b0;
      size_closed   <= 1'b0;
    end else if (commit) begin
      if (commit_kind == KIND_STREAM) begin
        stream_burst  <= stream_burst + 1'b1;
        stream_closed <= stream_end_stored;
      end else begin
        size_burst  <= size_burst + 1'b1;
        size_closed <= (size_burst == 6'(SIZE_BURSTS - 1));
      end
    end
  end

  // --------------------------------------------------------------------------
  // W order queue
  // --------------------------------------------------------------------------

  logic                   queue_kind [OUTSTANDING_MAX];
  logic [3:0]             queue_last [OUTSTANDING_MAX];
  logic [QUEUE_BITS-1:0]  queue_write_pointer;
  logic [QUEUE_BITS-1:0]  queue_read_pointer;
  logic [3:0]             write_beat;
  logic                   head_kind;
  logic                   head_final;

  assign head_kind  = queue_kind[queue_read_pointer];
  assign head_final = (write_beat == queue_last[queue_read_pointer]);
  assign load_beat  = (queue_count != '0) && (!axi_wvalid || axi_wready);
  assign stream_send = load_beat && (head_kind == KIND_STREAM);
  assign size_send   = load_beat && (head_kind == KIND_SIZE);

  always_ff @(posedge clk) begin
    if (commit) begin
      queue_kind[queue_write_pointer] <= commit_kind;
      queue_last[queue_write_pointer] <= 4'(commit_beats - 1'b1);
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
      end else if (head_kind == KIND_STREAM) begin
        axi_wdata <= stream_store[stream_read_pointer];
        axi_wstrb <= stream_store_last[stream_read_pointer] ? final_strobe : '1;
      end else begin
        axi_wdata <= size_store[size_read_pointer];
        axi_wstrb <= '1;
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
      assert (!(size_take && size_last && !((size_burst == 6'(SIZE_BURSTS - 1))
                                            && (size_count - size_reserved == 5'd15))));
    end
  end

endmodule
