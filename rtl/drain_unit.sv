// ============================================================================
// drain_unit.sv : reads a sorted chunk from the banks in order
// ============================================================================

module drain_unit
  import compactor_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,
  input  logic [12:0]               pair_count,
  input  logic                      buffer,

  output logic [BANK_COUNT-1:0]     drain_valid,
  output logic                      drain_buffer,
  output logic [7:0]                drain_address,
  input  logic [BANK_COUNT-1:0]     drain_return_valid,
  input  logic [BANK_COUNT*64-1:0]  drain_return_data,
  output logic                      reads_done,

  output logic [1:0]                pair_valid,
  output logic [63:0]               pair_data,
  output logic                      pair_last,
  input  logic                      pair_ready
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int BEAT_BITS    = POSITION_BITS - 1;
  localparam int SKID_DEPTH   = 8;
  localparam int SKID_BITS    = $clog2(SKID_DEPTH);
  localparam int RETURN_DELAY = 5;

  // --------------------------------------------------------------------------
  // Chunk state
  // --------------------------------------------------------------------------

  logic                  reading;
  logic [BEAT_BITS-1:0]  read_beat;
  logic [BEAT_BITS-1:0]  final_beat;
  logic                  odd_count;
  logic [SKID_BITS:0]    credits;
  logic                  issue;
  logic                  pop;

  assign issue = reading && (credits != '0);

  // The last pass places position p in bank p[11:9] + p[8:6] + p[5:3]
  logic [BANK_BITS-1:0]  read_bank;

  assign read_bank = read_beat[10:8] + read_beat[7:5] + read_beat[4:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (issue && (read_beat == final_beat)) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_beat    <= '0;
      final_beat   <= BEAT_BITS'((pair_count - 13'd1) >> 1);
      odd_count    <= pair_count[0];
      drain_buffer <= buffer;
    end else if (issue) begin
      read_beat <= read_beat + 1'b1;
    end
  end

  // A read is issued only against a free skid entry, so a return always has
  // room when it lands, whatever the coder does with pair_ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= (SKID_BITS+1)'(SKID_DEPTH);
    end else begin
      credits <= credits - (SKID_BITS+1)'(issue) + (SKID_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Command register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_valid <= '0;
      reads_done  <= 1'b0;
    end else begin
      drain_valid <= issue ? (BANK_COUNT)'(1) << read_bank : '0;
      reads_done  <= issue && (read_beat == final_beat);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      drain_address <= read_beat[SRAM_ADDRESS_BITS-1:0];
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // At most one bank returns in a cycle, so an AND-OR merge ahead of the
  // register saves seven 64-bit registers.
  logic [63:0]  return_merge;
  logic         return_valid;
  logic [63:0]  return_data;

  always_comb begin
    return_merge = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      return_merge |= drain_return_data[64*b +: 64] & {64{drain_return_valid[b]}};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= |drain_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|drain_return_valid) begin
      return_data <= return_merge;
    end
  end

  // --------------------------------------------------------------------------
  // Skid buffer
  // --------------------------------------------------------------------------

  logic [63:0]           skid_data [SKID_DEPTH];
  logic [SKID_BITS-1:0]  write_pointer;
  logic [SKID_BITS-1:0]  read_pointer;
  logic [SKID_BITS:0]    skid_count;
  logic [BEAT_BITS-1:0]  out_beat;
  logic                  out_final;

  assign pop = (skid_count != '0) && pair_ready;

  always_ff @(posedge clk) begin
    if (return_valid) begin
      skid_data[write_pointer] <= return_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      skid_count    <= '0;
      out_beat      <= '0;
    end else begin
      if (return_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
        out_beat     <= out_final ? '0 : out_beat + 1'b1;
      end
      skid_count <= skid_count + (SKID_BITS+1)'(return_valid) - (SKID_BITS+1)'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Pairs to the coder
  // --------------------------------------------------------------------------

  assign out_final  = (out_beat == final_beat);
  assign pair_data  = skid_data[read_pointer];
  assign pair_last  = (skid_count != '0) && out_final;
  assign pair_valid = (skid_count == '0) ? 2'b00 :
                      (out_final && odd_count) ? 2'b01 : 2'b11;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  logic [RETURN_DELAY-2:0]  command_history;
  logic [SKID_BITS+1:0]     returns_owed;
  logic [SKID_BITS+1:0]     owed_after;
  logic [SKID_BITS+1:0]     recent_commands;

  always_comb begin
    owed_after = returns_owed + (SKID_BITS+2)'(|drain_valid) - (SKID_BITS+2)'(return_valid);
    recent_commands = '0;
    for (int k = 0; k < RETURN_DELAY - 1; k++) begin
      recent_commands += (SKID_BITS+2)'(command_history[k]);
    end
    recent_commands += (SKID_BITS+2)'(|drain_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_history <= '0;
      returns_owed    <= '0;
    end else begin
      command_history <= {command_history[RETURN_DELAY-3:0], |drain_valid};
      returns_owed    <= owed_after;
    end
  end

  // Every read must be back in the input register five edges after its
  // command register, which is the sixth register of the drain path.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((drain_return_valid & (drain_return_valid - 1'b1)) == '0);
      assert (!(start && reading));
      assert (!return_valid || (returns_owed + (SKID_BITS+2)'(|drain_valid) != '0));
      assert (owed_after <= recent_commands);
      assert (!(return_valid && (skid_count == (SKID_BITS+1)'(SKID_DEPTH))));
      assert (credits <= (SKID_BITS+1)'(SKID_DEPTH));
    end
  end

endmodule
