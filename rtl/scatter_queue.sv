// ============================================================================
// scatter_queue.sv : scatter requests waiting for lane credits
// ============================================================================

module scatter_queue
  import compactor_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         interleave,
  input  logic [1:0]                   read_pairs,
  output logic                         room,
  input  logic [1:0]                   push_valid,
  input  logic [1:0][REQUEST_BITS-1:0] push_word,

  input  logic                         readout_load,
  input  logic [1:0][REQUEST_BITS-1:0] readout_word,

  input  logic [1:0]                   request_credit,
  output logic [1:0]                   request_valid,
  output logic [2*REQUEST_BITS-1:0]    request_data,
  output logic                         readout_valid,
  output logic                         pending
);

  localparam int POINTER_BITS = $clog2(SCATTER_DEPTH);
  localparam int FILL_BITS    = POINTER_BITS + 1;
  localparam int CREDIT_BITS  = $clog2(LANE_DEPTH + 1);

  logic [REQUEST_BITS-1:0]     entry [SCATTER_DEPTH];
  logic [POINTER_BITS-1:0]     head;
  logic [POINTER_BITS-1:0]     tail;
  logic [FILL_BITS-1:0]        count;
  logic [FILL_BITS-1:0]        reserved;
  logic [FILL_BITS-1:0]        reserved_next;
  logic [1:0]                  push_count;
  logic [1:0]                  pop_count;
  logic [REQUEST_BITS-1:0]     first_word;

  logic [1:0]                  credit_return;
  logic [1:0][CREDIT_BITS-1:0] credit;
  logic [1:0]                  available;
  logic [1:0]                  send;
  logic [1:0][REQUEST_BITS-1:0] lane_word;

  // ==========================================================================
  // Credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= request_credit;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_credit
    assign available[l] = credit[l] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[l] <= CREDIT_BITS'(LANE_DEPTH);
      end else begin
        credit[l] <= credit[l] - CREDIT_BITS'(send[l]) + CREDIT_BITS'(credit_return[l]);
      end
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  assign send[0]    = count != '0 && available[0];
  assign send[1]    = available[1] && (available[0] ? count > FILL_BITS'(1) : count != '0);
  assign pop_count  = 2'(send[0]) + 2'(send[1]);
  assign push_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign first_word = push_valid[0] ? push_word[0] : push_word[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + POINTER_BITS'(pop_count);
      tail  <= tail + POINTER_BITS'(push_count);
      count <= count + FILL_BITS'(push_count) - FILL_BITS'(pop_count);
    end
  end

  for (genvar e = 0; e < SCATTER_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (push_count != '0 && tail == POINTER_BITS'(e)) begin
        entry[e] <= first_word;
      end else if (push_count == 2'd2 && tail + 1'b1 == POINTER_BITS'(e)) begin
        entry[e] <= push_word[1];
      end
    end
  end

  // Reads are admitted only while every pair already read, queued or in
  // flight, still fits with two more.
  assign reserved_next = reserved + FILL_BITS'(read_pairs) - FILL_BITS'(pop_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      room     <= 1'b1;
    end else begin
      reserved <= reserved_next;
      room     <= reserved_next <= FILL_BITS'(SCATTER_DEPTH - 2);
    end
  end

  // ==========================================================================
  // Request lane registers
  // ==========================================================================

  // The last pass places position p in bank p[11:9] + p[8:6] + p[5:3], so
  // that a run of equal digits moves to the next bank every eight positions
  // and no destination bank takes a whole run
  function automatic logic [REQUEST_BITS-1:0] placed(input logic [REQUEST_BITS-1:0] word);
    placed = word;
    if (interleave) begin
      placed[WORD_BITS +: BANK_BITS] = word[WORD_BITS +: BANK_BITS] + word[6 +: BANK_BITS] + word[3 +: BANK_BITS];
    end
  endfunction

  assign lane_word[0] = placed(entry[head]);
  assign lane_word[1] = placed(available[0] ? entry[head + 1'b1] : entry[head]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      readout_valid <= 1'b0;
    end else begin
      request_valid <= send;
      readout_valid <= readout_load;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk) begin
      if (readout_load) begin
        request_data[l * REQUEST_BITS +: REQUEST_BITS] <= readout_word[l];
      end else if (send[l]) begin
        request_data[l * REQUEST_BITS +: REQUEST_BITS] <= lane_word[l];
      end
    end
  end

  assign pending = count != '0 || |request_valid;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count <= FILL_BITS'(SCATTER_DEPTH));
      assert (reserved <= FILL_BITS'(SCATTER_DEPTH));
      assert (count <= reserved);
      assert (credit[0] <= CREDIT_BITS'(LANE_DEPTH));
      assert (credit[1] <= CREDIT_BITS'(LANE_DEPTH));
      assert (!(readout_load && |send));
    end
  end

  // A pair read at edge 0 reaches the request lane register at edge 3 when it
  // finds the queue empty and a credit free.
  always_ff @(posedge clk) begin
    if (rst_n && $past(rst_n, 4) && $past(read_pairs != '0, 4) && $past(count == '0, 2) && $past(|available, 1)) begin
      assert (|request_valid);
    end
  end

endmodule
