// ============================================================================
// compactor.sv : sorted-bin parameter compactor, top level
// ============================================================================

module compactor
  import compactor_pkg::*;
(
  input  logic                          clk,
  input  logic                          clk_lite_en,
  input  logic                          rst_n,
  input  logic                          rst_lite_n,

  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [2*PAIR_BITS-1:0]        fill_data,
  input  logic [1:0]                    fill_keep,
  input  logic                          fill_last,

  input  logic [THROUGH_BITS-1:0]       through_in,
  output logic [THROUGH_BITS-1:0]       through_out,

  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ADDRESS_BITS-1:0]   axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [AXI_DATA_BITS-1:0]      axi_wdata,
  output logic [AXI_STROBE_BITS-1:0]    axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [1:0]                    axi_bresp,

  input  logic                          lite_awvalid,
  output logic                          lite_awready,
  input  logic [LITE_ADDRESS_BITS-1:0]  lite_awaddr,
  input  logic                          lite_wvalid,
  output logic                          lite_wready,
  input  logic [LITE_DATA_BITS-1:0]     lite_wdata,
  input  logic [LITE_DATA_BITS/8-1:0]   lite_wstrb,
  output logic                          lite_bvalid,
  input  logic                          lite_bready,
  output logic [1:0]                    lite_bresp,
  input  logic                          lite_arvalid,
  output logic                          lite_arready,
  input  logic [LITE_ADDRESS_BITS-1:0]  lite_araddr,
  output logic                          lite_rvalid,
  input  logic                          lite_rready,
  output logic [LITE_DATA_BITS-1:0]     lite_rdata,
  output logic [1:0]                    lite_rresp,
  output logic                          lite_irq,

  input  logic                          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The top's own chains are stitched by the flow
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]        scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic lite_clk;
  logic core_sync_n;
  logic core_hold;
  logic core_next_n;
  logic lite_sync_n;
  logic lite_rst_n;
  logic core_reset;
  logic core_rst_n;
  logic both_reset;
  logic master_busy;
  logic hold_first;

  clock_gate lite_gate (
    .clock       (clk),
    .enable      (clk_lite_en),
    .test_enable (scan_en),
    .gated_clock (lite_clk)
  );

  reset_synchronizer core_reset_sync (
    .clock       (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_sync_n)
  );

  reset_synchronizer lite_reset_sync (
    .clock       (lite_clk),
    .reset_in_n  (rst_lite_n),
    .reset_out_n (lite_sync_n)
  );

  // The core stays in reset while the AXI4 master finishes its bursts, and
  // leaves it two edges after the master is idle, as after a pin release.
  // Each reset is a third flop after its synchronizer, so that the loads
  // that must act a cycle ahead of it (the fill port's ready, the copy for
  // the master and both_reset) take the synchronizer's settled output.
  always_ff @(posedge clk) begin
    hold_first <= core_reset & master_busy;
  end

  assign core_hold   = (core_reset & master_busy) | hold_first;
  assign core_next_n = core_sync_n & ~core_hold;

  always_ff @(posedge clk) begin
    core_rst_n <= core_next_n;
  end

  always_ff @(posedge lite_clk) begin
    lite_rst_n <= lite_sync_n;
  end

  // A copy of the core reset for the master and the status, away from the
  // fanout of core_rst_n, because the master's stall logic carries it on to
  // clock-gate enables there and in the coder
  always_ff @(posedge clk) begin
    core_reset <= ~core_next_n;
  end

  // Both resets together clear the master. The register takes both resets'
  // next values, so it asserts no later than they do. The next lite_clk edge
  // is not known here, so a low in either lite stage counts, which can
  // assert it one cycle early and release it one late.
  always_ff @(posedge clk) begin
    both_reset <= ~core_sync_n & ~(lite_sync_n & lite_rst_n);
  end

  // ==========================================================================
  // Register slave
  // ==========================================================================

  logic [2:0]                  sequencer_status;
  logic [3:0]                  irq_events;
  logic [31:0]                 chunk_count;
  logic [31:0]                 last_stream_bytes;
  logic [31:0]                 last_pair_count;
  logic [31:0]                 axi_error_count;
  logic [31:0]                 duplicate_total;
  logic                        enable_next;
  logic [AXI_ADDRESS_BITS-1:8] stream_base;
  logic [AXI_ADDRESS_BITS-1:8] size_base;

  lite_registers registers (
    .lite_clk          (lite_clk),
    .lite_rst_n        (lite_rst_n),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .lite_awvalid      (lite_awvalid),
    .lite_awready      (lite_awready),
    .lite_awaddr       (lite_awaddr),
    .lite_wvalid       (lite_wvalid),
    .lite_wready       (lite_wready),
    .lite_wdata        (lite_wdata),
    .lite_wstrb        (lite_wstrb),
    .lite_bvalid       (lite_bvalid),
    .lite_bready       (lite_bready),
    .lite_bresp        (lite_bresp),
    .lite_arvalid      (lite_arvalid),
    .lite_arready      (lite_arready),
    .lite_araddr       (lite_araddr),
    .lite_rvalid       (lite_rvalid),
    .lite_rready       (lite_rready),
    .lite_rdata        (lite_rdata),
    .lite_rresp        (lite_rresp),
    .lite_irq          (lite_irq),
    .status            ({core_reset, sequencer_status}),
    .irq_events        (irq_events),
    .chunk_count       (chunk_count),
    .last_stream_bytes (last_stream_bytes),
    .last_pair_count   (last_pair_count),
    .axi_error_count   (axi_error_count),
    .duplicate_count   (duplicate_total),
    .enable_next       (enable_next),
    .stream_base       (stream_base),
    .size_base         (size_base)
  );

  // ==========================================================================
  // Fill link
  // ==========================================================================

  logic                              fill_start;
  logic [PORT_COUNT-1:0]              fill_inject_valid;
  logic [PORT_COUNT*DELIVER_BITS-1:0] fill_inject_data;
  logic                              chunk_started;
  logic                              carry_started;
  logic                              carry_held;
  logic                              chunk_closed;
  logic [POSITION_BITS:0]            chunk_pairs;
  logic                              filling;
  logic                              carry_waiting;

  fill_distributor fill (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_next_n    (core_next_n),
    .enable_next   (enable_next),
    .fill_start    (fill_start),
    .fill_valid    (fill_valid),
    .fill_ready    (fill_ready),
    .fill_data     (fill_data),
    .fill_keep     (fill_keep),
    .fill_last     (fill_last),
    .inject_valid  (fill_inject_valid),
    .inject_data   (fill_inject_data),
    .chunk_started (chunk_started),
    .carry_started (carry_started),
    .carry_held    (carry_held),
    .chunk_closed  (chunk_closed),
    .chunk_pairs   (chunk_pairs),
    .filling       (filling),
    .carry_waiting (carry_waiting)
  );

  // ==========================================================================
  // Chunk schedule
  // ==========================================================================

  logic                              control_valid;
  logic [2:0]                        control_opcode;
  logic [CONTROL_ARGUMENT_BITS-1:0]  control_argument;
  logic [BANK_COUNT-1:0]             bank_busy;
  logic                              crossbar_empty;
  logic                              load_last;
  logic                              drain_start;
  logic [POSITION_BITS:0]            drain_pairs;
  logic                              drain_buffer;
  logic [AXI_ADDRESS_BITS-1:8]       drain_stream_base;
  logic [AXI_ADDRESS_BITS-1:8]       drain_size_base;
  logic                              reads_done;
  logic                              chunk_coded;
  logic [15:0]                       stream_bytes;
  logic                              chunk_written;
  logic                              axi_error;
  logic [1:0]                        duplicate_count;

  chunk_sequencer sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .fill_start        (fill_start),
    .chunk_started     (chunk_started),
    .carry_started     (carry_started),
    .carry_held        (carry_held),
    .chunk_closed      (chunk_closed),
    .chunk_pairs       (chunk_pairs),
    .filling           (filling),
    .carry_waiting     (carry_waiting),
    .stream_base       (stream_base),
    .size_base         (size_base),
    .control_valid     (control_valid),
    .control_opcode    (control_opcode),
    .control_argument  (control_argument),
    .bank_busy         (bank_busy),
    .crossbar_empty    (crossbar_empty),
    .load_last         (load_last),
    .drain_start       (drain_start),
    .drain_pairs       (drain_pairs),
    .drain_buffer      (drain_buffer),
    .drain_stream_base (drain_stream_base),
    .drain_size_base   (drain_size_base),
    .reads_done        (reads_done),
    .chunk_coded       (chunk_coded),
    .stream_bytes      (stream_bytes),
    .chunk_written     (chunk_written),
    .axi_error         (axi_error),
    .duplicate_count   (duplicate_count),
    .status            (sequencer_status),
    .irq_events        (irq_events),
    .chunk_count       (chunk_count),
    .last_stream_bytes (last_stream_bytes),
    .last_pair_count   (last_pair_count),
    .axi_error_count   (axi_error_count),
    .duplicate_total   (duplicate_total)
  );

  // ==========================================================================
  // Prefix step
  // ==========================================================================

  logic [BANK_COUNT-1:0]              readout_valid;
  logic [LANE_COUNT-1:0]              request_valid;
  logic [LANE_COUNT*REQUEST_BITS-1:0] request_data;
  logic [LANE_COUNT-1:0]              request_credit;
  logic [PORT_COUNT-1:0]              load_valid;
  logic [PORT_COUNT*DELIVER_BITS-1:0] load_data;

  prefix_sum prefix (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .readout_valid (readout_valid),
    .readout_data  (request_data),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_last     (load_last)
  );

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [PORT_COUNT-1:0]              inject_valid;
  logic [PORT_COUNT*DELIVER_BITS-1:0] inject_data;
  logic [PORT_COUNT-1:0]              deliver_valid;
  logic [PORT_COUNT*DELIVER_BITS-1:0] deliver_data;

  // Fill and offset loads never share a cycle
  always_comb begin
    inject_valid = fill_inject_valid | load_valid;
    for (int p = 0; p < PORT_COUNT; p++) begin
      inject_data[DELIVER_BITS*p +: DELIVER_BITS] = fill_inject_valid[p]
        ? fill_inject_data[DELIVER_BITS*p +: DELIVER_BITS]
        : load_data[DELIVER_BITS*p +: DELIVER_BITS];
    end
  end

  crossbar crossbar_spine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .request_valid  (request_valid),
    .request_data   (request_data),
    .request_credit (request_credit),
    .inject_valid   (inject_valid),
    .inject_data    (inject_data),
    .deliver_valid  (deliver_valid),
    .deliver_data   (deliver_data),
    .empty          (crossbar_empty)
  );

  // ==========================================================================
  // Drain path
  // ==========================================================================

  logic [BANK_COUNT-1:0]             drain_valid;
  logic                              drain_command_buffer;
  logic [SRAM_ADDRESS_BITS-1:0]      drain_address;
  logic [BANK_COUNT-1:0]             drain_return_valid;
  logic [BANK_COUNT*2*PAIR_BITS-1:0] drain_return_data;
  logic [1:0]                        pair_valid;
  logic [2*PAIR_BITS-1:0]            pair_data;
  logic                              pair_last;
  logic                              pair_ready;
  logic                              stream_valid;
  logic [AXI_DATA_BITS-1:0]          stream_data;
  logic [AXI_STROBE_BITS-1:0]        stream_strobe;
  logic                              stream_last;
  logic                              stream_ready;
  logic                              size_valid;
  logic [AXI_DATA_BITS-1:0]          size_data;
  logic [SIZE_BURST_BITS-1:0]        size_burst;
  logic                              size_last;
  logic                              size_ready;
  logic                              master_awvalid;
  logic                              master_wvalid;
  logic                              master_bready;

  drain_unit drain (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .start              (drain_start),
    .pair_count         (drain_pairs),
    .buffer             (drain_buffer),
    .drain_valid        (drain_valid),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid),
    .drain_return_data  (drain_return_data),
    .reads_done         (reads_done),
    .pair_valid         (pair_valid),
    .pair_data          (pair_data),
    .pair_last          (pair_last),
    .pair_ready         (pair_ready)
  );

  delta_coder coder (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pair_valid      (pair_valid),
    .pair_data       (pair_data),
    .pair_last       (pair_last),
    .pair_ready      (pair_ready),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .stream_strobe   (stream_strobe),
    .stream_last     (stream_last),
    .stream_ready    (stream_ready),
    .size_valid      (size_valid),
    .size_data       (size_data),
    .size_burst      (size_burst),
    .size_last       (size_last),
    .size_ready      (size_ready),
    .duplicate_count (duplicate_count),
    .chunk_coded     (chunk_coded),
    .stream_bytes    (stream_bytes)
  );

  axi_write_master master (
    .clk           (clk),
    .core_reset    (core_reset),
    .both_reset    (both_reset),
    .stream_base   (drain_stream_base),
    .size_base     (drain_size_base),
    .stream_valid  (stream_valid),
    .stream_data   (stream_data),
    .stream_strobe (stream_strobe),
    .stream_last   (stream_last),
    .stream_ready  (stream_ready),
    .size_valid    (size_valid),
    .size_data     (size_data),
    .size_burst    (size_burst),
    .size_last     (size_last),
    .size_ready    (size_ready),
    .axi_awvalid   (master_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (master_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (master_bready),
    .axi_bresp     (axi_bresp),
    .chunk_written (chunk_written),
    .error         (axi_error),
    .busy          (master_busy)
  );

  // A core reset alone lets the master finish, so only both resets
  // together silence its handshakes
  assign axi_awvalid = master_awvalid & ~both_reset;
  assign axi_wvalid  = master_wvalid & ~both_reset;
  assign axi_bready  = master_bready & ~both_reset;

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Through bus: bits [271:0] run down banks 0 to 3, bits [543:272] down
  // banks 4 to 7, one register in each bank
  logic [BANK_COUNT-1:0][THROUGH_HALF_BITS-1:0] through_link;

  assign through_link[0] = through_in[0 +: THROUGH_HALF_BITS];
  assign through_link[4] = through_in[THROUGH_HALF_BITS +: THROUGH_HALF_BITS];

  bank bank_0 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(0)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*0 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[0]),
    .request_valid      (request_valid[2*0 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*0 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*0 +: 2]),
    .readout_valid      (readout_valid[0]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*0 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*0 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[0]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[0]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*0 +: 2*PAIR_BITS]),
    .through_in         (through_link[0]),
    .through_out        (through_link[1])
  );

  bank bank_1 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(1)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*1 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[1]),
    .request_valid      (request_valid[2*1 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*1 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*1 +: 2]),
    .readout_valid      (readout_valid[1]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*1 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*1 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[1]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[1]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*1 +: 2*PAIR_BITS]),
    .through_in         (through_link[1]),
    .through_out        (through_link[2])
  );

  bank bank_2 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(2)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*2 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[2]),
    .request_valid      (request_valid[2*2 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*2 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*2 +: 2]),
    .readout_valid      (readout_valid[2]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*2 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*2 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[2]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[2]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*2 +: 2*PAIR_BITS]),
    .through_in         (through_link[2]),
    .through_out        (through_link[3])
  );

  bank bank_3 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(3)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*3 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[3]),
    .request_valid      (request_valid[2*3 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*3 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*3 +: 2]),
    .readout_valid      (readout_valid[3]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*3 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*3 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[3]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[3]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*3 +: 2*PAIR_BITS]),
    .through_in         (through_link[3]),
    .through_out        (through_out[0 +: THROUGH_HALF_BITS])
  );

  bank bank_4 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(4)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*4 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*4 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[4]),
    .request_valid      (request_valid[2*4 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*4 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*4 +: 2]),
    .readout_valid      (readout_valid[4]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*4 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*4 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[4]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[4]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*4 +: 2*PAIR_BITS]),
    .through_in         (through_link[4]),
    .through_out        (through_link[5])
  );

  bank bank_5 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(5)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*5 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*5 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[5]),
    .request_valid      (request_valid[2*5 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*5 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*5 +: 2]),
    .readout_valid      (readout_valid[5]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*5 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*5 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[5]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[5]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*5 +: 2*PAIR_BITS]),
    .through_in         (through_link[5]),
    .through_out        (through_link[6])
  );

  bank bank_6 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(6)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*6 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*6 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[6]),
    .request_valid      (request_valid[2*6 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*6 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*6 +: 2]),
    .readout_valid      (readout_valid[6]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*6 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*6 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[6]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[6]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*6 +: 2*PAIR_BITS]),
    .through_in         (through_link[6]),
    .through_out        (through_link[7])
  );

  bank bank_7 (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .bank_index         (BANK_BITS'(7)),
    .scan_en            (scan_en),
    .scan_in            (scan_in[BANK_SCAN_CHAINS*7 +: BANK_SCAN_CHAINS]),
    .scan_out           (scan_out[BANK_SCAN_CHAINS*7 +: BANK_SCAN_CHAINS]),
    .control_valid      (control_valid),
    .control_opcode     (control_opcode),
    .control_argument   (control_argument),
    .control_busy       (bank_busy[7]),
    .request_valid      (request_valid[2*7 +: 2]),
    .request_data       (request_data[2*REQUEST_BITS*7 +: 2*REQUEST_BITS]),
    .request_credit     (request_credit[2*7 +: 2]),
    .readout_valid      (readout_valid[7]),
    .deliver_valid      (deliver_valid[DELIVER_LANES*7 +: DELIVER_LANES]),
    .deliver_data       (deliver_data[DELIVER_LANES*DELIVER_BITS*7 +: DELIVER_LANES*DELIVER_BITS]),
    .drain_valid        (drain_valid[7]),
    .drain_buffer       (drain_command_buffer),
    .drain_address      (drain_address),
    .drain_return_valid (drain_return_valid[7]),
    .drain_return_data  (drain_return_data[2*PAIR_BITS*7 +: 2*PAIR_BITS]),
    .through_in         (through_link[7]),
    .through_out        (through_out[THROUGH_HALF_BITS +: THROUGH_HALF_BITS])
  );
  assign scan_out[SCAN_CHAINS-1:BANK_COUNT*BANK_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // The core reset without the master's hold
  logic core_free_n;

  always_ff @(posedge clk) begin
    core_free_n <= core_sync_n;
  end

  always_ff @(posedge clk) begin
    if (!core_free_n && !lite_rst_n) begin
      assert (both_reset && !axi_awvalid && !axi_wvalid && !axi_bready);
    end
    if (core_reset) begin
      assert (!core_rst_n && !fill_ready);
    end
    if (!core_reset) begin
      assert (core_rst_n);
    end
  end

endmodule
