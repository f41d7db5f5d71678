// ============================================================================
// fill_distributor.sv : fill link framing and delivery injection
// ============================================================================

module fill_distributor
  import compactor_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               rst_next_n,

  input  logic                               enable_next,
  input  logic                               fill_start,

  input  logic                               fill_valid,
  output logic                               fill_ready,
  input  logic [2*PAIR_BITS-1:0]             fill_data,
  input  logic [1:0]                         fill_keep,
  input  logic                               fill_last,

  output logic [PORT_COUNT-1:0]              inject_valid,
  output logic [PORT_COUNT*DELIVER_BITS-1:0] inject_data,

  output logic                               chunk_started,
  output logic                               carry_started,
  output logic                               carry_held,
  output logic                               chunk_closed,
  output logic [POSITION_BITS:0]             chunk_pairs,
  output logic                               filling,
  output logic                               carry_waiting
);

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Every input of the port goes straight to a register, and the framing
  // below takes each accepted beat one cycle later, never holding it.
  // fill_ready is a register, so it drops for one cycle after any beat that
  // may close the chunk: one with fill_last, or one that may bring the
  // chunk to 4,096 pairs.
  logic                     beat_valid;
  logic [2*PAIR_BITS-1:0]   beat_data;
  logic [1:0]               beat_keep;
  logic                     beat_last;

  always_ff @(posedge clk) begin
    beat_valid <= fill_valid & fill_ready;
  end

  always_ff @(posedge clk) begin
    if (fill_ready) begin
      beat_data <= fill_data;
      beat_keep <= fill_keep;
      beat_last <= fill_last;
    end
  end

  // ==========================================================================
  // Chunk state
  // ==========================================================================

  logic                     ready;
  logic                     open;
  logic [POSITION_BITS-1:0] count;
  logic                     carry_valid;
  logic                     carry_closed;
  logic                     carry_go;
  logic [PAIR_BITS-1:0]     carry_pair;

  logic                     accept;
  logic [1:0]               kept;
  logic                     last_slot;
  logic                     second_last_slot;
  logic                     empty_chunk;
  logic                     split;
  logic [POSITION_BITS:0]   count_plus_one;
  logic [POSITION_BITS:0]   count_plus_two;
  logic [POSITION_BITS:0]   total;
  logic                     close_beat;
  logic                     open_next;
  logic                     nearly_full;
  logic                     may_close;

  assign fill_ready       = ready;
  assign accept           = beat_valid;
  assign kept             = beat_keep & {2{accept}};
  assign last_slot        = (count == POSITION_BITS'(CHUNK_PAIRS - 1));
  assign second_last_slot = (count == POSITION_BITS'(CHUNK_PAIRS - 2));
  assign empty_chunk      = (count == '0);

  // Both increments are formed from the register alone, so the kept bits
  // only select between them
  assign count_plus_one = {1'b0, count} + (POSITION_BITS+1)'(1);
  assign count_plus_two = {1'b0, count} + (POSITION_BITS+1)'(2);
  assign total          = (kept[0] & kept[1]) ? count_plus_two
                        : (kept[0] | kept[1]) ? count_plus_one
                        : {1'b0, count};

  // Two pairs against a chunk of 4,095 close it with pair 0 and carry pair 1
  assign split = kept[0] & kept[1] & last_slot;

  assign close_beat = accept & ~split
                    & ((last_slot & (kept[0] ^ kept[1]))
                       | (second_last_slot & kept[0] & kept[1])
                       | (beat_last & ~(empty_chunk & (kept == 2'b00))));

  assign open_next  = fill_start ? ~(carry_valid & carry_closed)
                                 : open & ~(close_beat | split);

  // The beat at the port is framed next cycle against the count that the
  // beat framed now leaves
  assign nearly_full = (total >= (POSITION_BITS+1)'(CHUNK_PAIRS - 2));
  assign may_close   = fill_valid & fill_ready & (fill_last | nearly_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      open         <= 1'b0;
      count        <= '0;
      carry_valid  <= 1'b0;
      carry_closed <= 1'b0;
      carry_go     <= 1'b0;
    end else begin
      // The carried pair takes the injection slot of the first cycle
      ready    <= enable_next & open_next & ~(fill_start & carry_valid) & ~may_close & rst_next_n;
      open     <= open_next;
      carry_go <= fill_start & carry_valid;

      if (carry_go) begin
        count <= POSITION_BITS'(!carry_closed);
      end else if (close_beat | split) begin
        count <= '0;
      end else if (accept) begin
        count <= total[POSITION_BITS-1:0];
      end

      if (split) begin
        carry_valid  <= 1'b1;
        carry_closed <= beat_last;
      end else if (carry_go) begin
        carry_valid  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (split) begin
      carry_pair <= beat_data[PAIR_BITS +: PAIR_BITS];
    end
  end

  // ==========================================================================
  // Chunk events
  // ==========================================================================

  assign chunk_started = accept & empty_chunk & (beat_keep != 2'b00);
  assign carry_started = split;
  assign carry_held    = carry_valid;
  assign chunk_closed  = close_beat | split | (carry_go & carry_closed);
  assign filling       = (open & ~empty_chunk) | (carry_valid & ~carry_closed);
  assign carry_waiting = carry_valid & carry_closed;

  // Held from the close until the next close, which comes only after the
  // drain of this chunk has taken the count
  always_ff @(posedge clk) begin
    if (split) begin
      chunk_pairs <= (POSITION_BITS+1)'(CHUNK_PAIRS);
    end else if (carry_go) begin
      chunk_pairs <= (POSITION_BITS+1)'(1);
    end else if (close_beat) begin
      chunk_pairs <= total;
    end
  end

  // ==========================================================================
  // Injection registers
  // ==========================================================================

  // The kept pairs take consecutive positions, so one lands on an even word
  // and the other on an odd word. Each parity has one register.
  logic                       first_valid;
  logic                       second_valid;
  logic [PAIR_BITS-1:0]       first_pair;
  logic [PAIR_BITS-1:0]       second_pair;
  logic                       odd_start;
  logic [POSITION_BITS-2:0]   even_line;
  logic [POSITION_BITS-2:0]   odd_line;

  logic                       even_valid;
  logic                       odd_valid;
  logic [PAIR_BITS-1:0]       even_pair;
  logic [PAIR_BITS-1:0]       odd_pair;
  logic [POSITION_BITS-2:0]   even_position;
  logic [POSITION_BITS-2:0]   odd_position;

  assign first_valid  = kept[0] | kept[1];
  assign second_valid = kept[0] & kept[1] & ~split;
  assign first_pair   = kept[0] ? beat_data[0 +: PAIR_BITS] : beat_data[PAIR_BITS +: PAIR_BITS];
  assign second_pair  = beat_data[PAIR_BITS +: PAIR_BITS];
  assign odd_start    = count[0];
  assign even_line    = count[POSITION_BITS-1:1] + (POSITION_BITS-1)'(odd_start);
  assign odd_line     = count[POSITION_BITS-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
    end else begin
      even_valid <= carry_go | (first_valid & ~odd_start) | (second_valid & odd_start);
      odd_valid  <= (first_valid & odd_start) | (second_valid & ~odd_start);
    end
  end

  always_ff @(posedge clk) begin
    if (carry_go) begin
      even_pair     <= carry_pair;
      even_position <= '0;
    end else if (accept) begin
      even_pair     <= odd_start ? second_pair : first_pair;
      even_position <= even_line;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      odd_pair     <= odd_start ? first_pair : second_pair;
      odd_position <= odd_line;
    end
  end

  // ==========================================================================
  // Delivery ports
  // ==========================================================================

  // Even words go out on delivery lane 0 of their bank, odd words on lane 2
  localparam int LINE_BITS = WORD_BITS - 1;

  always_comb begin
    inject_valid = '0;
    inject_data  = '0;
    for (int b = 0; b < BANK_COUNT; b++) begin
      inject_valid[DELIVER_LANES*b]     = even_valid & (even_position[POSITION_BITS-2 -: BANK_BITS] == BANK_BITS'(b));
      inject_valid[DELIVER_LANES*b + 2] = odd_valid & (odd_position[POSITION_BITS-2 -: BANK_BITS] == BANK_BITS'(b));
      inject_data[DELIVER_BITS*(DELIVER_LANES*b) +: DELIVER_BITS]     = {even_pair, even_position[LINE_BITS-1:0], 1'b0};
      inject_data[DELIVER_BITS*(DELIVER_LANES*b + 2) +: DELIVER_BITS] = {odd_pair, odd_position[LINE_BITS-1:0], 1'b1};
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(accept && !open));
      assert (!(fill_start && open));
      assert (!(fill_start && carry_go));
      assert (!(accept && carry_go));
    end
  end

endmodule
