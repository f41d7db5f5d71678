// ============================================================================
// chunk_sequencer.sv : chunk schedule, bank commands and counters
// ============================================================================

module chunk_sequencer
  import compactor_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  output logic                             fill_start,
  input  logic                             chunk_started,
  input  logic                             carry_started,
  input  logic                             carry_held,
  input  logic                             chunk_closed,
  input  logic [POSITION_BITS:0]           chunk_pairs,
  input  logic                             filling,
  input  logic                             carry_waiting,

  input  logic [AXI_ADDRESS_BITS-1:8]      stream_base,
  input  logic [AXI_ADDRESS_BITS-1:8]      size_base,

  output logic                             control_valid,
  output logic [2:0]                       control_opcode,
  output logic [CONTROL_ARGUMENT_BITS-1:0] control_argument,
  input  logic [BANK_COUNT-1:0]            bank_busy,
  input  logic                             crossbar_empty,
  input  logic                             load_last,

  output logic                             drain_start,
  output logic [POSITION_BITS:0]           drain_pairs,
  output logic                             drain_buffer,
  output logic [AXI_ADDRESS_BITS-1:8]      drain_stream_base,
  output logic [AXI_ADDRESS_BITS-1:8]      drain_size_base,
  input  logic                             reads_done,
  input  logic                             chunk_coded,
  input  logic [15:0]                      stream_bytes,
  input  logic                             chunk_written,
  input  logic                             axi_error,
  input  logic [1:0]                       duplicate_count,

  output logic [2:0]                       status,
  output logic [3:0]                       irq_events,
  output logic [31:0]                      chunk_count,
  output logic [31:0]                      last_stream_bytes,
  output logic [31:0]                      last_pair_count,
  output logic [31:0]                      axi_error_count,
  output logic [31:0]                      duplicate_total
);

  localparam int   PASS_BITS = 2;
  localparam logic LAST_READ = 1'((PASS_COUNT - 1) % 2);

  typedef enum logic [2:0] {
    NEXT_FILL,
    FILL_WAIT,
    SETTLE,
    LOAD,
    LOADING,
    PASS_RUN,
    DONE
  } state_t;

  // ==========================================================================
  // Schedule
  // ==========================================================================

  state_t                 state;
  logic [PASS_BITS-1:0]   pass_index;
  logic                   fill_buffer;
  logic                   loaded;
  logic                   quiet;
  logic                   drain_active;
  logic                   reads_pending;
  logic                   held_buffer;

  logic                   idle;
  logic                   settled;
  logic                   read_buffer;
  logic                   write_free;
  logic                   last_pass;
  logic                   readout_issue;
  logic                   pass_issue;
  logic                   finish;
  logic                   issue;
  logic [2:0]             opcode;
  logic [CONTROL_ARGUMENT_BITS-1:0] argument;

  // Writes have settled after two idle cycles in a row, counted from the
  // cycle after a command or a fill close, because a bank shows busy one
  // cycle after its command and a delivery two cycles after the crossbar
  assign idle          = crossbar_empty && bank_busy == '0;
  assign settled       = quiet && idle;

  assign read_buffer   = fill_buffer ^ pass_index[0];
  assign write_free    = !(reads_pending && held_buffer == !read_buffer);
  assign last_pass     = (pass_index == PASS_BITS'(PASS_COUNT - 1));
  assign readout_issue = settled && (state == SETTLE || (state == PASS_RUN && !last_pass));
  assign pass_issue    = (state == LOADING) && (loaded || load_last) && write_free;
  assign finish        = settled && state == PASS_RUN && last_pass;
  assign drain_start   = (state == DONE) && !drain_active;
  assign fill_start    = (state == NEXT_FILL) || drain_start;

  always_comb begin
    issue    = 1'b0;
    opcode   = OPCODE_NONE;
    argument = '0;
    if (fill_start) begin
      issue       = 1'b1;
      opcode      = OPCODE_FILL;
      argument[0] = (state == DONE) ? fill_buffer ^ LAST_READ : fill_buffer;
    end else if (readout_issue) begin
      issue       = 1'b1;
      opcode      = OPCODE_READOUT;
    end else if (state == LOAD) begin
      issue       = 1'b1;
      opcode      = OPCODE_LOAD;
    end else if (pass_issue) begin
      issue       = 1'b1;
      opcode      = OPCODE_PASS;
      argument    = {1'b0, pass_index, read_buffer};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= NEXT_FILL;
      pass_index  <= '0;
      fill_buffer <= 1'b0;
      loaded      <= 1'b0;
    end else begin
      case (state)
        NEXT_FILL: begin
          state <= FILL_WAIT;
        end
        FILL_WAIT: begin
          if (chunk_closed) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          if (readout_issue) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          state <= LOADING;
        end
        LOADING: begin
          if (load_last) begin
            loaded <= 1'b1;
          end
          if (pass_issue) begin
            state  <= PASS_RUN;
            loaded <= 1'b0;
          end
        end
        PASS_RUN: begin
          if (readout_issue) begin
            state      <= LOAD;
            pass_index <= pass_index + 1'b1;
          end else if (finish) begin
            state      <= DONE;
          end
        end
        default: begin
          // DONE holds until the drain path is free
        end
      endcase

      // The next chunk's fill starts with the drain of this one
      if (drain_start) begin
        state       <= FILL_WAIT;
        pass_index  <= '0;
        fill_buffer <= fill_buffer ^ LAST_READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet <= 1'b0;
    end else begin
      quiet <= idle && !issue && !chunk_closed;
    end
  end

  // ==========================================================================
  // Bank commands
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_valid <= 1'b0;
    end else begin
      control_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      control_opcode   <= opcode;
      control_argument <= argument;
    end
  end

  // ==========================================================================
  // Chunk settings
  // ==========================================================================

  // The chunk being filled or sorted keeps its own copy. A pair carried
  // past a 4,096 close starts the next chunk while this one sorts, so that
  // chunk's copy waits in a second register until its fill resumes.
  logic [AXI_ADDRESS_BITS-1:8] chunk_stream_base;
  logic [AXI_ADDRESS_BITS-1:8] chunk_size_base;
  logic [AXI_ADDRESS_BITS-1:8] next_stream_base;
  logic [AXI_ADDRESS_BITS-1:8] next_size_base;
  logic [POSITION_BITS:0]      written_pairs;
  logic [15:0]                 coded_bytes;

  always_ff @(posedge clk) begin
    if (carry_started) begin
      next_stream_base <= stream_base;
      next_size_base   <= size_base;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_started) begin
      chunk_stream_base <= stream_base;
      chunk_size_base   <= size_base;
    end else if (fill_start && carry_held) begin
      chunk_stream_base <= next_stream_base;
      chunk_size_base   <= next_size_base;
    end
  end

  // The drain unit takes its pair count and buffer in the start cycle
  assign drain_pairs  = chunk_pairs;
  assign drain_buffer = !(fill_buffer ^ LAST_READ);

  always_ff @(posedge clk) begin
    if (drain_start) begin
      drain_stream_base <= chunk_stream_base;
      drain_size_base   <= chunk_size_base;
      written_pairs     <= chunk_pairs;
      held_buffer       <= drain_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_coded) begin
      coded_bytes <= stream_bytes;
    end
  end

  // ==========================================================================
  // Drain state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active  <= 1'b0;
      reads_pending <= 1'b0;
    end else begin
      if (drain_start) begin
        drain_active <= 1'b1;
      end else if (chunk_written) begin
        drain_active <= 1'b0;
      end
      if (drain_start) begin
        reads_pending <= 1'b1;
      end else if (reads_done) begin
        reads_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Status, events and counters
  // ==========================================================================

  assign status[0] = filling;
  assign status[1] = carry_waiting
                   || state == SETTLE || state == LOAD || state == LOADING
                   || state == PASS_RUN;
  assign status[2] = drain_active || state == DONE;

  // Duplicates are gathered over the drain and reported with the chunk's
  // other figures when its last response arrives.
  logic [COUNT_BITS+2:0] chunk_duplicates;
  logic [COUNT_BITS+2:0] written_duplicates;

  assign written_duplicates = chunk_duplicates + (COUNT_BITS+3)'(duplicate_count);

  always_ff @(posedge clk) begin
    if (!rst_n || chunk_written) begin
      chunk_duplicates <= '0;
    end else begin
      chunk_duplicates <= written_duplicates;
    end
  end

  assign irq_events = {chunk_started || carry_started, chunk_written && written_duplicates != '0, axi_error, chunk_written};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_count       <= '0;
      last_stream_bytes <= '0;
      last_pair_count   <= '0;
      axi_error_count   <= '0;
      duplicate_total   <= '0;
    end else begin
      if (chunk_written) begin
        chunk_count       <= chunk_count + 1'b1;
        last_stream_bytes <= 32'(chunk_coded ? stream_bytes : coded_bytes);
        last_pair_count   <= 32'(written_pairs);
      end
      if (axi_error) begin
        axi_error_count   <= axi_error_count + 1'b1;
      end
      if (chunk_written) begin
        duplicate_total   <= duplicate_total + 32'(written_duplicates);
      end
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(chunk_closed && state != FILL_WAIT));
      assert (!(chunk_written && !drain_active));
      assert (!(reads_done && !reads_pending));
      assert (!(pass_issue && reads_pending && held_buffer == !read_buffer));
      assert (!(fill_start && reads_pending && held_buffer == argument[0]));
      assert (!(drain_start && reads_pending));
    end
  end

endmodule
