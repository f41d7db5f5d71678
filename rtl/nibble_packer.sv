// ============================================================================
// nibble_packer.sv : packs coded nibbles into 16-byte stream beats
// ============================================================================

module nibble_packer
  import compactor_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        advance,

  input  logic                        segment_valid,
  input  logic                        segment_flush,
  input  logic [63:0]                 segment,
  input  logic [4:0]                  segment_fill,
  input  logic                        segment_cross,
  input  logic                        segment_full,
  output logic                        stall,

  output logic                        stream_valid,
  output logic [AXI_DATA_BITS-1:0]    stream_data,
  output logic [AXI_STROBE_BITS-1:0]  stream_strobe,
  output logic                        stream_last,
  input  logic                        stream_ready
);

  localparam int BEAT_NIBBLES   = AXI_DATA_BITS / 4;
  localparam int WINDOW_NIBBLES = BEAT_NIBBLES + 16;

  // --------------------------------------------------------------------------
  // Placement in the window
  // --------------------------------------------------------------------------

  logic                         placed_valid;
  logic                         placed_flush;
  logic [4*WINDOW_NIBBLES-1:0]  placed;
  logic [BEAT_NIBBLES-1:0]      placed_keep;
  logic                         placed_cross;
  logic                         placed_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      placed_valid <= 1'b0;
    end else if (advance) begin
      placed_valid <= segment_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && segment_valid) begin
      placed       <= (4*WINDOW_NIBBLES)'(segment) << (4 * segment_fill);
      placed_keep  <= ~({BEAT_NIBBLES{1'b1}} << segment_fill);
      placed_flush <= segment_flush;
      placed_cross <= segment_cross && !segment_flush;
      placed_full  <= segment_full && !segment_flush;
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // Nibbles above the fill level are stale, so the accumulator is masked on
  // every merge instead of being reset. A beat that ends exactly on a beat
  // boundary is held as full until the next data or the flush, because only
  // then is it known whether it is the last beat of the stream.
  logic [AXI_DATA_BITS-1:0]  accumulator;
  logic                      accumulator_full;
  logic [AXI_DATA_BITS-1:0]  keep_mask;
  logic [AXI_DATA_BITS-1:0]  merged;
  logic                      emit;

  always_comb begin
    for (int q = 0; q < BEAT_NIBBLES; q++) begin
      keep_mask[4*q +: 4] = {4{placed_keep[q]}};
    end
    merged = (accumulator & keep_mask) | placed[AXI_DATA_BITS-1:0];
    emit   = placed_valid && (placed_flush || accumulator_full || placed_cross);
  end

  assign stall = emit && stream_valid && !stream_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator_full <= 1'b0;
    end else if (advance && placed_valid) begin
      accumulator_full <= !placed_flush && !accumulator_full && placed_full;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && placed_valid && !placed_flush) begin
      if (accumulator_full) begin
        accumulator <= placed[AXI_DATA_BITS-1:0];
      end else if (placed_cross) begin
        accumulator <= AXI_DATA_BITS'(placed[4*WINDOW_NIBBLES-1:AXI_DATA_BITS]);
      end else begin
        accumulator <= merged;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stream register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_valid <= 1'b0;
    end else if (advance && emit) begin
      stream_valid <= 1'b1;
    end else if (stream_ready) begin
      stream_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && emit) begin
      stream_last <= placed_flush;
      if (placed_flush && !accumulator_full) begin
        stream_data <= accumulator & keep_mask;
        for (int j = 0; j < AXI_STROBE_BITS; j++) begin
          stream_strobe[j] <= placed_keep[2*j];
        end
      end else begin
        stream_data   <= (accumulator_full || placed_flush) ? accumulator : merged;
        stream_strobe <= '1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(placed_valid && placed_flush && !accumulator_full && (placed_keep == '0)));
      assert (!(placed_valid && accumulator_full && (placed_cross || placed_full)));
      assert (!(advance && emit && stream_valid && !stream_ready));
    end
  end

endmodule
