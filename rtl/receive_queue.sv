// ============================================================================
// receive_queue.sv : delivered pairs waiting for one write SRAM
// ============================================================================

module receive_queue
  import compactor_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic [1:0]                        push_valid,
  input  logic [1:0][PAIR_BITS-1:0]         push_pair,
  input  logic [1:0][SRAM_ADDRESS_BITS-1:0] push_address,

  output logic                              write_valid,
  output logic [SRAM_ADDRESS_BITS-1:0]      write_address,
  output logic [PAIR_BITS-1:0]              write_data,
  output logic                              occupied
);

  localparam int ENTRY_BITS   = PAIR_BITS + SRAM_ADDRESS_BITS;
  localparam int POINTER_BITS = $clog2(RECEIVE_DEPTH);
  localparam int FILL_BITS    = POINTER_BITS + 1;

  logic [ENTRY_BITS-1:0]   entry [RECEIVE_DEPTH];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [FILL_BITS-1:0]    count;
  logic                    empty;
  logic [1:0]              arrival_count;
  logic [1:0]              store_count;
  logic [ENTRY_BITS-1:0]   arrival [2];
  logic [ENTRY_BITS-1:0]   first_arrival;
  logic [ENTRY_BITS-1:0]   first_store;
  logic [ENTRY_BITS-1:0]   outgoing;

  // ==========================================================================
  // Arrivals and bypass
  // ==========================================================================

  assign arrival[0]    = {push_pair[0], push_address[0]};
  assign arrival[1]    = {push_pair[1], push_address[1]};
  assign first_arrival = push_valid[0] ? arrival[0] : arrival[1];
  assign arrival_count = 2'(push_valid[0]) + 2'(push_valid[1]);
  assign empty         = count == '0;

  // An empty queue writes its first arrival straight to the SRAM
  assign write_valid = !empty || arrival_count != '0;
  assign outgoing    = empty ? first_arrival : entry[head];
  assign write_data  = outgoing[ENTRY_BITS-1 -: PAIR_BITS];
  assign write_address = outgoing[SRAM_ADDRESS_BITS-1:0];

  assign store_count = (empty && arrival_count != '0) ? arrival_count - 2'd1 : arrival_count;
  assign first_store = empty ? arrival[1] : first_arrival;

  // ==========================================================================
  // Queue
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head + POINTER_BITS'(!empty);
      tail  <= tail + POINTER_BITS'(store_count);
      count <= count + FILL_BITS'(store_count) - FILL_BITS'(!empty);
    end
  end

  for (genvar e = 0; e < RECEIVE_DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (store_count != '0 && tail == POINTER_BITS'(e)) begin
        entry[e] <= first_store;
      end else if (store_count == 2'd2 && tail + 1'b1 == POINTER_BITS'(e)) begin
        entry[e] <= arrival[1];
      end
    end
  end

  assign occupied = !empty;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count + FILL_BITS'(store_count) - FILL_BITS'(!empty) <= FILL_BITS'(RECEIVE_DEPTH));
    end
  end

  // A delivery that finds the queue empty is written at the next edge
  always_ff @(posedge clk) begin
    if (rst_n && empty && push_valid[0]) begin
      assert (write_valid && write_address == push_address[0] && write_data == push_pair[0]);
    end
  end

endmodule
