// ============================================================================
// digit_histogram.sv : digit counts of the pairs written to a bank
// ============================================================================

module digit_histogram
  import compactor_pkg::*;
(
  input  logic                         clk,

  input  logic                         clear,
  input  logic [2:0]                   digit_index,
  input  logic [1:0]                   write_valid,
  input  logic [1:0][BIN_BITS-1:0]     write_bin,

  input  logic [BEAT_INDEX_BITS-1:0]   beat,
  output logic [1:0][REQUEST_BITS-1:0] readout_word
);

  localparam int EXTENDED_BITS = 8 * RADIX_BITS;
  localparam int READOUT_SLOTS = (1 << BEAT_INDEX_BITS) * DIGITS_PER_BEAT;

  logic [COUNT_BITS-1:0]     count [DIGIT_COUNT];
  logic [COUNT_BITS-1:0]     padded [READOUT_SLOTS];
  logic [1:0]                counted_valid;
  logic [1:0][BIN_BITS-1:0]  counted_bin;
  logic [1:0][RADIX_BITS-1:0] digit;

  // ==========================================================================
  // Written pairs
  // ==========================================================================

  // Counting one cycle after the SRAM write keeps the decode and increment off
  // the receive-queue path. The digit is taken after the register, so a write
  // in the same cycle as FILL or PASS uses the new digit.
  always_ff @(posedge clk) begin
    counted_valid <= write_valid;
  end

  for (genvar w = 0; w < 2; w++) begin : g_write
    logic [EXTENDED_BITS-1:0] extended;

    always_ff @(posedge clk) begin
      if (write_valid[w]) begin
        counted_bin[w] <= write_bin[w];
      end
    end

    assign extended = EXTENDED_BITS'(counted_bin[w]);
    assign digit[w] = extended[digit_index * RADIX_BITS +: RADIX_BITS];
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  for (genvar e = 0; e < DIGIT_COUNT; e++) begin : g_count
    logic [1:0] hit;

    assign hit[0] = counted_valid[0] && digit[0] == RADIX_BITS'(e);
    assign hit[1] = counted_valid[1] && digit[1] == RADIX_BITS'(e);

    always_ff @(posedge clk) begin
      if (clear) begin
        count[e] <= '0;
      end else if (|hit) begin
        count[e] <= count[e] + COUNT_BITS'(hit[0]) + COUNT_BITS'(hit[1]);
      end
    end
  end

  // ==========================================================================
  // Readout beat
  // ==========================================================================

  for (genvar s = 0; s < READOUT_SLOTS; s++) begin : g_pad
    if (s < DIGIT_COUNT) begin : g_used
      assign padded[s] = count[s];
    end else begin : g_empty
      assign padded[s] = '0;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [DIGITS_PER_LANE-1:0][COUNT_BITS-1:0] counts;

    for (genvar i = 0; i < DIGITS_PER_LANE; i++) begin : g_slot
      assign counts[i] = padded[beat * DIGITS_PER_BEAT + l * DIGITS_PER_LANE + i];
    end

    assign readout_word[l] = {beat, (REQUEST_BITS - BEAT_INDEX_BITS - DIGITS_PER_LANE * COUNT_BITS)'(0), counts};
  end

endmodule
