// ============================================================================
// bank_control.sv : command decode, pass reads, readout and drain timing
// ============================================================================

module bank_control
  import compactor_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             descending,

  input  logic                             control_valid,
  input  logic [2:0]                       control_opcode,
  input  logic [2:0]                       control_argument,
  output logic                             control_busy,

  output logic                             histogram_clear,
  output logic [2:0]                       count_digit,
  output logic                             readout_load,
  output logic [BEAT_INDEX_BITS-1:0]       readout_beat,

  input  logic [1:0]                       delivery_valid,
  output logic                             loading,

  input  logic                             room,
  output logic                             pass_read,
  output logic                             pass_buffer,
  output logic [SRAM_ADDRESS_BITS-1:0]     pass_address,
  output logic                             pass_odd,
  output logic [1:0]                       read_pairs,
  output logic [1:0]                       pass_index,
  output logic [1:0]                       lookup_valid,

  input  logic [1:0]                       write_valid,
  output logic                             write_buffer,

  input  logic                             scatter_pending,
  input  logic                             receive_occupied,

  input  logic                             drain_valid,
  input  logic                             drain_buffer,
  input  logic [SRAM_ADDRESS_BITS-1:0]     drain_address,
  output logic                             drain_read,
  output logic                             drain_read_buffer,
  output logic [SRAM_ADDRESS_BITS-1:0]     drain_read_address,
  input  logic [1:0][PAIR_BITS-1:0]        read_data,
  output logic                             drain_return_valid,
  output logic [2*PAIR_BITS-1:0]           drain_return_data
);

  localparam int READS_BITS = COUNT_BITS;
  localparam int LOAD_BITS  = $clog2(TABLE_BEATS + 1);

  logic                             command_valid;
  logic [2:0]                       command_opcode;
  logic [2:0]                       command_argument;
  logic                             is_fill;
  logic                             is_readout;
  logic                             is_load;
  logic                             is_pass;

  logic                             write_buffer_held;
  logic [COUNT_BITS-1:0]            write_count;
  logic [COUNT_BITS-2:0]            odd_limit;
  logic [READS_BITS-1:0]            reads_left;
  logic [1:0]                       fetch_valid;

  logic                             readout_running;
  logic [BEAT_INDEX_BITS-1:0]       beat_counter;
  logic [LOAD_BITS-1:0]             load_left;
  logic                             load_beat;

  logic                             drain_fetch;
  logic                             drain_ready;

  // ==========================================================================
  // Command register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= control_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (control_valid) begin
      command_opcode   <= control_opcode;
      command_argument <= control_argument;
    end
  end

  assign is_fill    = command_valid && command_opcode == OPCODE_FILL;
  assign is_readout = command_valid && command_opcode == OPCODE_READOUT;
  assign is_load    = command_valid && command_opcode == OPCODE_LOAD;
  assign is_pass    = command_valid && command_opcode == OPCODE_PASS;

  assign histogram_clear = is_fill || is_pass;

  // ==========================================================================
  // Write side
  // ==========================================================================

  // The new write buffer is used in the command cycle itself, so a delivery
  // that arrives together with FILL lands in the right buffer.
  always_ff @(posedge clk) begin
    if (is_fill || is_pass) begin
      write_buffer_held <= write_buffer;
    end
  end

  always_comb begin
    if (is_fill) begin
      write_buffer = command_argument[0];
    end else if (is_pass) begin
      write_buffer = !command_argument[0];
    end else begin
      write_buffer = write_buffer_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (histogram_clear) begin
      write_count <= COUNT_BITS'(write_valid[0]) + COUNT_BITS'(write_valid[1]);
    end else if (|write_valid) begin
      write_count <= write_count + COUNT_BITS'(write_valid[0]) + COUNT_BITS'(write_valid[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (is_fill) begin
      count_digit <= '0;
    end else if (is_pass) begin
      count_digit <= 3'(command_argument[2:1]) + 3'd1;
    end
  end

  // ==========================================================================
  // Pass reads
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (is_pass) begin
      odd_limit   <= write_count[COUNT_BITS-1:1];
      pass_buffer <= command_argument[0];
      pass_index  <= command_argument[2:1];
    end
  end

  // Descending banks start at the pair holding the last word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= '0;
    end else if (is_pass) begin
      reads_left <= (write_count + 1'b1) >> 1;
    end else if (pass_read) begin
      reads_left <= reads_left - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (is_pass) begin
      pass_address <= descending ? SRAM_ADDRESS_BITS'((write_count - 1'b1) >> 1) : '0;
    end else if (pass_read) begin
      pass_address <= descending ? pass_address - 1'b1 : pass_address + 1'b1;
    end
  end

  assign pass_read  = reads_left != '0 && room;
  assign pass_odd   = (COUNT_BITS - 1)'(pass_address) != odd_limit;
  assign read_pairs = pass_read ? 2'd1 + 2'(pass_odd) : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid  <= '0;
      lookup_valid <= '0;
    end else begin
      fetch_valid  <= {pass_read && pass_odd, pass_read};
      lookup_valid <= fetch_valid;
    end
  end

  // ==========================================================================
  // Histogram readout
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_running <= 1'b0;
    end else if (is_readout) begin
      readout_running <= TABLE_BEATS > 1;
    end else if (beat_counter == BEAT_INDEX_BITS'(TABLE_BEATS - 1)) begin
      readout_running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (is_readout) begin
      beat_counter <= BEAT_INDEX_BITS'(1);
    end else if (readout_running) begin
      beat_counter <= beat_counter + 1'b1;
    end
  end

  assign readout_load = is_readout || readout_running;
  assign readout_beat = readout_running ? beat_counter : '0;

  // ==========================================================================
  // Offset load
  // ==========================================================================

  // A beat that reaches the bank together with LOAD is already taken
  assign loading   = is_load || load_left != '0;
  assign load_beat = loading && |delivery_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_left <= '0;
    end else if (is_load) begin
      load_left <= LOAD_BITS'(TABLE_BEATS) - LOAD_BITS'(load_beat);
    end else if (load_beat) begin
      load_left <= load_left - 1'b1;
    end
  end

  // ==========================================================================
  // Busy
  // ==========================================================================

  // A PASS is decoded straight from the pins to raise busy in the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_busy <= 1'b0;
    end else begin
      control_busy <= (control_valid && control_opcode == OPCODE_PASS)
                   || is_pass
                   || reads_left != '0
                   || |fetch_valid
                   || |lookup_valid
                   || scatter_pending
                   || |delivery_valid
                   || receive_occupied;
    end
  end

  // ==========================================================================
  // Drain
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read         <= 1'b0;
      drain_fetch        <= 1'b0;
      drain_ready        <= 1'b0;
      drain_return_valid <= 1'b0;
    end else begin
      drain_read         <= drain_valid;
      drain_fetch        <= drain_read;
      drain_ready        <= drain_fetch;
      drain_return_valid <= drain_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_valid) begin
      drain_read_buffer  <= drain_buffer;
      drain_read_address <= drain_address;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_ready) begin
      drain_return_data <= read_data;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 4)) begin
      assert (drain_return_valid == $past(drain_valid, 4));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_read && drain_read));
      assert (write_count <= COUNT_BITS'(BANK_PAIRS));
    end
  end

endmodule
