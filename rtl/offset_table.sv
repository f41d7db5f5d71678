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

  localparam int BEAT_LSB      = DIGITS_PER_LANE * POSITION_BITS;
  localparam int GROUP_COUNT   = 8;
  localparam int GROUP_ENTRIES = DIGIT_COUNT / GROUP_COUNT;
  localparam int ENTRY_BITS    = $clog2(GROUP_ENTRIES);
  localparam int COPY_COUNT    = GROUP_COUNT + 2;

  logic [POSITION_BITS-1:0]              offset [DIGIT_COUNT];
  logic [PASS_COUNT-1:0]                 pass_decoded;
  logic [COPY_COUNT-1:0][PASS_COUNT-1:0] select_copy;
  logic [1:0][BIN_BITS-1:0]              lookup_bin;
  logic [1:0][DIGIT_COUNT-1:0]           hit;
  logic [1:0][RADIX_BITS-1:0]            digit;
  logic [1:0][POSITION_BITS-1:0]         group_base [GROUP_COUNT];
  logic [1:0][POSITION_BITS-1:0]         base;
  logic [1:0][POSITION_BITS-1:0]         position;
  logic [1:0][POSITION_BITS-1:0]         advanced;
  logic                                  same;
  logic [POSITION_BITS-1:0]              step;
  logic [POSITION_BITS-1:0]              double_step;

  // Digit of a bin under a one-hot pass select. Digits above the bin read
  // as zero, and so does every digit when no select bit is set.
  function automatic logic [RADIX_BITS-1:0] pick_digit(
    input logic [BIN_BITS-1:0]   bin,
    input logic [PASS_COUNT-1:0] select
  );
    logic [PASS_COUNT*RADIX_BITS-1:0] extended;

    extended   = (PASS_COUNT*RADIX_BITS)'(bin);
    pick_digit = '0;
    for (int k = 0; k < PASS_COUNT; k++) begin
      pick_digit |= {RADIX_BITS{select[k]}} & extended[k*RADIX_BITS +: RADIX_BITS];
    end
  endfunction

  // ==========================================================================
  // Pass select
  // ==========================================================================

  for (genvar k = 0; k < PASS_COUNT; k++) begin : g_decode
    assign pass_decoded[k] = pass_index == 2'(k);
  end

  // Each group of entries and each word's group select registers its own
  // copy of the decoded index, one cycle behind pass_index (Checks). The
  // copies carry keep, because synthesis merges equal registers and would
  // leave one select net of full fanout.

  // ==========================================================================
  // Lookup
  // ==========================================================================

  for (genvar w = 0; w < 2; w++) begin : g_bin
    assign lookup_bin[w] = lookup_pair[w][PAIR_BITS-1 -: BIN_BITS];
  end

  // Each group decodes and reads its entries from a digit of its own
  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_group
    logic [PASS_COUNT-1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= pass_decoded;
    end

    assign select_copy[g] = select;

    for (genvar w = 0; w < 2; w++) begin : g_word
      logic [RADIX_BITS-1:0] group_digit;

      assign group_digit      = pick_digit(lookup_bin[w], select);
      assign group_base[g][w] = offset[g*GROUP_ENTRIES + int'(group_digit[ENTRY_BITS-1:0])];

      for (genvar i = 0; i < GROUP_ENTRIES; i++) begin : g_hit
        assign hit[w][g*GROUP_ENTRIES + i] =
          lookup_valid[w] && group_digit == RADIX_BITS'(g*GROUP_ENTRIES + i);
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_lookup
    logic [PASS_COUNT-1:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= pass_decoded;
    end

    assign select_copy[GROUP_COUNT + w] = select;
    assign digit[w] = pick_digit(lookup_bin[w], select);
    assign base[w]  = group_base[digit[w][RADIX_BITS-1:ENTRY_BITS]][w];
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
      end else if (hit[0][e]) begin
        offset[e] <= advanced[0];
      end else if (hit[1][e]) begin
        offset[e] <= advanced[1];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|load_valid && |lookup_valid));
    end

    // pass_index takes a PASS's index in the first cycle in which the pass
    // can issue a read, and that read's lookup comes two cycles later. The
    // copies follow one cycle later, so they hold the new index a cycle
    // before the first lookup of the pass.
    if (rst_n && |lookup_valid) begin
      assert (select_copy == {COPY_COUNT{pass_decoded}});
    end
  end

endmodule
