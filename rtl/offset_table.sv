// ============================================================================
// offset_table.sv : running offsets of one bank
// ============================================================================

module offset_table
  import compactor_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [1:0]                   load_valid,
  input  logic [1:0][DELIVER_BITS-1:0] load_word,

  input  logic                         descending,
  input  logic [1:0]                   pass_index,
  input  logic [1:0]                   lookup_valid,
  input  logic [1:0][PAIR_BITS-1:0]    lookup_pair,

  output logic [1:0][REQUEST_BITS-1:0] request_word
);

  localparam int EXTENDED_BITS = 4 * RADIX_BITS;
  localparam int BEAT_LSB      = DIGITS_PER_LANE * POSITION_BITS;

  logic [POSITION_BITS-1:0]      offset [DIGIT_COUNT];
  logic [1:0][RADIX_BITS-1:0]    digit;
  logic [1:0][POSITION_BITS-1:0] base;
  logic [1:0][POSITION_BITS-1:0] position;
  logic [1:0][POSITION_BITS-1:0] advanced;
  logic                          same;
  logic [POSITION_BITS-1:0]      step;
  logic [POSITION_BITS-1:0]      double_step;

  // ==========================================================================
  // Lookup
  // ==========================================================================

  for (genvar w = 0; w < 2; w++) begin : g_lookup
    logic [EXTENDED_BITS-1:0] extended;

    // Digits above the bin read as zero
    assign extended = EXTENDED_BITS'(lookup_pair[w][PAIR_BITS-1 -: BIN_BITS]);
    assign digit[w] = extended[pass_index * RADIX_BITS +: RADIX_BITS];
    assign base[w]  = offset[digit[w]];
  end

  assign same        = &lookup_valid && digit[0] == digit[1];
  assign step        = descending ? '1 : POSITION_BITS'(1);
  assign double_step = descending ? -POSITION_BITS'(2) : POSITION_BITS'(2);

  // Equal digits read the same entry, so the word handled second is one step
  // past the first. Descending banks handle the odd word first.
  assign position[0] = (descending && same) ? base[0] + step : base[0];
  assign position[1] = (!descending && same) ? base[1] + step : base[1];
  assign advanced[0] = base[0] + (same ? double_step : step);
  assign advanced[1] = base[1] + (same ? double_step : step);

  for (genvar w = 0; w < 2; w++) begin : g_request
    assign request_word[w] = {lookup_pair[w], position[w]};
  end

  // ==========================================================================
  // Table entries
  // ==========================================================================

  for (genvar e = 0; e < DIGIT_COUNT; e++) begin : g_entry
    localparam int BEAT = e / DIGITS_PER_BEAT;
    localparam int LANE = (e % DIGITS_PER_BEAT) / DIGITS_PER_LANE;
    localparam int SLOT = e % DIGITS_PER_LANE;

    logic load_hit;

    assign load_hit = load_valid[LANE] && load_word[LANE][BEAT_LSB +: BEAT_INDEX_BITS] == BEAT_INDEX_BITS'(BEAT);

    always_ff @(posedge clk) begin
      if (load_hit) begin
        offset[e] <= load_word[LANE][SLOT * POSITION_BITS +: POSITION_BITS];
      end else if (lookup_valid[0] && digit[0] == RADIX_BITS'(e)) begin
        offset[e] <= advanced[0];
      end else if (lookup_valid[1] && digit[1] == RADIX_BITS'(e)) begin
        offset[e] <= advanced[1];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|load_valid && |lookup_valid));
    end
  end

endmodule
