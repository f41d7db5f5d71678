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
  input  logic                         load_first,
  input  logic                         load_rotated,

  input  logic                         split_capture,
  input  logic [DIGIT_COUNT-1:0][COUNT_BITS-1:0] digit_count,
  input  logic                         wrap_copy,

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
  logic [POSITION_BITS-1:0]              split [DIGIT_COUNT];
  logic [1:0][DIGITS_PER_LANE-1:0][POSITION_BITS-1:0] load_offset;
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

  assign same = &lookup_valid && digit[0] == digit[1];

  // Equal digits read the same entry, so the odd word takes the position
  // after the even word's
  assign position[0] = base[0];
  assign position[1] = same ? base[1] + 1'b1 : base[1];
  assign advanced[0] = base[0] + (same ? POSITION_BITS'(2) : POSITION_BITS'(1));
  assign advanced[1] = base[1] + (same ? POSITION_BITS'(2) : POSITION_BITS'(1));

  for (genvar w = 0; w < 2; w++) begin : g_request
    assign request_word[w] = {lookup_pair[w], position[w]};
  end

  // ==========================================================================
  // Load values
  // ==========================================================================

  // In the first pass the words from the split on start past the digit's
  // count below the split, and the split register keeps the first position
  // for the words below it
  for (genvar l = 0; l < 2; l++) begin : g_load
    logic [BEAT_INDEX_BITS-1:0] beat;

    assign beat = load_word[l][BEAT_LSB +: BEAT_INDEX_BITS];

    for (genvar i = 0; i < DIGITS_PER_LANE; i++) begin : g_slot
      logic [POSITION_BITS-1:0] loaded;
      logic [POSITION_BITS-1:0] below;
      logic [COUNT_BITS-1:0]    padded [1 << BEAT_INDEX_BITS];

      assign loaded = load_word[l][i * POSITION_BITS +: POSITION_BITS];

      for (genvar j = 0; j < (1 << BEAT_INDEX_BITS); j++) begin : g_beat
        localparam int ENTRY = j * DIGITS_PER_BEAT + l * DIGITS_PER_LANE + i;

        if (ENTRY < DIGIT_COUNT) begin : g_used
          assign padded[j] = COUNT_BITS'(split[ENTRY]);
        end else begin : g_empty
          assign padded[j] = '0;
        end
      end

      assign below = POSITION_BITS'(padded[beat]);

      assign load_offset[l][i] = load_rotated ? loaded + below : loaded;
    end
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
        offset[e] <= load_offset[LANE][SLOT];
      end else if (wrap_copy) begin
        offset[e] <= split[e];
      end else if (hit[0][e]) begin
        offset[e] <= advanced[0];
      end else if (hit[1][e]) begin
        offset[e] <= advanced[1];
      end
    end

    always_ff @(posedge clk) begin
      if (load_hit && load_first) begin
        split[e] <= load_word[LANE][SLOT * POSITION_BITS +: POSITION_BITS];
      end else if (split_capture) begin
        split[e] <= POSITION_BITS'(digit_count[e]);
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(|load_valid && |lookup_valid));
      assert (!(wrap_copy && (|load_valid || |lookup_valid)));
      assert (!(load_first && split_capture && |load_valid));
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
