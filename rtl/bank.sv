// ============================================================================
// bank.sv : hardened bank partition
// ============================================================================

module bank
  import compactor_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // The bank uses bank_index[0] and control_argument[2:0] only. Scan ports
  // are stitched by the flow.
  input  logic [BANK_BITS-1:0]             bank_index,
  input  logic                             scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0]      scan_in,
  output logic [BANK_SCAN_CHAINS-1:0]      scan_out,

  input  logic                             control_valid,
  input  logic [2:0]                       control_opcode,
  input  logic [CONTROL_ARGUMENT_BITS-1:0] control_argument,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                             control_busy,

  output logic [1:0]                       request_valid,
  output logic [2*REQUEST_BITS-1:0]        request_data,
  input  logic [1:0]                       request_credit,
  output logic                             readout_valid,

  input  logic [DELIVER_LANES-1:0]         deliver_valid,
  input  logic [DELIVER_LANES*DELIVER_BITS-1:0] deliver_data,

  input  logic                             drain_valid,
  input  logic                             drain_buffer,
  input  logic [SRAM_ADDRESS_BITS-1:0]     drain_address,
  output logic                             drain_return_valid,
  output logic [2*PAIR_BITS-1:0]           drain_return_data,

  input  logic [THROUGH_HALF_BITS-1:0]     through_in,
  output logic [THROUGH_HALF_BITS-1:0]     through_out
);

  logic                              descending;

  logic [DELIVER_LANES-1:0]                    delivery_valid;
  logic [DELIVER_LANES-1:0][DELIVER_BITS-1:0]  delivery_word;
  logic                              loading;

  logic                              histogram_clear;
  logic [2:0]                        count_digit;
  logic                              readout_load;
  logic [BEAT_INDEX_BITS-1:0]        readout_beat;
  logic [1:0][REQUEST_BITS-1:0]      readout_word;

  logic                              room;
  logic                              pass_read;
  logic                              pass_buffer;
  logic [SRAM_ADDRESS_BITS-1:0]      pass_address;
  logic                              pass_odd;
  logic [1:0]                        read_pairs;
  logic [1:0]                        pass_index;
  logic [1:0]                        lookup_valid;
  logic [1:0][REQUEST_BITS-1:0]      lookup_word;
  logic                              scatter_pending;

  logic                              drain_read;
  logic                              drain_read_buffer;
  logic [SRAM_ADDRESS_BITS-1:0]      drain_read_address;
  logic [1:0][PAIR_BITS-1:0]         read_data;

  logic                              write_buffer;
  logic [1:0]                        write_valid;
  logic [1:0][SRAM_ADDRESS_BITS-1:0] write_address;
  logic [1:0][PAIR_BITS-1:0]         write_data;
  logic [1:0][BIN_BITS-1:0]          write_bin;
  logic [1:0]                        occupied;

  assign scan_out = '0;

  // The tie of bank_index comes from the top's spine, so its bit is
  // registered like every other partition input.
  always_ff @(posedge clk) begin
    descending <= bank_index[0];
  end

  // ==========================================================================
  // Delivery register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivery_valid <= '0;
    end else begin
      delivery_valid <= deliver_valid;
    end
  end

  for (genvar l = 0; l < DELIVER_LANES; l++) begin : g_delivery
    always_ff @(posedge clk) begin
      if (deliver_valid[l]) begin
        delivery_word[l] <= deliver_data[l * DELIVER_BITS +: DELIVER_BITS];
      end
    end
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  bank_control control (
    .clk                (clk),
    .rst_n              (rst_n),
    .descending         (descending),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument[2:0]),
    .control_busy       (control_busy),
    .histogram_clear    (histogram_clear),
    .count_digit        (count_digit),
    .readout_load       (readout_load),
    .readout_beat       (readout_beat),
    .delivery_valid     (delivery_valid[1:0] | delivery_valid[3:2]),
    .loading            (loading),
    .room               (room),
    .pass_read          (pass_read),
    .pass_buffer        (pass_buffer),
    .pass_address       (pass_address),
    .pass_odd           (pass_odd),
    .read_pairs         (read_pairs),
    .pass_index         (pass_index),
    .lookup_valid       (lookup_valid),
    .write_valid        (write_valid),
    .write_buffer       (write_buffer),
    .scatter_pending    (scatter_pending),
    .receive_occupied   (|occupied),
    .drain_valid        (drain_valid),
    .drain_buffer       (drain_buffer),
    .drain_address      (drain_address),
    .drain_read         (drain_read),
    .drain_read_buffer  (drain_read_buffer),
    .drain_read_address (drain_read_address),
    .read_data          (read_data),
    .drain_return_valid (drain_return_valid),
    .drain_return_data  (drain_return_data)
  );

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  buffer_select buffers (
    .clk           (clk),
    .rst_n         (rst_n),
    .pass_read     (pass_read),
    .pass_buffer   (pass_buffer),
    .pass_address  (pass_address),
    .pass_odd      (pass_odd),
    .drain_read    (drain_read),
    .drain_buffer  (drain_read_buffer),
    .drain_address (drain_read_address),
    .write_buffer  (write_buffer),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Scatter side
  // ==========================================================================

  offset_table offsets (
    .clk          (clk),
    .rst_n        (rst_n),
    .load_valid   (delivery_valid[1:0] & {2{loading}}),
    .load_word    (delivery_word[1:0]),
    .descending   (descending),
    .pass_index   (pass_index),
    .lookup_valid (lookup_valid),
    .lookup_pair  (read_data),
    .request_word (lookup_word)
  );

  scatter_queue scatter (
    .clk             (clk),
    .rst_n           (rst_n),
    .interleave      (pass_index == 2'(PASS_COUNT - 1)),
    .read_pairs      (read_pairs),
    .room            (room),
    .push_valid      (lookup_valid),
    .push_word       (lookup_word),
    .readout_load    (readout_load),
    .readout_word    (readout_word),
    .request_credit  (request_credit),
    .request_valid   (request_valid),
    .request_data    (request_data),
    .readout_valid   (readout_valid),
    .pending         (scatter_pending)
  );

  digit_histogram histogram (
    .clk          (clk),
    .clear        (histogram_clear),
    .digit_index  (count_digit),
    .write_valid  (write_valid),
    .write_bin    (write_bin),
    .beat         (readout_beat),
    .readout_word (readout_word)
  );

  // ==========================================================================
  // Receive side
  // ==========================================================================

  // Lanes 0 and 1 carry even words for the first SRAM of the write buffer,
  // lanes 2 and 3 odd words for the second
  for (genvar p = 0; p < 2; p++) begin : g_receive
    logic [1:0]                        push_valid;
    logic [1:0][PAIR_BITS-1:0]         push_pair;
    logic [1:0][SRAM_ADDRESS_BITS-1:0] push_address;

    for (genvar l = 0; l < 2; l++) begin : g_lane
      assign push_valid[l]   = delivery_valid[2*p+l] && !loading;
      assign push_pair[l]    = delivery_word[2*p+l][DELIVER_BITS-1 -: PAIR_BITS];
      assign push_address[l] = delivery_word[2*p+l][WORD_BITS-1:1];

      always_ff @(posedge clk) begin
        if (rst_n && push_valid[l]) begin
          assert (delivery_word[2*p+l][0] == 1'(p));
        end
      end
    end

    receive_queue queue (
      .clk           (clk),
      .rst_n         (rst_n),
      .push_valid    (push_valid),
      .push_pair     (push_pair),
      .push_address  (push_address),
      .write_valid   (write_valid[p]),
      .write_address (write_address[p]),
      .write_data    (write_data[p]),
      .occupied      (occupied[p])
    );

    assign write_bin[p] = write_data[p][PAIR_BITS-1 -: BIN_BITS];
  end

  // ==========================================================================
  // Through bus
  // ==========================================================================

  through_stage through (
    .clk         (clk),
    .through_in  (through_in),
    .through_out (through_out)
  );

endmodule
