// ============================================================================
// crossbar_review_tb.sv : crossbar and eight banks under directed scatter
// ============================================================================

module crossbar_review_tb;

  import compactor_pkg::*;

  localparam int PLANE_COUNT = LANE_COUNT / BANK_COUNT;
  localparam int TIME_LIMIT  = 40000;

  logic clk = 1'b0;
  logic rst_n;

  always #1 clk = ~clk;

  // ==========================================================================
  // Scenario plan
  // ==========================================================================

  logic [REQUEST_BITS-1:0] plan [LANE_COUNT][BANK_PAIRS];
  int                      plan_size [LANE_COUNT];
  int                      release_edge [LANE_COUNT];
  logic [PAIR_BITS-1:0]    expect_pair [BANK_COUNT][BANK_PAIRS];
  bit                      expect_set [BANK_COUNT][BANK_PAIRS];
  longint                  sent_edge [BANK_COUNT][BANK_PAIRS];
  int                      planned;
  string                   scenario;

  function automatic void assign_pair(int lane, int bank_number, int word, logic [BIN_BITS-1:0] bin,
                                      logic [ID_BITS-1:0] id);
    logic [PAIR_BITS-1:0] pair;
    pair = {bin, id};
    if (expect_set[bank_number][word]) begin
      $display("FAIL plan gives bank %0d word %0d twice", bank_number, word);
      $fatal(1);
    end
    plan[lane][plan_size[lane]] = {pair, BANK_BITS'(bank_number), WORD_BITS'(word)};
    plan_size[lane]++;
    expect_pair[bank_number][word] = pair;
    expect_set[bank_number][word]  = 1'b1;
    planned++;
  endfunction

  task automatic make_plan();
    int positions [CHUNK_PAIRS];
    int lane;

    for (int i = 0; i < LANE_COUNT; i++) begin
      plan_size[i]    = 0;
      release_edge[i] = 0;
    end
    planned = 0;

    case (scenario)

      // One pair at a time from a corner bank to the farthest bank and back
      "latency": begin
        assign_pair(0, 7, 511, 12'd40, 20'd1);
        assign_pair(15, 0, 0, 12'd41, 20'd2);
        assign_pair(6, 3, 256, 12'd42, 20'd3);
        release_edge[0]  = 20;
        release_edge[15] = 60;
        release_edge[6]  = 100;
      end

      // Every lane sends one run of equal bins to bank 0, even and odd words
      // mixed in each lane, so that both planes reach both queues together
      "four_lanes": begin
        for (int word = 0; word < BANK_PAIRS; word++) begin
          lane = (word / 2) % LANE_COUNT;
          assign_pair(lane, 0, word, 12'd5, ID_BITS'(word));
        end
      end

      // Every lane sends only even words to bank 3
      "one_queue": begin
        for (int i = 0; i < LANE_COUNT; i++) begin
          for (int n = 0; n < 16; n++) begin
            assign_pair(i, 3, 2 * (i + LANE_COUNT * n), 12'd9, ID_BITS'(i + LANE_COUNT * n));
          end
        end
      end

      // A random permutation of the chunk's positions over all lanes
      "random": begin
        for (int p = 0; p < CHUNK_PAIRS; p++) begin
          positions[p] = p;
        end
        for (int p = CHUNK_PAIRS - 1; p > 0; p--) begin
          int other;
          int held;
          other = $urandom_range(p);
          held = positions[p];
          positions[p] = positions[other];
          positions[other] = held;
        end
        for (int p = 0; p < CHUNK_PAIRS; p++) begin
          assign_pair(p % LANE_COUNT, positions[p] / BANK_PAIRS, positions[p] % BANK_PAIRS,
                      BIN_BITS'($urandom), ID_BITS'(positions[p]));
        end
      end

      default: begin
        $display("FAIL unknown scenario %s", scenario);
        $fatal(1);
      end
    endcase
  endtask

  // ==========================================================================
  // Source lanes
  // ==========================================================================

  // Each lane keeps the scatter queue's credit count: a registered credit
  // return and eight credits at reset.
  longint                            edge_index;
  logic                              running;
  logic [LANE_COUNT-1:0]             request_valid;
  logic [LANE_COUNT*REQUEST_BITS-1:0] request_data;
  logic [LANE_COUNT-1:0]             request_credit;
  logic [LANE_COUNT-1:0]             credit_return;
  int                                credit [LANE_COUNT];
  int                                plan_next [LANE_COUNT];

  always @(posedge clk) begin
    edge_index <= edge_index + 1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
      credit_return <= '0;
      for (int l = 0; l < LANE_COUNT; l++) begin
        credit[l]    <= LANE_DEPTH;
        plan_next[l] <= 0;
      end
    end else begin
      credit_return <= request_credit;
      for (int l = 0; l < LANE_COUNT; l++) begin
        logic                    send;
        logic [REQUEST_BITS-1:0] word;
        send = running && plan_next[l] < plan_size[l] && credit[l] != 0
            && edge_index >= longint'(release_edge[l]);
        word = plan[l][plan_next[l]];
        credit[l]        <= credit[l] - int'(send) + int'(credit_return[l]);
        request_valid[l] <= send;
        if (send) begin
          request_data[REQUEST_BITS*l +: REQUEST_BITS] <= word;
          plan_next[l] <= plan_next[l] + 1;
          sent_edge[word[WORD_BITS +: BANK_BITS]][word[WORD_BITS-1:0]] = edge_index;
        end
        if (credit[l] > LANE_DEPTH) begin
          $display("FAIL lane %0d holds %0d credits", l, credit[l]);
          error_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Crossbar and banks
  // ==========================================================================

  logic [PORT_COUNT-1:0]              deliver_valid;
  logic [PORT_COUNT*DELIVER_BITS-1:0] deliver_data;
  logic                               crossbar_empty;
  logic                               control_valid;
  logic [2:0]                         control_opcode;
  logic [CONTROL_ARGUMENT_BITS-1:0]   control_argument;

  crossbar xbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_credit (request_credit),
    .inject_valid   ('0),
    .inject_data    ('0),
    .deliver_valid  (deliver_valid),
    .deliver_data   (deliver_data),
    .empty          (crossbar_empty)
  );

  int     error_count;
  int     bank_writes [BANK_COUNT];
  int     four_lane_cycles [BANK_COUNT];
  int     occupancy_max [QUEUE_COUNT];
  int     count_max [QUEUE_COUNT];
  longint latency_max [BANK_COUNT];
  longint latency_min [BANK_COUNT];
  logic   checking;
  int     word_errors [BANK_COUNT];

  for (genvar k = 0; k < BANK_COUNT; k++) begin : g_bank
    bit written [BANK_PAIRS];

    bank unit (
      .clk                (clk),
      .rst_n              (rst_n),
      .bank_index         (BANK_BITS'(k)),
      .scan_en            (1'b0),
      .scan_in            ('0),
      .scan_out           (),
      .control_valid      (control_valid),
      .control_opcode     (control_opcode),
      .control_argument   (control_argument),
      .control_busy       (),
      .request_valid      (),
      .request_data       (),
      .request_credit     ('0),
      .readout_valid      (),
      .deliver_valid      (deliver_valid[DELIVER_LANES*k +: DELIVER_LANES]),
      .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*k +: DELIVER_LANES*DELIVER_BITS]),
      .drain_valid        (1'b0),
      .drain_buffer       (1'b0),
      .drain_address      ('0),
      .drain_return_valid (),
      .drain_return_data  (),
      .through_in         ('0),
      .through_out        ()
    );

    // SRAM writes: each planned word exactly once, with its own pair
    always @(posedge clk) begin
      if (rst_n) begin
        for (int p = 0; p < 2; p++) begin
          if (unit.write_valid[p]) begin
            int word;
            word = 2 * int'(unit.write_address[p]) + p;
            if (!expect_set[k][word]) begin
              $display("FAIL bank %0d word %0d written without a pair sent to it", k, word);
              error_count++;
            end else if (written[word]) begin
              $display("FAIL bank %0d word %0d written twice", k, word);
              error_count++;
            end else if (unit.write_data[p] != expect_pair[k][word]) begin
              $display("FAIL bank %0d word %0d written %h, sent %h", k, word,
                       unit.write_data[p], expect_pair[k][word]);
              error_count++;
            end
            written[word] = 1'b1;
            bank_writes[k]++;
            if (edge_index - sent_edge[k][word] > latency_max[k])
              latency_max[k] = edge_index - sent_edge[k][word];
            if (edge_index - sent_edge[k][word] < latency_min[k])
              latency_min[k] = edge_index - sent_edge[k][word];
          end
        end
        if (unit.delivery_valid == '1)
          four_lane_cycles[k]++;
      end
    end

    // Receive queues against the crossbar's count two cycles earlier
    for (genvar p = 0; p < 2; p++) begin : g_queue
      int count_delayed [2];
      always @(posedge clk) begin
        if (!rst_n) begin
          count_delayed = '{0, 0};
        end else begin
          int held;
          held = int'(unit.g_receive[p].queue.count) + int'(unit.g_receive[p].queue.arrival_count);
          if (held != count_delayed[1]) begin
            $display("FAIL bank %0d queue %0d holds %0d, crossbar counted %0d", k, p, held, count_delayed[1]);
            error_count++;
          end
          count_delayed[1] = count_delayed[0];
          count_delayed[0] = int'(xbar.allocator.queue_count[2*k + p]);
          if (int'(unit.g_receive[p].queue.count) > occupancy_max[2*k + p])
            occupancy_max[2*k + p] = int'(unit.g_receive[p].queue.count);
          if (count_delayed[0] > count_max[2*k + p])
            count_max[2*k + p] = count_delayed[0];
        end
      end
    end

    // Final contents of buffer A: every word holds the pair sent to it
    always @(posedge clk) begin
      if (checking) begin
        for (int word = 0; word < BANK_PAIRS; word++) begin
          logic [PAIR_BITS-1:0] held;
          held = (word % 2 == 0) ? unit.buffers.g_sram[0].sram.macro.mem[word / 2]
                                 : unit.buffers.g_sram[1].sram.macro.mem[word / 2];
          if (expect_set[k][word] && held != expect_pair[k][word]) begin
            word_errors[k]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Lane waits
  // ==========================================================================

  // Cycles a lane buffer holds entries without one leaving
  int lane_wait [LANE_COUNT];
  int lane_wait_max [LANE_COUNT];

  for (genvar i = 0; i < LANE_COUNT; i++) begin : g_watch
    always @(posedge clk) begin
      if (!rst_n || !xbar.lane[i].buffer.holding || |xbar.lane[i].buffer.leave) begin
        lane_wait[i] = 0;
      end else begin
        lane_wait[i]++;
        if (lane_wait[i] > lane_wait_max[i])
          lane_wait_max[i] = lane_wait[i];
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  function automatic int largest(int values []);
    int result;
    result = 0;
    foreach (values[i])
      if (values[i] > result)
        result = values[i];
    return result;
  endfunction

  initial begin
    int     seed;
    int     total;
    int     start;
    longint latency_high;
    longint latency_low;
    int     values [];

    if (!$value$plusargs("scenario=%s", scenario))
      scenario = "four_lanes";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    error_count = 0;
    running     = 1'b0;
    checking    = 1'b0;
    edge_index  = 0;
    for (int k = 0; k < BANK_COUNT; k++) begin
      bank_writes[k]      = 0;
      four_lane_cycles[k] = 0;
      latency_max[k]      = 0;
      latency_min[k]      = 1 << 30;
      word_errors[k]      = 0;
      for (int w = 0; w < BANK_PAIRS; w++)
        expect_set[k][w] = 1'b0;
    end
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      occupancy_max[q] = 0;
      count_max[q]     = 0;
    end
    for (int i = 0; i < LANE_COUNT; i++)
      lane_wait_max[i] = 0;
    make_plan();

    // Reset, then FILL into buffer A so that deliveries are written there
    rst_n            = 1'b0;
    control_valid    = 1'b0;
    control_opcode   = OPCODE_NONE;
    control_argument = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    control_valid  <= 1'b1;
    control_opcode <= OPCODE_FILL;
    @(posedge clk);
    control_valid  <= 1'b0;
    control_opcode <= OPCODE_NONE;
    repeat (4) @(posedge clk);

    // Scatter
    start = int'(edge_index);
    running <= 1'b1;
    forever begin
      @(posedge clk);
      total = 0;
      for (int k = 0; k < BANK_COUNT; k++)
        total += bank_writes[k];
      if (total == planned && crossbar_empty)
        break;
      if (int'(edge_index) - start > TIME_LIMIT) begin
        $display("FAIL %0d of %0d pairs written after %0d cycles", total, planned, TIME_LIMIT);
        error_count++;
        break;
      end
    end
    repeat (8) @(posedge clk);
    checking <= 1'b1;
    @(posedge clk);
    checking <= 1'b0;
    @(posedge clk);
    for (int k = 0; k < BANK_COUNT; k++) begin
      if (word_errors[k] != 0) begin
        $display("FAIL bank %0d: %0d words of buffer A differ from the pairs sent", k, word_errors[k]);
        error_count++;
      end
    end

    // Figures
    latency_high = 0;
    latency_low  = 1 << 30;
    for (int k = 0; k < BANK_COUNT; k++) begin
      if (bank_writes[k] != 0 && latency_max[k] > latency_high)
        latency_high = latency_max[k];
      if (bank_writes[k] != 0 && latency_min[k] < latency_low)
        latency_low = latency_min[k];
    end
    $display("FIGURE pairs_planned %0d", planned);
    $display("FIGURE pairs_written %0d", total);
    $display("FIGURE cycles %0d", int'(edge_index) - start);
    values = new[BANK_COUNT];
    foreach (values[k]) values[k] = four_lane_cycles[k];
    $display("FIGURE four_lane_cycles %0d", largest(values));
    values = new[QUEUE_COUNT];
    foreach (values[q]) values[q] = occupancy_max[q];
    $display("FIGURE receive_occupancy_max %0d", largest(values));
    foreach (values[q]) values[q] = count_max[q];
    $display("FIGURE receive_count_max %0d", largest(values));
    values = new[LANE_COUNT];
    foreach (values[i]) values[i] = lane_wait_max[i];
    $display("FIGURE lane_wait_max %0d", largest(values));
    $display("FIGURE request_to_write_max %0d", latency_high);
    $display("FIGURE request_to_write_min %0d", latency_low);
    $display("FIGURE receive_depth %0d", RECEIVE_DEPTH);
    $display("RESULT %s errors %0d", error_count == 0 ? "PASS" : "FAIL", error_count);
    $finish;
  end

endmodule
