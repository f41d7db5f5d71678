// ============================================================================
// prefix_sum.sv : bank offsets from the histogram readout
// ============================================================================

module prefix_sum
  import compactor_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,

  input  logic [BANK_COUNT-1:0]                     readout_valid,
  input  logic [BANK_COUNT*2*REQUEST_BITS-1:0]      readout_data,

  output logic [PORT_COUNT-1:0]                     load_valid,
  output logic [PORT_COUNT*DELIVER_BITS-1:0]        load_data,
  output logic                                      load_last
);

  localparam int OFFSET_BITS = POSITION_BITS;
  localparam int PAIR_SUMS   = BANK_COUNT / 2;
  localparam int SUM_BITS    = COUNT_BITS + 1;
  localparam int DUO_COUNT   = DIGITS_PER_BEAT / 2;

  typedef logic [OFFSET_BITS-1:0] offset_t;

  // ==========================================================================
  // Readout fields
  // ==========================================================================

  logic [BANK_COUNT-1:0][DIGITS_PER_BEAT-1:0][COUNT_BITS-1:0] count;
  logic [BEAT_INDEX_BITS-1:0]                                 beat;

  always_comb begin
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int l = 0; l < 2; l++) begin
        for (int i = 0; i < DIGITS_PER_LANE; i++) begin
          count[b][DIGITS_PER_LANE*l + i] =
            readout_data[2*REQUEST_BITS*b + REQUEST_BITS*l + COUNT_BITS*i +: COUNT_BITS];
        end
      end
    end
  end

  assign beat = readout_data[REQUEST_BITS-BEAT_INDEX_BITS +: BEAT_INDEX_BITS];

  // ==========================================================================
  // Stage 1: sums of bank pairs
  // ==========================================================================

  logic                                                       valid_1;
  logic [BEAT_INDEX_BITS-1:0]                                 beat_1;
  logic [DIGITS_PER_BEAT-1:0][PAIR_SUMS-1:0][SUM_BITS-1:0]    pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= readout_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (readout_valid[0]) begin
      beat_1 <= beat;
      for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
        for (int h = 0; h < PAIR_SUMS; h++) begin
          pair_sum[k][h] <= SUM_BITS'(count[2*h][k]) + SUM_BITS'(count[2*h+1][k]);
        end
      end
    end
  end

  // ==========================================================================
  // Stage 2: bank prefixes and digit totals
  // ==========================================================================

  // Even banks need the counts of the banks before them, odd banks the
  // counts up to and including their own, so only the prefixes over whole
  // bank pairs are kept: after pair 0 (banks 0, 1), pair 1 and pair 2.
  function automatic offset_t bank_prefix(input logic [PAIR_SUMS-1:0][SUM_BITS-1:0] sums,
                                          input int pairs);
    offset_t total;
    total = '0;
    for (int h = 0; h < PAIR_SUMS; h++) begin
      if (h < pairs) begin
        total = total + OFFSET_BITS'(sums[h]);
      end
    end
    return total;
  endfunction

  logic                                                       valid_2;
  logic [BEAT_INDEX_BITS-1:0]                                 beat_2;
  logic [DIGITS_PER_BEAT-1:0][PAIR_SUMS-2:0][OFFSET_BITS-1:0] prefix_2;
  logic [DUO_COUNT-1:0][OFFSET_BITS-1:0]                      single_total;
  logic [DUO_COUNT-1:0][OFFSET_BITS-1:0]                      duo_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      beat_2 <= beat_1;
      for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
        for (int h = 0; h < PAIR_SUMS - 1; h++) begin
          prefix_2[k][h] <= bank_prefix(pair_sum[k], h + 1);
        end
      end
      for (int m = 0; m < DUO_COUNT; m++) begin
        single_total[m] <= bank_prefix(pair_sum[2*m], PAIR_SUMS);
        duo_total[m]    <= bank_prefix(pair_sum[2*m], PAIR_SUMS)
                         + bank_prefix(pair_sum[2*m+1], PAIR_SUMS);
      end
    end
  end

  // ==========================================================================
  // Stage 3: first position of every digit
  // ==========================================================================

  offset_t                                                    base;
  offset_t                                                    beat_base;
  logic                                                       valid_3;
  logic [BEAT_INDEX_BITS-1:0]                                 beat_3;
  logic [DIGITS_PER_BEAT:0][OFFSET_BITS-1:0]                  first;
  logic [DIGITS_PER_BEAT-1:0][PAIR_SUMS-2:0][OFFSET_BITS-1:0] prefix_3;

  // Beat 0 restarts the running base, so no command is needed to clear it
  assign beat_base = (beat_2 == '0) ? '0 : base;

  function automatic offset_t digit_first(input offset_t start,
                                          input logic [DUO_COUNT-1:0][OFFSET_BITS-1:0] singles,
                                          input logic [DUO_COUNT-1:0][OFFSET_BITS-1:0] duos,
                                          input int digit);
    offset_t total;
    total = start;
    for (int m = 0; m < DUO_COUNT; m++) begin
      if (2*m + 2 <= digit) begin
        total = total + duos[m];
      end else if (2*m + 1 == digit) begin
        total = total + singles[m];
      end
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      base     <= digit_first(beat_base, single_total, duo_total, DIGITS_PER_BEAT);
      beat_3   <= beat_2;
      prefix_3 <= prefix_2;
      for (int k = 0; k <= DIGITS_PER_BEAT; k++) begin
        first[k] <= digit_first(beat_base, single_total, duo_total, k);
      end
    end
  end

  // ==========================================================================
  // Offsets and load words
  // ==========================================================================

  // Odd banks take the last position of a digit in their range, which is
  // the first position of the next bank pair less one. Bank 7 uses the
  // first position of the next digit.
  logic [BANK_COUNT-1:0][DIGITS_PER_BEAT-1:0][OFFSET_BITS-1:0] offset;

  always_comb begin
    for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
      offset[0][k] = first[k];
      for (int h = 0; h < PAIR_SUMS - 1; h++) begin
        offset[2*h+1][k] = first[k] + prefix_3[k][h] - 1'b1;
        offset[2*h+2][k] = first[k] + prefix_3[k][h];
      end
      offset[BANK_COUNT-1][k] = first[k+1] - 1'b1;
    end
  end

  // Load lane l is delivery lane l of the bank; lanes 2 and 3 stay idle
  always_comb begin
    load_valid = '0;
    load_data  = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int l = 0; l < 2; l++) begin
        load_valid[DELIVER_LANES*b + l] = valid_3;
        load_data[DELIVER_BITS*(DELIVER_LANES*b + l) + DIGITS_PER_LANE*OFFSET_BITS +: BEAT_INDEX_BITS] = beat_3;
        for (int i = 0; i < DIGITS_PER_LANE; i++) begin
          load_data[DELIVER_BITS*(DELIVER_LANES*b + l) + OFFSET_BITS*i +: OFFSET_BITS] = offset[b][DIGITS_PER_LANE*l + i];
        end
      end
    end
  end
  assign load_last  = valid_3 & (beat_3 == BEAT_INDEX_BITS'(TABLE_BEATS - 1));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (readout_valid == '0 || readout_valid == '1);
    end
  end

endmodule
