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
  // Adders
  // ==========================================================================

  // Sums are written as carry-save rows and one Sklansky carry network to
  // bound the depth of each stage. They are modulo 4,096, like positions.
  function automatic offset_t add2(input offset_t a, input offset_t b);
    offset_t generate_bits;
    offset_t propagate_bits;
    generate_bits  = a & b;
    propagate_bits = a ^ b;
    for (int level = 0; level < $clog2(OFFSET_BITS); level++) begin
      for (int i = 0; i < OFFSET_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          logic [$clog2(OFFSET_BITS)-1:0] lower;
          lower = $clog2(OFFSET_BITS)'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          generate_bits[i]  = generate_bits[i] | (propagate_bits[i] & generate_bits[lower]);
          propagate_bits[i] = propagate_bits[i] & propagate_bits[lower];
        end
      end
    end
    return (a ^ b) ^ {generate_bits[OFFSET_BITS-2:0], 1'b0};
  endfunction

  function automatic logic [1:0][OFFSET_BITS-1:0] compress(input offset_t a, input offset_t b,
                                                           input offset_t c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic offset_t add3(input offset_t a, input offset_t b, input offset_t c);
    logic [1:0][OFFSET_BITS-1:0] row;
    row = compress(a, b, c);
    return add2(row[0], row[1]);
  endfunction

  function automatic offset_t add4(input offset_t a, input offset_t b, input offset_t c,
                                   input offset_t d);
    logic [1:0][OFFSET_BITS-1:0] row;
    row = compress(a, b, c);
    row = compress(row[0], row[1], d);
    return add2(row[0], row[1]);
  endfunction

  function automatic offset_t add8(input logic [7:0][OFFSET_BITS-1:0] term);
    logic [1:0][OFFSET_BITS-1:0] first_row;
    logic [1:0][OFFSET_BITS-1:0] second_row;
    logic [1:0][OFFSET_BITS-1:0] third_row;
    logic [1:0][OFFSET_BITS-1:0] fourth_row;
    logic [1:0][OFFSET_BITS-1:0] fifth_row;
    logic [1:0][OFFSET_BITS-1:0] sixth_row;
    first_row  = compress(term[0], term[1], term[2]);
    second_row = compress(term[3], term[4], term[5]);
    third_row  = compress(first_row[0], first_row[1], second_row[0]);
    fourth_row = compress(second_row[1], term[6], term[7]);
    fifth_row  = compress(third_row[0], third_row[1], fourth_row[0]);
    sixth_row  = compress(fifth_row[0], fifth_row[1], fourth_row[1]);
    return add2(sixth_row[0], sixth_row[1]);
  endfunction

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
          pair_sum[k][h] <= SUM_BITS'(add2(OFFSET_BITS'(count[2*h][k]), OFFSET_BITS'(count[2*h+1][k])));
        end
      end
    end
  end

  // ==========================================================================
  // Stage 2: bank prefixes and digit totals
  // ==========================================================================

  logic [DIGITS_PER_BEAT-1:0][PAIR_SUMS-1:0][OFFSET_BITS-1:0] wide;

  always_comb begin
    for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
      for (int h = 0; h < PAIR_SUMS; h++) begin
        wide[k][h] = OFFSET_BITS'(pair_sum[k][h]);
      end
    end
  end

  logic                                                       valid_2;
  logic [BEAT_INDEX_BITS-1:0]                                 beat_2;
  logic                                                       restart_2;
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
      beat_2    <= beat_1;
      restart_2 <= (beat_1 == '0);
      // Even banks need the counts of the banks before them and odd banks
      // the counts up to their own, so only the prefixes over whole bank
      // pairs are kept: after pair 0 (banks 0 and 1), pair 1 and pair 2
      for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
        prefix_2[k][0] <= wide[k][0];
        prefix_2[k][1] <= add2(wide[k][0], wide[k][1]);
        prefix_2[k][2] <= add3(wide[k][0], wide[k][1], wide[k][2]);
      end
      for (int m = 0; m < DUO_COUNT; m++) begin
        single_total[m] <= add4(wide[2*m][0], wide[2*m][1], wide[2*m][2], wide[2*m][3]);
        duo_total[m]    <= add8({wide[2*m+1], wide[2*m]});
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
  logic [DIGITS_PER_BEAT:0][OFFSET_BITS-1:0]                  first_next;
  logic [DIGITS_PER_BEAT-1:0][PAIR_SUMS-2:0][OFFSET_BITS-1:0] prefix_3;

  // Beat 0 restarts the running base, so no command is needed to clear it.
  // The restart flag is decoded a stage early to keep the base loop short.
  assign beat_base = restart_2 ? '0 : base;

  // First position of digit k of the beat: the running base, the totals of
  // the digit pairs before it and, for an odd digit, the total of the even
  // digit just before it
  always_comb begin
    first_next[0] = beat_base;
    first_next[1] = add2(beat_base, single_total[0]);
    first_next[2] = add2(beat_base, duo_total[0]);
    first_next[3] = add3(beat_base, duo_total[0], single_total[1]);
    first_next[4] = add3(beat_base, duo_total[0], duo_total[1]);
    first_next[5] = add4(beat_base, duo_total[0], duo_total[1], single_total[2]);
    first_next[6] = add4(beat_base, duo_total[0], duo_total[1], duo_total[2]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_2) begin
      base     <= first_next[DIGITS_PER_BEAT];
      beat_3   <= beat_2;
      prefix_3 <= prefix_2;
      first    <= first_next;
    end
  end

  // ==========================================================================
  // Stage 4: offsets and load words
  // ==========================================================================

  // Odd banks take the last position of a digit in their range, which is
  // the first position of the next bank pair less one. Bank 7 uses the
  // first position of the next digit.
  logic [BANK_COUNT-1:0][DIGITS_PER_BEAT-1:0][OFFSET_BITS-1:0] offset;
  logic [BANK_COUNT-1:0][DIGITS_PER_BEAT-1:0][OFFSET_BITS-1:0] offset_4;
  logic                                                        valid_4;
  logic [BEAT_INDEX_BITS-1:0]                                  beat_4;

  always_comb begin
    for (int k = 0; k < DIGITS_PER_BEAT; k++) begin
      offset[0][k] = first[k];
      for (int h = 0; h < PAIR_SUMS - 1; h++) begin
        offset[2*h+2][k] = add2(first[k], prefix_3[k][h]);
        offset[2*h+1][k] = add2(offset[2*h+2][k], '1);
      end
      offset[BANK_COUNT-1][k] = add2(first[k+1], '1);
    end
  end

  // The offsets are registered because the load words go straight into the
  // crossbar output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_3) begin
      beat_4   <= beat_3;
      offset_4 <= offset;
    end
  end

  // Load lane l is delivery lane l of the bank, and lanes 2 and 3 stay idle
  always_comb begin
    load_valid = '0;
    load_data  = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      for (int l = 0; l < 2; l++) begin
        load_valid[DELIVER_LANES*b + l] = valid_4;
        load_data[DELIVER_BITS*(DELIVER_LANES*b + l) + DIGITS_PER_LANE*OFFSET_BITS +: BEAT_INDEX_BITS] = beat_4;
        for (int i = 0; i < DIGITS_PER_LANE; i++) begin
          load_data[DELIVER_BITS*(DELIVER_LANES*b + l) + OFFSET_BITS*i +: OFFSET_BITS] = offset_4[b][DIGITS_PER_LANE*l + i];
        end
      end
    end
  end

  assign load_last = valid_4 & (beat_4 == BEAT_INDEX_BITS'(TABLE_BEATS - 1));

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (readout_valid == '0 || readout_valid == '1);
    end
  end

endmodule
