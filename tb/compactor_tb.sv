// ============================================================================
// compactor_tb.sv : self-checking top-level testbench of the compactor
// ============================================================================

module compactor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import compactor_pkg::*;
  import bench_report::*;
  import chunk_reference::*;
  import scene_generator::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] CONTROL           = 8'h00;
  localparam logic [7:0] STATUS            = 8'h04;
  localparam logic [7:0] IRQ_STATUS        = 8'h08;
  localparam logic [7:0] IRQ_ENABLE        = 8'h0C;
  localparam logic [7:0] STREAM_BASE       = 8'h10;
  localparam logic [7:0] SIZE_BASE         = 8'h14;
  localparam logic [7:0] CHUNK_COUNT       = 8'h18;
  localparam logic [7:0] LAST_STREAM_BYTES = 8'h1C;
  localparam logic [7:0] LAST_PAIR_COUNT   = 8'h20;
  localparam logic [7:0] AXI_ERROR_COUNT   = 8'h24;
  localparam logic [7:0] DUPLICATE_COUNT   = 8'h28;
  localparam int         REGISTER_COUNT    = 11;

  localparam int CHUNK_DONE    = 0;
  localparam int AXI_ERROR     = 1;
  localparam int DUPLICATE     = 2;
  localparam int CHUNK_STARTED = 3;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam longint NEVER          = 64'h3FFF_FFFF_FFFF_FFFF;
  localparam int     EVENT_MARGIN   = 4;
  localparam int     IRQ_FOLLOW     = 8;
  localparam int     READ_MARGIN    = 2;
  localparam int     SIZE_LIST_BYTES = BIN_COUNT * SIZE_ENTRY_BITS / 8;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  keep;
    logic        last;
  } beat_t;

  typedef enum {CORE_OUT, CORE_IN, CORE_UNSURE} core_state_t;
  typedef enum {BURST_NONE, BURST_STREAM, BURST_SIZE} burst_kind_t;

  typedef struct {
    chunk_image  chunk;
    burst_kind_t kind;
    int          number;
    int          beats;
    logic [31:0] address;
    bit          data_done;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
    longint       edge_number;
  } data_beat_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================

  logic                 clk;
  logic                 clk_lite_en;
  logic                 rst_n;
  logic                 rst_lite_n;
  logic                 fill_valid;
  logic                 fill_ready;
  logic [63:0]          fill_data;
  logic [1:0]           fill_keep;
  logic                 fill_last;
  logic [THROUGH_BITS-1:0] through_in;
  logic [THROUGH_BITS-1:0] through_out;
  logic                 axi_awvalid;
  logic                 axi_awready;
  logic [31:0]          axi_awaddr;
  logic [7:0]           axi_awlen;
  logic                 axi_wvalid;
  logic                 axi_wready;
  logic [127:0]         axi_wdata;
  logic [15:0]          axi_wstrb;
  logic                 axi_wlast;
  logic                 axi_bvalid;
  logic                 axi_bready;
  logic [1:0]           axi_bresp;
  logic                 lite_awvalid;
  logic                 lite_awready;
  logic [7:0]           lite_awaddr;
  logic                 lite_wvalid;
  logic                 lite_wready;
  logic [31:0]          lite_wdata;
  logic [3:0]           lite_wstrb;
  logic                 lite_bvalid;
  logic                 lite_bready;
  logic [1:0]           lite_bresp;
  logic                 lite_arvalid;
  logic                 lite_arready;
  logic [7:0]           lite_araddr;
  logic                 lite_rvalid;
  logic                 lite_rready;
  logic [31:0]          lite_rdata;
  logic [1:0]           lite_rresp;
  logic                 lite_irq;
  logic                 scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  compactor dut (
    .clk          (clk),
    .clk_lite_en  (clk_lite_en),
    .rst_n        (rst_n),
    .rst_lite_n   (rst_lite_n),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_data    (fill_data),
    .fill_keep    (fill_keep),
    .fill_last    (fill_last),
    .through_in   (through_in),
    .through_out  (through_out),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .lite_awvalid (lite_awvalid),
    .lite_awready (lite_awready),
    .lite_awaddr  (lite_awaddr),
    .lite_wvalid  (lite_wvalid),
    .lite_wready  (lite_wready),
    .lite_wdata   (lite_wdata),
    .lite_wstrb   (lite_wstrb),
    .lite_bvalid  (lite_bvalid),
    .lite_bready  (lite_bready),
    .lite_bresp   (lite_bresp),
    .lite_arvalid (lite_arvalid),
    .lite_arready (lite_arready),
    .lite_araddr  (lite_araddr),
    .lite_rvalid  (lite_rvalid),
    .lite_rready  (lite_rready),
    .lite_rdata   (lite_rdata),
    .lite_rresp   (lite_rresp),
    .lite_irq     (lite_irq),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns;
  longint edge_index;
  logic   lite_edge;

  initial begin
    clk         = 0;
    clk_lite_en = 0;
    edge_index  = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Every input changes at the falling edge, half a period from any sampling edge
  always @(negedge clk)
    clk_lite_en <= ~clk_lite_en;

  assign lite_edge = clk_lite_en;

  always @(posedge clk)
    edge_index <= edge_index + 1;

  // ==========================================================================
  // Reset view of the design
  // ==========================================================================

  // Each reset as the interface describes it, a synchronizer and a reset
  // register. At a rising edge, stage [2] holds the pin as sampled three
  // edges of its clock before.
  logic [2:0] core_sync;
  logic [2:0] lite_sync;
  logic       core_reset_before;
  logic       lite_reset_before;
  logic       flush_hold;
  logic       interconnect_reset;
  logic       core_reset_now;
  logic       core_reset_hard;
  logic       lite_reset_now;
  logic       lite_reset_hard;

  initial begin
    core_sync         = 3'b000;
    lite_sync         = 3'b000;
    core_reset_before = 1;
    lite_reset_before = 1;
    flush_hold        = 0;
  end

  always @(posedge clk) begin
    core_sync         <= {core_sync[1:0], rst_n};
    core_reset_before <= core_reset_now;
    if (lite_edge) begin
      lite_sync         <= {lite_sync[1:0], rst_lite_n};
      lite_reset_before <= lite_reset_now;
    end
  end

  // Outputs are judged only once the power-up reset has had time to act
  localparam int RESET_ACTED_EDGES = 10;

  logic reset_acted;

  assign reset_acted        = edge_index >= RESET_ACTED_EDGES;
  assign interconnect_reset = !rst_n && !rst_lite_n;
  assign core_reset_now     = !core_sync[2] || flush_hold;
  assign lite_reset_now     = !lite_sync[2];

  // The design's own assertions read registers that are random until the
  // power-up reset has acted, so they are held off until then.
  initial begin
    $assertoff(0, dut);
    @(posedge clk iff reset_acted);
    $asserton(0, dut);
  end

  // The first cycle of a reset is given one cycle of slack for the outputs, so
  // strict output rules apply from the second cycle in reset on.
  assign core_reset_hard = core_reset_now && core_reset_before;
  assign lite_reset_hard = lite_reset_now && lite_reset_before;

  // ==========================================================================
  // Slave, monitors
  // ==========================================================================

  int   address_ready_percent;
  int   data_ready_percent;
  logic address_hold;
  logic data_hold;
  logic response_hold;
  int   response_delay_max;
  int   response_latency;
  int   slverr_percent;
  int   decerr_percent;
  int   exokay_percent;
  int   slave_errors;

  initial begin
    address_ready_percent = 100;
    data_ready_percent    = 100;
    address_hold          = 0;
    data_hold             = 0;
    response_hold         = 0;
    response_delay_max    = 0;
    if (!$value$plusargs("response_latency=%d", response_latency))
      response_latency    = 0;
    slverr_percent        = 0;
    decerr_percent        = 0;
    exokay_percent        = 0;
  end

  axi_slave_model slave (
    .clk                   (clk),
    .clear                 (interconnect_reset),
    .axi_awvalid           (axi_awvalid),
    .axi_awready           (axi_awready),
    .axi_wvalid            (axi_wvalid),
    .axi_wready            (axi_wready),
    .axi_wlast             (axi_wlast),
    .axi_bvalid            (axi_bvalid),
    .axi_bready            (axi_bready),
    .axi_bresp             (axi_bresp),
    .address_ready_percent (address_ready_percent),
    .data_ready_percent    (data_ready_percent),
    .address_hold          (address_hold),
    .data_hold             (data_hold),
    .response_hold         (response_hold),
    .response_delay_max    (response_delay_max),
    .response_latency      (response_latency),
    .slverr_percent        (slverr_percent),
    .decerr_percent        (decerr_percent),
    .exokay_percent        (exokay_percent),
    .error_count           (slave_errors)
  );

  axi_monitor axi_rules (
    .clk         (clk),
    .active      (reset_acted && !interconnect_reset),
    .core_reset  (core_reset_hard),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready)
  );

  lite_monitor lite_rules (
    .clk                (clk),
    .lite_edge          (lite_edge && reset_acted),
    .lite_reset_entered (lite_reset_now),
    .lite_reset         (lite_reset_hard),
    .lite_awvalid       (lite_awvalid),
    .lite_awready       (lite_awready),
    .lite_awaddr        (lite_awaddr),
    .lite_wvalid        (lite_wvalid),
    .lite_wready        (lite_wready),
    .lite_wdata         (lite_wdata),
    .lite_wstrb         (lite_wstrb),
    .lite_bvalid        (lite_bvalid),
    .lite_bready        (lite_bready),
    .lite_bresp         (lite_bresp),
    .lite_arvalid       (lite_arvalid),
    .lite_arready       (lite_arready),
    .lite_araddr        (lite_araddr),
    .lite_rvalid        (lite_rvalid),
    .lite_rready        (lite_rready),
    .lite_rdata         (lite_rdata),
    .lite_rresp         (lite_rresp),
    .lite_irq           (lite_irq)
  );

  // ==========================================================================
  // Through bus
  // ==========================================================================

  logic [THROUGH_BITS-1:0] through_history [4];
  int                      through_pattern;
  int                      through_checked;

  initial begin
    through_in      = '0;
    through_pattern = 0;
    through_checked = 0;
  end

  always @(negedge clk) begin
    case (through_pattern)
      1: through_in = (edge_index % 4 < 2) ? '1 : '0;
      2: through_in = {{(THROUGH_BITS-1){1'b0}}, 1'b1} << (edge_index % THROUGH_BITS);
      default:
        for (int word = 0; word < THROUGH_BITS / 32; word++)
          through_in[32*word +: 32] = $urandom();
    endcase
  end

  always @(posedge clk) begin
    if (edge_index >= 4) begin
      through_checked++;
      if (through_out !== through_history[3])
        fail($sformatf("through_out at edge %0d differs from through_in four edges before", edge_index));
    end
    through_history[3] <= through_history[2];
    through_history[2] <= through_history[1];
    through_history[1] <= through_history[0];
    through_history[0] <= through_in;
  end

  // ==========================================================================
  // Fill driver
  // ==========================================================================

  chunk_image chunks[$];
  chunk_image open_chunk;
  int         chunks_completed;
  int         chunks_dropped;

  beat_t      fill_queue[$];
  bit         fill_pause;
  int         fill_gap_percent;
  int         bases_ready_count;
  longint     beats_accepted;

  initial begin
    fill_valid        = 0;
    fill_data         = '0;
    fill_keep         = '0;
    fill_last         = 0;
    fill_pause        = 0;
    fill_gap_percent  = 0;
    bases_ready_count = 0;
    beats_accepted    = 0;
  end

  function automatic int kept_pairs(beat_t beat);
    return int'(beat.keep[0]) + int'(beat.keep[1]);
  endfunction

  // Only a beat that opens a chunk waits for that chunk's bases
  function automatic bit beat_may_start(beat_t beat);
    bit opens;
    if (open_chunk == null)
      opens = kept_pairs(beat) > 0;
    else
      opens = open_chunk.pairs.size() == CHUNK_PAIRS - 1 && kept_pairs(beat) == 2;
    return !opens || bases_ready_count > chunks.size();
  endfunction

  always @(negedge clk) begin
    if (!fill_valid) begin
      if (fill_queue.size() > 0 && !fill_pause && beat_may_start(fill_queue[0]) &&
          $urandom_range(99) >= fill_gap_percent) begin
        fill_valid = 1;
        fill_data  = fill_queue[0].data;
        fill_keep  = fill_queue[0].keep;
        fill_last  = fill_queue[0].last;
      end else begin
        fill_data  = {$urandom(), $urandom()};
        fill_keep  = 2'($urandom());
        fill_last  = 1'($urandom());
      end
    end
  end

  function automatic void queue_pairs(pair_t pairs[$], bit close);
    for (int i = 0; i < pairs.size(); i += 2) begin
      beat_t beat;
      beat.data = {(i + 1 < pairs.size()) ? pairs[i + 1] : pair_t'($urandom()), pairs[i]};
      beat.keep = (i + 1 < pairs.size()) ? 2'b11 : 2'b01;
      beat.last = close && (i + 2 >= pairs.size());
      fill_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_beat(logic [1:0] keep, bit last, pair_t first, pair_t second);
    beat_t beat;
    beat.data = {second, first};
    beat.keep = keep;
    beat.last = last;
    fill_queue.push_back(beat);
  endfunction

  // ==========================================================================
  // Chunk model
  // ==========================================================================

  // Core-owned registers, by offset / 4, with the edge from which each value holds
  logic [31:0] model_value   [REGISTER_COUNT];
  longint      model_settle  [REGISTER_COUNT];
  bit          model_unknown [REGISTER_COUNT];
  logic        irq_value     [4];
  longint      irq_settle    [4];
  bit          irq_unknown   [4];

  longint      filling_change;
  longint      busy_change;
  longint      reset_change;
  longint      enable_off_edge;
  longint      flush_end_edge;
  bit          flush_active;
  core_state_t core_state;

  function automatic void model_set(int register, logic [31:0] value, longint settle);
    model_value[register]   = value;
    model_unknown[register] = 0;
    if (settle > model_settle[register] || model_settle[register] == NEVER)
      model_settle[register] = settle;
  endfunction

  function automatic void irq_event(int bit_number, longint settle);
    irq_value[bit_number]   = 1;
    irq_unknown[bit_number] = 0;
    if (settle > irq_settle[bit_number] || irq_settle[bit_number] == NEVER)
      irq_settle[bit_number] = settle;
  endfunction

  function automatic void model_reset_core(longint edge_number);
    for (int register = 0; register < REGISTER_COUNT; register++)
      if (register != 3 && register != 4 && register != 5)
        model_set(register, 0, edge_number + 1);
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      irq_value[bit_number]   = 0;
      irq_unknown[bit_number] = 0;
      irq_settle[bit_number]  = edge_number + 1;
    end
  endfunction

  function automatic void model_reset_lite(longint edge_number);
    model_set(3, 0, edge_number + 2);
    model_set(4, 0, edge_number + 2);
    model_set(5, 0, edge_number + 2);
  endfunction

  function automatic void close_chunk(longint edge_number);
    open_chunk.close_edge = edge_number;
    open_chunk.state      = CHUNK_CLOSED;
    open_chunk.encode();
    if (open_chunk.duplicates > 0) begin
      model_settle[10] = NEVER;
      irq_settle[DUPLICATE] = NEVER;
    end
    filling_change = edge_number;
    busy_change    = edge_number;
    open_chunk     = null;
  endfunction

  function automatic void accept_beat(beat_t beat, longint edge_number);
    beats_accepted++;
    if (core_reset_hard)
      fail($sformatf("fill beat accepted at edge %0d with the core in reset", edge_number));
    else if (model_value[0][0] == 0 && edge_number > enable_off_edge + 1)
      fail($sformatf("fill beat accepted at edge %0d with CONTROL.ENABLE clear", edge_number));

    for (int i = 0; i < 2; i++)
      if (beat.keep[i]) begin
        if (open_chunk == null) begin
          open_chunk = new(chunks.size());
          open_chunk.first_edge  = edge_number;
          open_chunk.stream_base = model_value[4];
          open_chunk.size_base   = model_value[5];
          chunks.push_back(open_chunk);
          filling_change = edge_number;
          irq_event(CHUNK_STARTED, edge_number);
        end
        open_chunk.pairs.push_back(beat.data[32*i +: 32]);
        if (open_chunk.pairs.size() == CHUNK_PAIRS)
          close_chunk(edge_number);
      end
    if (beat.last && open_chunk != null)
      close_chunk(edge_number);
  endfunction

  function automatic void drop_chunks(longint edge_number);
    if (open_chunk != null) begin
      open_chunk.state = CHUNK_DROPPED;
      chunks_dropped++;
      open_chunk = null;
    end
    foreach (chunks[i])
      if (chunks[i].state == CHUNK_CLOSED) begin
        chunks[i].state = CHUNK_DROPPED;
        chunks_dropped++;
      end
    filling_change = edge_number;
    busy_change    = edge_number;
  endfunction

  // ==========================================================================
  // Scoreboard of the AXI4 writes
  // ==========================================================================

  byte unsigned memory [int unsigned];
  burst_t       bursts[$];
  data_beat_t   waiting_beats[$];
  int           data_burst_cursor;
  int           data_beat_number;
  int           response_cursor;
  int           address_handshakes;
  int           data_bursts_done;
  int           response_handshakes;
  int           error_responses;

  function automatic bit region_holds(logic [31:0] base, int length, logic [31:0] address);
    return address >= base && address - base < length;
  endfunction

  function automatic burst_t match_burst(logic [31:0] address, int beats);
    burst_t found;
    burst_t candidate;
    bit     have_candidate;

    found.kind = BURST_NONE;
    have_candidate = 0;
    // Live chunks first; a dropped chunk may share bases with a later one
    for (int pass = 0; pass < 2; pass++) foreach (chunks[i]) begin
      chunk_image chunk;
      chunk = chunks[i];
      if (chunk.state != (pass == 0 ? CHUNK_CLOSED : CHUNK_DROPPED))
        continue;
      if (region_holds(chunk.stream_base, chunk.stream_beats * 16, address) &&
          (address - chunk.stream_base) % 256 == 0) begin
        candidate.chunk   = chunk;
        candidate.kind    = BURST_STREAM;
        candidate.number  = (address - chunk.stream_base) / 256;
        candidate.beats   = chunk.stream_beats - candidate.number * BURST_BEATS;
        if (candidate.beats > BURST_BEATS)
          candidate.beats = BURST_BEATS;
        candidate.address = address;
        if (candidate.beats == beats && !chunk.stream_issued[candidate.number])
          return candidate;
        if (!have_candidate) begin
          found = candidate;
          have_candidate = 1;
        end
      end
      if (region_holds(chunk.size_base, SIZE_LIST_BYTES, address) &&
          (address - chunk.size_base) % 256 == 0) begin
        candidate.chunk   = chunk;
        candidate.kind    = BURST_SIZE;
        candidate.number  = (address - chunk.size_base) / 256;
        candidate.beats   = BURST_BEATS;
        candidate.address = address;
        if (candidate.beats == beats && !chunk.size_issued[candidate.number])
          return candidate;
        if (!have_candidate) begin
          found = candidate;
          have_candidate = 1;
        end
      end
    end
    return found;
  endfunction

  function automatic void take_address(logic [31:0] address, int beats, longint edge_number);
    burst_t burst;

    address_handshakes++;
    burst = match_burst(address, beats);
    if (burst.kind == BURST_NONE) begin
      fail($sformatf("burst at 0x%08h, %0d beats, belongs to no chunk", address, beats));
      burst.beats   = beats;
      burst.address = address;
    end else begin
      chunk_image chunk;
      chunk = burst.chunk;
      if (burst.beats != beats)
        fail($sformatf("chunk %0d %s burst %0d at 0x%08h has %0d beats, expected %0d", chunk.index,
                       burst.kind == BURST_STREAM ? "stream" : "size", burst.number, address, beats, burst.beats));
      if (burst.kind == BURST_STREAM) begin
        if (chunk.stream_issued[burst.number])
          fail($sformatf("chunk %0d stream burst %0d issued twice", chunk.index, burst.number));
        chunk.stream_issued[burst.number] = 1;
      end else begin
        if (chunk.size_issued[burst.number])
          fail($sformatf("chunk %0d size burst %0d issued twice", chunk.index, burst.number));
        chunk.size_issued[burst.number] = 1;
      end
      if (chunk.state == CHUNK_DROPPED && !core_reset_now)
        fail($sformatf("burst of dropped chunk %0d issued at edge %0d", chunk.index, edge_number));
      chunk.bursts_issued++;
      if (chunk.first_address_edge < 0)
        chunk.first_address_edge = edge_number;
      busy_change = edge_number;
    end
    burst.beats     = beats;
    burst.data_done = 0;
    bursts.push_back(burst);
  endfunction

  function automatic void check_beat(burst_t burst, int beat_number, data_beat_t beat);
    chunk_image chunk;
    logic [15:0] expected_strobe;
    logic [127:0] expected_data;
    logic [31:0] address;

    chunk = burst.chunk;
    address = burst.address + 16 * beat_number;
    if (burst.kind == BURST_NONE || beat_number >= burst.beats)
      return;
    if (chunk.state == CHUNK_DROPPED && beat.strobe == 0)
      return;

    for (int lane = 0; lane < 16; lane++) begin
      int offset;
      offset = burst.number * 256 + beat_number * 16 + lane;
      if (burst.kind == BURST_STREAM) begin
        expected_strobe[lane] = offset < chunk.stream.size();
        expected_data[8*lane +: 8] = expected_strobe[lane] ? chunk.stream[offset] : 8'h00;
      end else begin
        expected_strobe[lane] = 1;
        expected_data[8*lane +: 8] = chunk.size_byte(offset);
      end
    end
    if (beat.strobe !== expected_strobe)
      fail($sformatf("chunk %0d %s beat at 0x%08h: strobes 0x%04h, expected 0x%04h", chunk.index,
                     burst.kind == BURST_STREAM ? "stream" : "size", address, beat.strobe, expected_strobe));
    else if (beat.data !== expected_data)
      fail($sformatf("chunk %0d %s beat at 0x%08h: data %032h, expected %032h", chunk.index,
                     burst.kind == BURST_STREAM ? "stream" : "size", address, beat.data, expected_data));
    for (int lane = 0; lane < 16; lane++)
      if (beat.strobe[lane])
        memory[address + lane] = beat.data[8*lane +: 8];
  endfunction

  function automatic void take_beats();
    while (waiting_beats.size() > 0 && data_burst_cursor < bursts.size()) begin
      data_beat_t beat;
      beat = waiting_beats.pop_front();
      check_beat(bursts[data_burst_cursor], data_beat_number, beat);
      data_beat_number++;
      if (beat.last) begin
        bursts[data_burst_cursor].data_done = 1;
        data_burst_cursor++;
        data_beat_number = 0;
      end
    end
  endfunction

  function automatic void check_image(chunk_image chunk);
    int stream_length;
    int wrong;

    stream_length = chunk.stream.size();
    wrong = 0;
    if (chunk.stream_base < chunk.size_base + SIZE_LIST_BYTES && chunk.size_base < chunk.stream_base + stream_length)
      return;
    for (int k = 0; k < stream_length; k++)
      if (!memory.exists(chunk.stream_base + k) || memory[chunk.stream_base + k] != chunk.stream[k]) begin
        if (wrong == 0)
          fail($sformatf("chunk %0d stream byte %0d in memory is wrong", chunk.index, k));
        wrong++;
      end
    for (int k = 0; k < SIZE_LIST_BYTES; k++)
      if (!memory.exists(chunk.size_base + k) || memory[chunk.size_base + k] != chunk.size_byte(k)) begin
        if (wrong == 0)
          fail($sformatf("chunk %0d size list byte %0d in memory is wrong", chunk.index, k));
        wrong++;
      end
    check_count++;
    for (int k = 0; k < stream_length; k++)
      memory.delete(chunk.stream_base + k);
    for (int k = 0; k < SIZE_LIST_BYTES; k++)
      memory.delete(chunk.size_base + k);
  endfunction

  function automatic void complete_chunk(chunk_image chunk, longint edge_number);
    chunk.state = CHUNK_COMPLETE;
    chunk.complete_edge = edge_number;
    foreach (chunks[i])
      if (chunks[i].index < chunk.index && chunks[i].state == CHUNK_CLOSED)
        fail($sformatf("chunk %0d completed before chunk %0d", chunk.index, chunks[i].index));
    check_image(chunk);
    chunks_completed++;
    model_set(6, model_value[6] + 1, edge_number + EVENT_MARGIN);
    model_set(7, chunk.stream.size(), edge_number + EVENT_MARGIN);
    model_set(8, chunk.pairs.size(), edge_number + EVENT_MARGIN);
    irq_event(CHUNK_DONE, edge_number + EVENT_MARGIN);
    if (chunk.duplicates > 0) begin
      model_settle[10] = edge_number;
      model_set(10, model_value[10] + chunk.duplicates, edge_number + EVENT_MARGIN);
      irq_settle[DUPLICATE] = edge_number;
      irq_event(DUPLICATE, edge_number + EVENT_MARGIN);
    end
    busy_change = edge_number + EVENT_MARGIN;
    $display("chunk %0d complete: %0d pairs, %0d stream bytes, %0d duplicates, bases 0x%08h 0x%08h, fill edge %0d, close %0d, first AW %0d, done %0d",
             chunk.index, chunk.pairs.size(), chunk.stream.size(), chunk.duplicates, chunk.stream_base, chunk.size_base,
             chunk.first_edge, chunk.close_edge, chunk.first_address_edge, edge_number);
  endfunction

  function automatic void take_response(logic [1:0] response, longint edge_number);
    burst_t burst;

    response_handshakes++;
    if (response_cursor >= data_burst_cursor) begin
      fail($sformatf("AXI response at edge %0d before its burst's data: %0d responses, %0d bursts with data, %0d queued, %0d beats waiting", edge_number, response_cursor, data_burst_cursor, bursts.size(), waiting_beats.size()));
      return;
    end
    burst = bursts[response_cursor];
    response_cursor++;
    if (response[1]) begin
      error_responses++;
      if (!core_reset_now) begin
        model_set(9, model_value[9] + 1, edge_number + EVENT_MARGIN);
        irq_event(AXI_ERROR, edge_number + EVENT_MARGIN);
      end
    end
    if (burst.kind != BURST_NONE) begin
      chunk_image chunk;
      chunk = burst.chunk;
      chunk.bursts_answered++;
      if (chunk.state == CHUNK_CLOSED && chunk.bursts_answered == chunk.burst_count())
        complete_chunk(chunk, edge_number);
    end
    while (response_cursor > 0 && bursts.size() > 0 && bursts[0].data_done) begin
      void'(bursts.pop_front());
      response_cursor--;
      data_burst_cursor--;
    end
  endfunction

  function automatic void clear_interconnect();
    bursts.delete();
    waiting_beats.delete();
    data_burst_cursor   = 0;
    data_beat_number    = 0;
    response_cursor     = 0;
    address_handshakes  = 0;
    data_bursts_done    = 0;
    response_handshakes = 0;
  endfunction

  function automatic bit master_busy();
    return address_handshakes > response_handshakes || data_bursts_done < address_handshakes;
  endfunction

  // ==========================================================================
  // Register observer
  // ==========================================================================

  typedef struct {
    bit          decided;
    bit          either;
    logic [1:0]  response;
    logic [7:0]  address;
  } expected_write_t;

  typedef struct {
    logic [7:0]  address;
    longint      edge_number;
  } pending_read_t;

  expected_write_t expected_writes[$];
  pending_read_t   pending_reads[$];
  bit              lite_address_taken;
  bit              lite_data_taken;
  logic [7:0]      lite_taken_address;
  logic [31:0]     lite_taken_data;
  logic [3:0]      lite_taken_strobe;
  longint          lite_reset_exit;
  int              reads_compared;
  int              reads_skipped;

  bit              core_write_pending;
  longint          core_write_edge;
  logic [7:0]      core_write_address;
  logic [31:0]     core_write_data;
  logic [3:0]      core_write_strobe;

  function automatic void take_lite_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                          longint edge_number);
    expected_write_t expected;
    logic [31:0]     value;

    expected.decided  = 1;
    expected.either   = 0;
    expected.response = SLVERR;
    expected.address  = address;
    case (address[7:2])
      6'd0, 6'd2: begin
        expected.decided   = 0;
        core_write_pending = 1;
        core_write_edge    = edge_number + 1;
        core_write_address = address;
        core_write_data    = data;
        core_write_strobe  = strobe;
      end
      6'd3: begin
        expected.response = OKAY;
        if (strobe[0])
          model_set(3, {28'h0, data[3:0]}, edge_number);
      end
      6'd4, 6'd5: begin
        expected.response = OKAY;
        value = model_value[address[7:2]];
        for (int lane = 1; lane < 4; lane++)
          if (strobe[lane])
            value[8*lane +: 8] = data[8*lane +: 8];
        model_set(address[7:2], value, edge_number);
      end
      default: ;
    endcase
    expected_writes.push_back(expected);
  endfunction

  // A core-owned write is acted on one edge after its acceptance
  function automatic void act_core_write(longint edge_number);
    logic [1:0] response;
    bit         either;

    core_write_pending = 0;
    either = core_state == CORE_UNSURE;
    response = (core_state == CORE_OUT) ? OKAY : SLVERR;
    foreach (expected_writes[i])
      if (!expected_writes[i].decided) begin
        expected_writes[i].decided  = 1;
        expected_writes[i].either   = either;
        expected_writes[i].response = response;
        break;
      end
    if (core_state == CORE_IN || !core_write_strobe[0])
      return;

    if (core_write_address[7:2] == 0) begin
      if (either)
        model_unknown[0] = 1;
      else begin
        if (model_value[0][0] && !core_write_data[0])
          enable_off_edge = edge_number;
        model_set(0, {31'h0, core_write_data[0]}, edge_number);
      end
    end else begin
      for (int bit_number = 0; bit_number < 4; bit_number++)
        if (core_write_data[bit_number]) begin
          if (either || irq_settle[bit_number] >= edge_number - 1)
            irq_unknown[bit_number] = 1;
          else begin
            irq_value[bit_number]  = 0;
            irq_settle[bit_number] = edge_number;
          end
        end
    end
  endfunction

  function automatic void check_status(logic [31:0] data, longint read_edge);
    int   busy_chunks;
    chunk_image busy_chunk;

    if (reset_change > read_edge - READ_MARGIN || core_state == CORE_UNSURE) begin
      reads_skipped++;
      return;
    end
    reads_compared++;
    if (core_reset_now) begin
      check(data == 32'h8, $sformatf("STATUS 0x%08h in core reset, expected 0x00000008", data));
      return;
    end
    check(data[31:3] == 0, $sformatf("STATUS 0x%08h with CORE_RESET or unused bits set", data));
    if (filling_change <= read_edge - READ_MARGIN)
      check(data[0] == (open_chunk != null), $sformatf("STATUS.FILLING %0d, expected %0d", data[0], open_chunk != null));
    busy_chunks = 0;
    foreach (chunks[i])
      if (chunks[i].state == CHUNK_CLOSED) begin
        busy_chunks++;
        busy_chunk = chunks[i];
      end
    if (busy_change <= read_edge - READ_MARGIN) begin
      check((data[1] || data[2]) == (busy_chunks > 0),
            $sformatf("STATUS 0x%08h with %0d chunks sorting or draining", data, busy_chunks));
      if (busy_chunks == 1 && busy_chunk.first_address_edge >= 0 &&
          busy_chunk.first_address_edge <= read_edge - READ_MARGIN)
        check(data[2:1] == 2'b10, $sformatf("STATUS 0x%08h while chunk %0d drains", data, busy_chunk.index));
    end
  endfunction

  function automatic void check_read(logic [7:0] address, longint read_edge, logic [1:0] response, logic [31:0] data);
    int register;

    register = address[7:2];
    if (register >= REGISTER_COUNT) begin
      check(response == SLVERR, $sformatf("read of unmapped offset 0x%02h answered %0d", address, response));
      return;
    end
    check(response == OKAY, $sformatf("read of offset 0x%02h answered %0d", address, response));
    if (register == 1) begin
      check_status(data, read_edge);
    end else if (register == 2) begin
      check(data[31:4] == 0, $sformatf("IRQ_STATUS 0x%08h has unused bits set", data));
      for (int bit_number = 0; bit_number < 4; bit_number++)
        if (!irq_unknown[bit_number] && irq_settle[bit_number] <= read_edge - READ_MARGIN) begin
          reads_compared++;
          check(data[bit_number] == irq_value[bit_number],
                $sformatf("IRQ_STATUS bit %0d is %0d, expected %0d", bit_number, data[bit_number], irq_value[bit_number]));
        end else
          reads_skipped++;
    end else if (!model_unknown[register] && model_settle[register] <= read_edge - READ_MARGIN) begin
      reads_compared++;
      check(data == model_value[register],
            $sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, data, model_value[register]));
    end else
      reads_skipped++;
  endfunction

  function automatic void check_irq(longint edge_number);
    bit   known;
    logic expected;

    known = model_settle[3] <= edge_number - IRQ_FOLLOW && lite_reset_exit <= edge_number - IRQ_FOLLOW;
    expected = 0;
    for (int bit_number = 0; bit_number < 4; bit_number++)
      if (model_value[3][bit_number]) begin
        if (irq_unknown[bit_number] || irq_settle[bit_number] > edge_number - IRQ_FOLLOW)
          known = 0;
        else if (irq_value[bit_number])
          expected = 1;
      end
    if (known)
      check(lite_irq === expected, $sformatf("lite_irq %0d at edge %0d, expected %0d", lite_irq, edge_number, expected));
  endfunction

  // ==========================================================================
  // Model step, once a clk edge
  // ==========================================================================

  longint power_up_edge;
  int     both_reset_cycles;

  initial begin
    open_chunk          = null;
    chunks_completed    = 0;
    chunks_dropped      = 0;
    filling_change      = 0;
    busy_change         = 0;
    reset_change        = 0;
    enable_off_edge     = 0;
    flush_end_edge      = -100;
    flush_active        = 0;
    core_state          = CORE_IN;
    core_write_pending  = 0;
    lite_address_taken  = 0;
    lite_data_taken     = 0;
    lite_reset_exit     = 0;
    reads_compared      = 0;
    reads_skipped       = 0;
    power_up_edge       = NEVER;
    both_reset_cycles   = 0;
    for (int register = 0; register < REGISTER_COUNT; register++) begin
      model_value[register]   = 0;
      model_settle[register]  = 0;
      model_unknown[register] = 0;
    end
    for (int bit_number = 0; bit_number < 4; bit_number++) begin
      irq_value[bit_number]   = 0;
      irq_settle[bit_number]  = 0;
      irq_unknown[bit_number] = 0;
    end
    clear_interconnect();
    error_responses = 0;
  end

  always @(posedge clk) begin
    longint edge_number;
    edge_number = edge_index;

    // Core reset state of the cycle that ends here
    if (core_reset_now)
      core_state = CORE_IN;
    else if (edge_number <= flush_end_edge + EVENT_MARGIN)
      core_state = CORE_UNSURE;
    else
      core_state = CORE_OUT;
    if (core_reset_now != core_reset_before)
      reset_change = edge_number;
    if (core_state == CORE_UNSURE)
      reset_change = edge_number + 1;

    // Core-owned write, then the fill, so that events win over clears
    if (core_write_pending && core_write_edge == edge_number)
      act_core_write(edge_number);

    if (fill_valid && fill_ready) begin
      if (fill_queue.size() == 0)
        fail("fill beat accepted with nothing queued");
      else
        accept_beat(fill_queue.pop_front(), edge_number);
      fill_valid <= 0;
    end
    if (core_reset_hard && reset_acted)
      check(fill_ready === 1'b0, $sformatf("fill_ready high at edge %0d with the core in reset", edge_number));

    if (core_state == CORE_IN) begin
      drop_chunks(edge_number);
      model_reset_core(edge_number);
      enable_off_edge = edge_number;
      if (!interconnect_reset && (master_busy() || axi_awvalid))
        flush_active = 1;
    end

    // Register port
    if (lite_edge) begin
      if (lite_reset_now) begin
        model_reset_lite(edge_number);
        lite_reset_exit = edge_number + 2;
      end
      if (lite_reset_hard) begin
        expected_writes.delete();
        pending_reads.delete();
        lite_address_taken = 0;
        lite_data_taken    = 0;
      end else begin
        if (lite_awvalid && lite_awready) begin
          lite_address_taken = 1;
          lite_taken_address = lite_awaddr;
        end
        if (lite_wvalid && lite_wready) begin
          lite_data_taken   = 1;
          lite_taken_data   = lite_wdata;
          lite_taken_strobe = lite_wstrb;
        end
        if (lite_address_taken && lite_data_taken) begin
          lite_address_taken = 0;
          lite_data_taken    = 0;
          take_lite_write(lite_taken_address, lite_taken_data, lite_taken_strobe, edge_number);
        end
        if (lite_arvalid && lite_arready)
          pending_reads.push_back('{lite_araddr, edge_number});
        if (lite_bvalid && lite_bready) begin
          if (expected_writes.size() == 0)
            fail("lite write response with no write accepted");
          else begin
            expected_write_t expected;
            expected = expected_writes.pop_front();
            if (!expected.decided)
              fail($sformatf("write of 0x%02h answered before the core acted on it", expected.address));
            else if (!expected.either)
              check(lite_bresp == expected.response,
                    $sformatf("write of 0x%02h answered %0d, expected %0d", expected.address, lite_bresp, expected.response));
          end
        end
        if (lite_rvalid && lite_rready) begin
          if (pending_reads.size() == 0)
            fail("lite read response with no read accepted");
          else begin
            pending_read_t read;
            read = pending_reads.pop_front();
            check_read(read.address, read.edge_number, lite_rresp, lite_rdata);
          end
        end
        if (!lite_reset_before)
          check_irq(edge_number);
      end
    end

    // AXI4 writes
    if (interconnect_reset) begin
      clear_interconnect();
      flush_active = 0;
    end else begin
      if (axi_awvalid && axi_awready) begin
        take_address(axi_awaddr, int'(axi_awlen) + 1, edge_number);
        take_beats();
      end
      if (axi_wvalid && axi_wready) begin
        waiting_beats.push_back('{axi_wdata, axi_wstrb, axi_wlast, edge_number});
        if (axi_wlast)
          data_bursts_done++;
        take_beats();
      end
      if (axi_bvalid && axi_bready)
        take_response(axi_bresp, edge_number);
    end

    // The master is cleared at once when both resets are in effect, so it
    // offers no handshake from the first cycle with both synchronizers low
    if (reset_acted && !core_sync[2] && !lite_sync[2]) begin
      both_reset_cycles++;
      if (axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_bready !== 1'b0)
        fail($sformatf("AXI4 master offers a handshake at edge %0d with both resets in effect: AWVALID %b, WVALID %b, BREADY %b",
                       edge_number, axi_awvalid, axi_wvalid, axi_bready));
    end

    // Flush of the master in a core reset
    if (flush_active && !master_busy() && !(axi_awvalid && !axi_awready)) begin
      flush_active   = 0;
      flush_end_edge = edge_number;
    end
    flush_hold <= flush_active;

    // Outputs known once reset has acted
    if (edge_number > power_up_edge && $isunknown({fill_ready, axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid,
        axi_wstrb, axi_wlast, axi_bready, lite_awready, lite_wready, lite_bvalid, lite_bresp, lite_arready,
        lite_rvalid, lite_rresp, lite_irq, through_out}))
      fail($sformatf("output unknown at edge %0d", edge_number));
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  localparam int LITE_WAIT_LIMIT = 400;

  longint lite_start_edge;
  longint lite_accept_edge;
  bit     lite_accepted;

  initial begin
    lite_awvalid = 0;
    lite_awaddr  = 0;
    lite_wvalid  = 0;
    lite_wdata   = 0;
    lite_wstrb   = 0;
    lite_bready  = 0;
    lite_arvalid = 0;
    lite_araddr  = 0;
    lite_rready  = 0;
  end

  task automatic wait_lite_edge();
    do @(posedge clk); while (!lite_edge);
  endtask

  // Leaves the caller at the falling edge after a lite edge, out of the lite reset
  task automatic lite_slot();
    do begin
      wait_lite_edge();
      @(negedge clk);
    end while (lite_reset_now || lite_reset_before);
  endtask

  // With a skew, W is offered that many lite cycles after AW, or AW after W
  // for a negative skew. The later channel rises on time whether or not the
  // first has been taken, and a taken channel's bus is scrambled at once, so
  // the slave must work from its own copy.
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit answered, input int skew = 0);
    bit address_done;
    bit data_done;
    bit aborted;
    int address_delay;
    int data_delay;
    int waited;

    address_delay = (skew < 0) ? -skew : 0;
    data_delay    = (skew > 0) ? skew : 0;

    lite_slot();
    lite_awvalid    = address_delay == 0;
    lite_awaddr     = address;
    lite_wvalid     = data_delay == 0;
    lite_wdata      = data;
    lite_wstrb      = strobe;
    lite_start_edge = edge_index;
    lite_accepted   = 0;
    address_done    = 0;
    data_done       = 0;
    answered        = 0;
    response        = 2'bxx;
    waited          = 0;

    while (!(address_done && data_done)) begin
      bit address_now;
      bit data_now;

      wait_lite_edge();
      address_now = lite_awvalid && lite_awready;
      data_now    = lite_wvalid && lite_wready;
      aborted     = lite_reset_now;
      @(negedge clk);
      if (address_now) begin
        address_done = 1;
        lite_awvalid = 0;
        lite_awaddr  = 8'($urandom());
      end
      if (data_now) begin
        data_done   = 1;
        lite_wvalid = 0;
        lite_wdata  = $urandom();
        lite_wstrb  = 4'($urandom());
      end
      if (aborted && !(address_done && data_done)) begin
        lite_awvalid = 0;
        lite_wvalid  = 0;
        return;
      end

      // Later channel
      if (address_delay > 0) begin
        address_delay--;
        lite_awvalid = address_delay == 0;
      end
      if (data_delay > 0) begin
        data_delay--;
        lite_wvalid = data_delay == 0;
      end

      waited++;
      if (waited > LITE_WAIT_LIMIT) begin
        fail($sformatf("lite write of 0x%02h never accepted", address));
        lite_awvalid = 0;
        lite_wvalid  = 0;
        return;
      end
    end
    lite_accepted    = 1;
    lite_accept_edge = edge_index - 1;

    waited = 0;
    forever begin
      lite_bready = $urandom_range(3) != 0;
      wait_lite_edge();
      if (lite_bvalid && lite_bready) begin
        response = lite_bresp;
        answered = 1;
      end
      aborted = lite_reset_now;
      @(negedge clk);
      lite_bready = 0;
      if (answered || aborted)
        return;
      waited++;
      if (waited > LITE_WAIT_LIMIT) begin
        fail($sformatf("lite write of 0x%02h never answered", address));
        return;
      end
    end
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit answered);
    bit aborted;
    int waited;

    lite_slot();
    lite_arvalid    = 1;
    lite_araddr     = address;
    lite_start_edge = edge_index;
    answered        = 0;
    response        = 2'bxx;
    data            = 'x;
    waited          = 0;
    do begin
      wait_lite_edge();
      aborted = lite_reset_now;
      if (lite_arvalid && lite_arready) begin
        @(negedge clk);
        lite_arvalid     = 0;
        lite_accept_edge = edge_index - 1;
        break;
      end
      @(negedge clk);
      waited++;
      if (aborted || waited > LITE_WAIT_LIMIT) begin
        if (!aborted)
          fail($sformatf("lite read of 0x%02h never accepted", address));
        lite_arvalid = 0;
        return;
      end
    end while (1);
    lite_araddr = 8'($urandom());

    waited = 0;
    forever begin
      lite_rready = $urandom_range(3) != 0;
      wait_lite_edge();
      if (lite_rvalid && lite_rready) begin
        data     = lite_rdata;
        response = lite_rresp;
        answered = 1;
      end
      aborted = lite_reset_now;
      @(negedge clk);
      lite_rready = 0;
      if (answered || aborted)
        return;
      waited++;
      if (waited > LITE_WAIT_LIMIT) begin
        fail($sformatf("lite read of 0x%02h never answered", address));
        return;
      end
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit         answered;
    lite_write(address, data, strobe, response, answered);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    bit         answered;
    lite_read(address, data, response, answered);
  endtask

  // ==========================================================================
  // Software
  // ==========================================================================

  task automatic prepare_bases(int index);
    logic [31:0] stream_base;
    logic [31:0] size_base;

    stream_base = 32'h1000_0000 + index * 32'h0002_0000 + ($urandom_range(255) << 8);
    size_base   = 32'h8000_0000 + index * 32'h0001_0000 + ($urandom_range(127) << 8);
    write_register(STREAM_BASE, stream_base);
    write_register(SIZE_BASE, size_base);
    bases_ready_count = index + 1;
  endtask

  task automatic configure(logic [3:0] irq_enable);
    write_register(IRQ_ENABLE, {28'h0, irq_enable});
    prepare_bases(chunks.size());
    write_register(CONTROL, 32'h1);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic service_once(int wait_limit);
    logic [31:0] status;
    logic [31:0] value;
    int          waited;

    waited = 0;
    while (!lite_irq && waited < wait_limit) begin
      @(posedge clk);
      waited++;
    end
    read_register(IRQ_STATUS, status);
    if (status[CHUNK_STARTED]) begin
      write_register(IRQ_STATUS, 32'h1 << CHUNK_STARTED);
      if (auto_bases && bases_ready_count <= chunks.size())
        prepare_bases(chunks.size());
    end
    if (status[CHUNK_DONE]) begin
      write_register(IRQ_STATUS, 32'h1 << CHUNK_DONE);
      read_register(CHUNK_COUNT, value);
      read_register(LAST_STREAM_BYTES, value);
      read_register(LAST_PAIR_COUNT, value);
    end
    if (status[AXI_ERROR]) begin
      write_register(IRQ_STATUS, 32'h1 << AXI_ERROR);
      read_register(AXI_ERROR_COUNT, value);
    end
    if (status[DUPLICATE]) begin
      write_register(IRQ_STATUS, 32'h1 << DUPLICATE);
      read_register(DUPLICATE_COUNT, value);
    end
  endtask

  function automatic bit chunks_idle();
    if (fill_queue.size() > 0 || fill_valid || open_chunk != null)
      return 0;
    foreach (chunks[i])
      if (chunks[i].state == CHUNK_CLOSED)
        return 0;
    return 1;
  endfunction

  task automatic run_until_idle();
    while (!chunks_idle())
      service_once(64);
    service_once(16);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int register = 0; register < REGISTER_COUNT; register++)
      read_register(8'(register * 4), value);
  endtask

  // Pins change at falling edges; a pin set here is first sampled at edge_index
  task automatic pulse_reset(bit core, bit lite, int cycles);
    @(negedge clk);
    if (core)
      rst_n = 0;
    if (lite)
      rst_lite_n = 0;
    repeat (cycles) @(negedge clk);
    rst_n      = 1;
    rst_lite_n = 1;
  endtask

  task automatic wait_for_edge(longint target);
    while (edge_index < target)
      @(negedge clk);
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int          polls;

    polls = 0;
    do begin
      wait_cycles(8);
      read_register(STATUS, status);
      polls++;
    end while ((status[3] || core_reset_now || core_state != CORE_OUT) && polls < 200);
    if (polls >= 200)
      fail("core never left reset");
  endtask

  function automatic chunk_image last_chunk();
    return chunks.size() > 0 ? chunks[chunks.size() - 1] : null;
  endfunction

  // The simulator may evaluate both sides of a || at once, so a handle or
  // an index is tested here before it is used
  function automatic bit started_writing(chunk_image chunk);
    if (chunk == null)
      return 0;
    return chunk.first_address_edge >= 0;
  endfunction

  function automatic bit chunk_writing(int index);
    if (index >= chunks.size())
      return 0;
    return started_writing(chunks[index]);
  endfunction

  function automatic int open_pairs();
    if (open_chunk == null)
      return -1;
    return open_chunk.pairs.size();
  endfunction

  function automatic void print_periods(string figure);
    longint largest;
    largest = 0;
    for (int i = 1; i < chunks.size(); i++) begin
      longint period;
      period = chunks[i].first_edge - chunks[i - 1].first_edge;
      $display("chunk %0d to %0d: %0d cycles", i - 1, i, period);
      if (i >= 2 && period > largest)
        largest = period;
    end
    if (chunks.size() < 3)
      fail("too few chunks for a steady-state period");
    $display("FIGURE %s %0d", figure, largest);
  endfunction

  // ==========================================================================
  // Reference check of the code example of the output format
  // ==========================================================================

  function automatic void reference_self_test();
    chunk_image example;
    byte unsigned expected[4] = '{8'h46, 8'hCC, 8'h01, 8'h06};

    example = new(0);
    example.pairs = '{make_pair(3, 5), make_pair(4, 5), make_pair(3, 9), make_pair(3, 109)};
    example.encode();
    check(example.stream.size() == 4, "reference: example stream length");
    for (int k = 0; k < 4 && k < example.stream.size(); k++)
      check(example.stream[k] == expected[k], $sformatf("reference: example byte %0d is 0x%02h", k, example.stream[k]));
    check(example.sizes[3] == 3 && example.sizes[4] == 1 && example.sizes[0] == 0, "reference: example sizes");
  endfunction

  // ==========================================================================
  // Power-up and end of run
  // ==========================================================================

  longint watchdog_edges;
  bit     auto_bases;

  // Both resets together at power-up; with offer set, a register write and
  // read wait at the port from inside the lite reset
  task automatic power_up(int cycles, bit offer);
    rst_n      = 0;
    rst_lite_n = 0;
    fork
      begin
        repeat (cycles) @(negedge clk);
        rst_n      = 1;
        rst_lite_n = 1;
      end
      if (offer)
        offer_across_lite_reset(SIZE_BASE, 32'h0BAD_C000, IRQ_ENABLE);
    join
    repeat (8) @(negedge clk);
    power_up_edge = edge_index;
    check(fill_ready === 1'b0 && axi_awvalid === 1'b0 && axi_wvalid === 1'b0,
          "fill_ready or an AXI4 valid high after reset");
    check(lite_bvalid === 1'b0 && lite_rvalid === 1'b0 && lite_irq === 1'b0,
          "lite response valid or lite_irq high after reset");
  endtask

  task automatic finish_run();
    $display("checks %0d, register fields compared %0d, skipped as unsettled %0d, through-bus cycles %0d",
             check_count, reads_compared, reads_skipped, through_checked);
    $display("chunks %0d complete, %0d dropped, %0d fill beats, %0d AXI4 error responses, %0d cycles in both resets",
             chunks_completed, chunks_dropped, beats_accepted, error_responses, both_reset_cycles);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  task automatic final_checks();
    wait_cycles(24);
    read_all_registers();
    wait_cycles(8);
    foreach (chunks[i])
      check(chunks[i].state == CHUNK_COMPLETE || chunks[i].state == CHUNK_DROPPED,
            $sformatf("chunk %0d never completed: %0d pairs, %0d of %0d bursts issued, %0d answered",
                      chunks[i].index, chunks[i].pairs.size(), chunks[i].bursts_issued, chunks[i].burst_count(),
                      chunks[i].bursts_answered));
    check(bursts.size() == 0 && waiting_beats.size() == 0, "AXI4 bursts left unfinished");
    check(fill_queue.size() == 0 && !fill_valid, "fill beats left unsent");
    check(expected_writes.size() == 0 && pending_reads.size() == 0, "lite transfers left unanswered");
    check(chunks_completed > 0, "no chunk completed");
  endtask

  always @(posedge clk)
    if (edge_index == watchdog_edges) begin
      fail($sformatf("watchdog at edge %0d, %0d beats queued", edge_index, fill_queue.size()));
      foreach (chunks[i])
        if (chunks[i].state != CHUNK_COMPLETE && chunks[i].state != CHUNK_DROPPED)
          fail($sformatf("chunk %0d in state %s: %0d pairs, %0d of %0d bursts issued, %0d answered",
                         chunks[i].index, chunks[i].state.name(), chunks[i].pairs.size(), chunks[i].bursts_issued,
                         chunks[i].burst_count(), chunks[i].bursts_answered));
      finish_run();
    end

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_throughput(string scene);
    pair_t pairs[$];
    int    next_id;
    int    next_bin;
    int    cursor;
    int    chunk_total;

    chunk_total = (scene == "workload") ? 5 : 4;
    next_id  = scene_range(0, (1 << ID_BITS) - 1);
    next_bin = 0;
    cursor   = 0;
    case (scene)
      "uniform":  uniform_scene(pairs, chunk_total * CHUNK_PAIRS, next_id);
      "mesh":     mesh_scene(pairs, chunk_total * CHUNK_PAIRS, next_id, cursor);
      "binorder": bin_order_scene(pairs, chunk_total * CHUNK_PAIRS, next_id, next_bin);
      default:    reference_scene(pairs, chunk_total * CHUNK_PAIRS, next_id);
    endcase
    configure(4'hF);
    queue_pairs(pairs, 0);
    run_until_idle();
    check(chunks.size() == chunk_total, $sformatf("%0d chunks formed, expected %0d", chunks.size(), chunk_total));
    print_periods(scene == "workload" ? "chunk_cycles" : {scene, "_chunk_cycles"});
  endtask

  // A change of the eligibility thresholds of the receive queues
  // (specification, section 5) alters no output, and only a chunk period
  // shows it. Of the reference scenes of seeds 1 to 720, each drawn after
  // the mesh run, the scene of seed 363 is the one whose period moves most
  // when bit 0 of receive queue 10's count is inverted in the two-grant
  // compare of the synthesized logic: 2,769 cycles as specified and 2,798
  // with that change. The limit lies midway between them.
  localparam int THRESHOLD_SCENE_SEED  = 363;
  localparam int THRESHOLD_SCENE_LIMIT = 2783;

  task automatic test_threshold_scene();
    pair_t  pairs[$];
    int     next_id;
    int     scene_seed;
    int     first;
    longint largest;

    // +threshold_seed draws another scene, for the search that chose the seed
    if (!$value$plusargs("threshold_seed=%d", scene_seed))
      scene_seed = THRESHOLD_SCENE_SEED;
    seed_scene(scene_seed);
    next_id = scene_range(0, (1 << ID_BITS) - 1);
    reference_scene(pairs, 5 * CHUNK_PAIRS, next_id);
    first = chunks.size();
    queue_pairs(pairs, 0);
    run_until_idle();
    check(chunks.size() == first + 5, $sformatf("%0d threshold-scene chunks formed, expected 5", chunks.size() - first));

    // The first chunk fills with no drain beside it, so its period is left out
    largest = 0;
    for (int i = first + 2; i < chunks.size(); i++)
      if (chunks[i].first_edge - chunks[i - 1].first_edge > largest)
        largest = chunks[i].first_edge - chunks[i - 1].first_edge;
    check(largest > 0 && largest <= THRESHOLD_SCENE_LIMIT,
          $sformatf("threshold-scene chunk period %0d cycles, limit %0d", largest, THRESHOLD_SCENE_LIMIT));
    $display("FIGURE threshold_chunk_cycles %0d", largest);
  endtask

  // ==========================================================================
  // Chunk-period scenes
  // ==========================================================================

  // Each scene is one or more streams of full chunks, every stream queued
  // from idle and run until idle, with two kept pairs a beat and no last,
  // beats offered in every cycle, a slave that takes every address and beat
  // at once and answers each burst at once, and new bases written after each
  // CHUNK_STARTED. A period runs from the edge that
  // accepts a chunk's first beat to the edge that accepts the next chunk's;
  // the first chunk of a stream fills with no drain beside it, so its period
  // is left out. Every period is printed, and the worst is the figure.
  localparam int WALK_DRAWS       = 4;
  localparam int WALK_CHUNKS      = 8;
  localparam int DENSE_CHUNKS     = 8;
  localparam int RUN_GROUP_CHUNKS = 4;
  localparam int MIXED_RUN_CHUNKS = 8;
  localparam int RUN_FIRST_BIN    = 37;
  localparam int RUN_LENGTHS[4]   = '{4, 8, 16, 64};

  // Edges of the scenes at which the bench offered no beat with one queued
  bit     period_watch;
  longint held_edges[$];

  initial
    period_watch = 0;

  always @(posedge clk)
    if (period_watch && !fill_valid && fill_queue.size() > 0)
      held_edges.push_back(edge_index);

  // Queues a stream and runs it; returns the index of its first chunk
  task automatic run_stream(input pair_t pairs[$], input int count, input string label, output int first);
    first = chunks.size();
    held_edges.delete();
    queue_pairs(pairs, 0);
    run_until_idle();
    check(chunks.size() == first + count,
          $sformatf("%s: %0d chunks formed, expected %0d", label, chunks.size() - first, count));
  endtask

  // Prints the stream's periods and returns the worst and the shortest. An
  // edge inside a measured period at which the bench offered no beat with one
  // queued fails the run, since fill_valid must be high in every cycle.
  function automatic void stream_periods(int first, int count, string label, output longint worst,
                                         output longint shortest);
    longint from_edge;
    longint to_edge;
    int     held;

    worst    = 0;
    shortest = NEVER;
    if (count < 3 || first + count > chunks.size()) begin
      fail($sformatf("%s: too few chunks for a steady-state period", label));
      return;
    end
    for (int i = first + 2; i < first + count; i++) begin
      longint period;
      period = chunks[i].first_edge - chunks[i - 1].first_edge;
      $display("%s: chunk %0d to %0d: %0d cycles", label, i - 1, i, period);
      if (period > worst)
        worst = period;
      if (period < shortest)
        shortest = period;
    end

    from_edge = chunks[first + 1].first_edge;
    to_edge   = chunks[first + count - 1].first_edge;
    held      = 0;
    foreach (held_edges[i])
      if (held_edges[i] > from_edge && held_edges[i] <= to_edge)
        held++;
    check(held == 0, $sformatf("%s: no fill beat offered at %0d edges between edges %0d and %0d",
                               label, held, from_edge, to_edge));
  endfunction

  // Mesh walk: four draws of eight chunks, each from a random tile
  task automatic walk_periods();
    int     next_id;
    longint worst;
    longint draw_worst_low;
    longint shortest;

    next_id        = scene_range(0, (1 << ID_BITS) - 1);
    worst          = 0;
    draw_worst_low = NEVER;
    shortest       = NEVER;
    for (int draw = 0; draw < WALK_DRAWS; draw++) begin
      pair_t  pairs[$];
      int     x;
      int     y;
      int     primitives;
      int     first;
      longint draw_worst;
      longint draw_shortest;
      string  label;

      pairs.delete();
      label      = $sformatf("walk draw %0d", draw);
      x          = scene_range(0, GRID_TILES - 1);
      y          = scene_range(0, GRID_TILES - 1);
      primitives = 0;
      walk_scene(pairs, WALK_CHUNKS * CHUNK_PAIRS, next_id, x, y, primitives);
      run_stream(pairs, WALK_CHUNKS, label, first);
      stream_periods(first, WALK_CHUNKS, label, draw_worst, draw_shortest);
      $display("%s: %0d primitives, periods %0d to %0d cycles", label, primitives, draw_shortest, draw_worst);
      if (draw_worst > worst)
        worst = draw_worst;
      if (draw_worst < draw_worst_low)
        draw_worst_low = draw_worst;
      if (draw_shortest < shortest)
        shortest = draw_shortest;
    end
    $display("walk: periods %0d to %0d cycles, worst of a draw %0d to %0d", shortest, worst, draw_worst_low, worst);
    $display("FIGURE walk_chunk_cycles %0d", worst);
  endtask

  // Dense scenes: one stream of eight chunks, each in 64 consecutive bins
  task automatic dense_periods();
    pair_t  pairs[$];
    int     next_id;
    int     first;
    longint worst;
    longint shortest;

    next_id = scene_range(0, (1 << ID_BITS) - 1);
    dense_scene(pairs, DENSE_CHUNKS, next_id);
    run_stream(pairs, DENSE_CHUNKS, "dense", first);
    stream_periods(first, DENSE_CHUNKS, "dense", worst, shortest);
    $display("dense: periods %0d to %0d cycles", shortest, worst);
    $display("FIGURE dense_chunk_cycles %0d", worst);
  endtask

  // Bin order with runs: a stream of four chunks for each run length from
  // bin 37, the bins going on from stream to stream, then one stream of
  // eight chunks of drawn run lengths from a drawn bin. No first bin is a
  // multiple of 64, and every chunk holds whole runs of a multiple of 64
  // bins, so no chunk starts on one.
  task automatic bin_run_periods();
    int     next_id;
    int     next_bin;
    int     first;
    longint worst;
    longint worst_of;
    longint shortest;

    next_id  = scene_range(0, (1 << ID_BITS) - 1);
    next_bin = RUN_FIRST_BIN;
    worst    = 0;
    foreach (RUN_LENGTHS[r]) begin
      pair_t pairs[$];
      string label;
      pairs.delete();
      label = $sformatf("bin_runs k=%0d from bin %0d", RUN_LENGTHS[r], next_bin);
      for (int chunk = 0; chunk < RUN_GROUP_CHUNKS; chunk++)
        bin_run_scene(pairs, CHUNK_PAIRS, RUN_LENGTHS[r], next_id, next_bin);
      run_stream(pairs, RUN_GROUP_CHUNKS, label, first);
      stream_periods(first, RUN_GROUP_CHUNKS, label, worst_of, shortest);
      $display("%s: periods %0d to %0d cycles", label, shortest, worst_of);
      $display("FIGURE bin_runs_k%0d_chunk_cycles %0d", RUN_LENGTHS[r], worst_of);
      if (worst_of > worst)
        worst = worst_of;
    end

    begin
      pair_t pairs[$];
      string label;
      string lengths;
      next_bin = GRID_TILES * scene_range(0, BIN_COUNT / GRID_TILES - 1) + scene_range(1, GRID_TILES - 1);
      label    = $sformatf("bin_runs mixed from bin %0d", next_bin);
      lengths  = "";
      for (int chunk = 0; chunk < MIXED_RUN_CHUNKS; chunk++) begin
        int run;
        run = RUN_LENGTHS[scene_range(0, $size(RUN_LENGTHS) - 1)];
        lengths = {lengths, $sformatf(" %0d", run)};
        bin_run_scene(pairs, CHUNK_PAIRS, run, next_id, next_bin);
      end
      $display("%s: pairs a bin by chunk%s", label, lengths);
      run_stream(pairs, MIXED_RUN_CHUNKS, label, first);
      stream_periods(first, MIXED_RUN_CHUNKS, label, worst_of, shortest);
      $display("%s: periods %0d to %0d cycles", label, shortest, worst_of);
      $display("FIGURE bin_runs_mixed_chunk_cycles %0d", worst_of);
      if (worst_of > worst)
        worst = worst_of;
    end
    $display("FIGURE bin_runs_chunk_cycles %0d", worst);
  endtask

  // A run of its own configures first; after a throughput run the design is
  // idle and configured, with bases ready for the next chunk. The draws start
  // again from the run's seed, so that a scene is the same alone or after a
  // throughput run.
  task automatic test_periods(string scene, int seed);
    seed_scene(seed);
    if (chunks.size() == 0)
      configure(4'hF);
    check(address_ready_percent == 100 && data_ready_percent == 100 && response_delay_max == 0 &&
          !address_hold && !data_hold && !response_hold && fill_gap_percent == 0 && !fill_pause && auto_bases,
          "chunk-period scene without a full-speed fill and slave");
    watchdog_edges = edge_index + 300_000;
    period_watch   = 1;
    case (scene)
      "walk":     walk_periods();
      "dense":    dense_periods();
      "bin_runs": bin_run_periods();
      default:    fail($sformatf("unknown chunk-period scene %s", scene));
    endcase
    period_watch = 0;
  endtask

  task automatic test_shapes();
    int    odd_counts[4] = '{3, 2 * BANK_PAIRS + 255, 4 * BANK_PAIRS + 129, 6 * BANK_PAIRS + 77};
    pair_t pairs[$];
    int    next_id;
    int    held;

    next_id = 0;
    configure(4'hF);
    fill_gap_percent = 10;

    // Partial chunk, an ignored fill_last, a one-pair chunk
    reference_scene(pairs, 1000, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    queue_beat(2'b01, 1, make_pair($urandom_range(BIN_COUNT - 1), next_id), pair_t'($urandom()));
    next_id++;

    // Odd count from mixed keep patterns and empty beats
    reference_scene(pairs, 777, next_id);
    held = 0;
    while (held < pairs.size()) begin
      int choice;
      choice = $urandom_range(3);
      if (choice == 0)
        queue_beat(2'b00, 0, pair_t'($urandom()), pair_t'($urandom()));
      else if (choice == 1 || held + 1 == pairs.size()) begin
        queue_beat(2'b01, 0, pairs[held], pair_t'($urandom()));
        held++;
      end else if (choice == 2) begin
        queue_beat(2'b10, 0, pair_t'($urandom()), pairs[held]);
        held++;
      end else begin
        queue_beat(2'b11, 0, pairs[held], pairs[held + 1]);
        held += 2;
      end
    end
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    pairs.delete();

    // Full chunk closed by its size
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();

    // Carried pair, then a carried pair closed at once
    reference_scene(pairs, CHUNK_PAIRS - 1 + 2 + 998, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    reference_scene(pairs, CHUNK_PAIRS - 1, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    reference_scene(pairs, 2, next_id);
    queue_beat(2'b11, 1, pairs[0], pairs[1]);
    pairs.delete();

    // Empty beat closing a chunk
    reference_scene(pairs, 10, next_id);
    queue_pairs(pairs, 0);
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    pairs.delete();
    run_until_idle();

    // Full, two pairs, full, back to back
    fill_gap_percent = 0;
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    reference_scene(pairs, 2, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    run_until_idle();

    // Odd counts below 256 in the even banks, whose last read takes its even
    // word alone several cycles into the pass
    foreach (odd_counts[i]) begin
      reference_scene(pairs, odd_counts[i], next_id);
      queue_pairs(pairs, 1);
      pairs.delete();
    end
    run_until_idle();

    // Status while a chunk waits half filled
    reference_scene(pairs, 64, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    while (fill_queue.size() > 0 || fill_valid)
      @(posedge clk);
    wait_cycles(16);
    begin
      logic [31:0] value;
      read_register(STATUS, value);
      check(value == 32'h1, $sformatf("STATUS 0x%08h with one chunk filling", value));
    end
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    run_until_idle();
  endtask

  task automatic test_axi();
    pair_t pairs[$];
    int    next_id;

    next_id = 0;
    configure(4'hF);
    address_ready_percent = 70;
    data_ready_percent    = 75;
    response_delay_max    = 12;
    exokay_percent        = 5;
    for (int chunk = 0; chunk < 3; chunk++) begin
      reference_scene(pairs, 2000, next_id);
      queue_pairs(pairs, 1);
      pairs.delete();
    end

    fork
      run_until_idle();
      begin
        int errors;

        // One SLVERR and one DECERR early in the first drain
        while (!chunk_writing(0))
          @(posedge clk);
        errors = slave_errors;
        slverr_percent = 100;
        while (slave_errors == errors)
          @(posedge clk);
        slverr_percent = 0;
        wait_cycles(40);
        decerr_percent = 100;
        while (slave_errors == errors + 1)
          @(posedge clk);
        decerr_percent = 0;
        slverr_percent = 3;
        decerr_percent = 3;

        // W held off for 200 cycles in the second drain
        while (!chunk_writing(1))
          @(posedge clk);
        while (!axi_wvalid)
          @(posedge clk);
        data_hold = 1;
        wait_cycles(200);
        data_hold = 0;

        // AW held off in the third drain
        while (!chunk_writing(2))
          @(posedge clk);
        wait_cycles(100);
        address_hold = 1;
        wait_cycles(120);
        address_hold = 0;
      end
    join
    check(slave_errors >= 2, "the error responses were never given");
  endtask

  task automatic test_core_reset();
    pair_t       pairs[$];
    int          next_id;
    chunk_image  chunk;
    longint      sort_cycles;
    longint      release_edge;
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;

    next_id = 0;
    configure(4'hF);
    response_delay_max = 4;

    // Reference chunk, for the sort time
    reference_scene(pairs, 1200, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    run_until_idle();
    chunk = last_chunk();
    sort_cycles = chunk.first_address_edge - chunk.close_edge;

    // Mid-fill, minimum length, then a beat and a lite access at once
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    while (open_pairs() < 1200)
      @(posedge clk);
    pulse_reset(1, 0, 4);
    release_edge = edge_index;
    @(posedge clk);
    while (fill_queue.size() > 1)
      void'(fill_queue.pop_back());
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    wait_for_edge(release_edge + 1);
    lite_write(CONTROL, 32'h1, 4'hF, response, answered);
    $display("CONTROL written from edge %0d, accepted at %0d, rst_n released before edge %0d: response %0d",
             lite_start_edge, lite_accept_edge, release_edge, response);
    if (response != OKAY)
      write_register(CONTROL, 32'h1);
    read_all_registers();
    run_until_idle();

    // Mid-sort
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    while (last_chunk().state != CHUNK_CLOSED || last_chunk().index != chunks.size() - 1 ||
           last_chunk().pairs.size() != CHUNK_PAIRS)
      service_once(8);
    chunk = last_chunk();
    while (edge_index < chunk.close_edge + sort_cycles / 2)
      @(posedge clk);
    check(chunk.first_address_edge < 0, "mid-sort reset came after the drain began");
    pulse_reset(1, 0, 4);
    wait_core_ready();
    read_all_registers();
    configure(4'hF);

    // Mid-burst, long reset, responses held back
    response_delay_max = 8;
    reference_scene(pairs, 1500, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    chunk = null;
    while (!started_writing(chunk) || !(axi_wvalid && axi_wready && !axi_wlast)) begin
      @(posedge clk);
      if (chunks.size() > 0 && last_chunk().state == CHUNK_CLOSED)
        chunk = last_chunk();
    end
    response_hold = 1;
    @(negedge clk);
    rst_n = 0;
    wait_cycles(6);
    lite_write(CONTROL, 32'h1, 4'hF, response, answered);
    check(answered && response == SLVERR, "CONTROL write in core reset not answered SLVERR");
    lite_write(IRQ_STATUS, 32'hF, 4'hF, response, answered);
    check(answered && response == SLVERR, "IRQ_STATUS write in core reset not answered SLVERR");
    read_register(STATUS, value);
    wait_cycles(30);
    @(negedge clk);
    rst_n = 1;
    wait_cycles(40);
    read_register(STATUS, value);
    check(value[3], "STATUS.CORE_RESET clear while responses are outstanding");
    lite_write(CONTROL, 32'h1, 4'hF, response, answered);
    check(answered && response == SLVERR, "CONTROL write while the master drains not answered SLVERR");
    response_hold = 0;
    wait_core_ready();
    read_all_registers();
    configure(4'hF);

    // AWVALID waiting
    address_hold = 1;
    reference_scene(pairs, 1500, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (!axi_awvalid)
      service_once(8);
    wait_cycles(5);
    pulse_reset(1, 0, 4);
    wait_cycles(30);
    address_hold = 0;
    wait_core_ready();
    read_all_registers();
    configure(4'hF);

    // Normal chunk afterwards
    reference_scene(pairs, 1000, next_id);
    queue_pairs(pairs, 1);
    run_until_idle();
  endtask

  // Requests are offered through the lite reset, so that a ready in reset is seen
  task automatic hold_requests_in_lite_reset();
    do
      @(negedge clk);
    while (!(lite_reset_now && lite_reset_before));
    lite_arvalid = 1;
    lite_araddr  = STATUS;
    lite_awvalid = 1;
    lite_awaddr  = CONTROL;
    lite_wvalid  = 1;
    lite_wdata   = 32'h0;
    lite_wstrb   = 4'hF;
    wait_lite_edge();
    @(negedge clk);
    lite_arvalid = 0;
    lite_awvalid = 0;
    lite_wvalid  = 0;
  endtask

  // A register write and a read are raised inside the lite reset and held
  // until taken, so that both stand at the first lite edge after the reset
  // ends. The observer checks the answers against the reset values, and
  // both must be taken within FIRST_ACCESS_LIMIT lite cycles of that edge.
  localparam int FIRST_ACCESS_LIMIT = 8;

  task automatic offer_across_lite_reset(logic [7:0] write_address, logic [31:0] data, logic [7:0] read_address);
    bit     address_taken;
    bit     data_taken;
    bit     write_answered;
    bit     read_answered;
    longint exit_edge;
    longint write_edge;
    longint read_edge;
    int     waited;

    do
      @(negedge clk);
    while (!(reset_acted && lite_reset_now && lite_reset_before));
    lite_awvalid   = 1;
    lite_awaddr    = write_address;
    lite_wvalid    = 1;
    lite_wdata     = data;
    lite_wstrb     = 4'hF;
    lite_arvalid   = 1;
    lite_araddr    = read_address;
    lite_bready    = 1;
    lite_rready    = 1;
    address_taken  = 0;
    data_taken     = 0;
    write_answered = 0;
    read_answered  = 0;
    exit_edge      = -1;
    write_edge     = -1;
    read_edge      = -1;
    waited         = 0;

    while (!(write_answered && read_answered) && waited < LITE_WAIT_LIMIT) begin
      bit address_now;
      bit data_now;
      bit read_now;

      wait_lite_edge();
      if (exit_edge < 0 && !lite_reset_now)
        exit_edge = edge_index;
      address_now = lite_awvalid && lite_awready;
      data_now    = lite_wvalid && lite_wready;
      read_now    = lite_arvalid && lite_arready;
      if (lite_bvalid && lite_bready)
        write_answered = 1;
      if (lite_rvalid && lite_rready)
        read_answered = 1;
      if ((address_now || data_now || read_now) && lite_reset_now)
        fail($sformatf("lite transfer taken at edge %0d inside the lite reset", edge_index));
      @(negedge clk);
      if (address_now) begin
        address_taken = 1;
        lite_awvalid  = 0;
      end
      if (data_now) begin
        data_taken  = 1;
        lite_wvalid = 0;
      end
      if (address_taken && data_taken && write_edge < 0)
        write_edge = edge_index - 1;
      if (read_now) begin
        read_edge    = edge_index - 1;
        lite_arvalid = 0;
      end
      waited++;
    end
    lite_awvalid = 0;
    lite_wvalid  = 0;
    lite_arvalid = 0;
    lite_bready  = 0;
    lite_rready  = 0;
    $display("across the lite reset ending at edge %0d: write of 0x%02h taken at edge %0d, read of 0x%02h at edge %0d",
             exit_edge, write_address, write_edge, read_address, read_edge);
    check(write_answered && read_answered, "transfers held across the lite reset were not both answered");
    check(write_edge >= 0 && write_edge <= exit_edge + 2 * FIRST_ACCESS_LIMIT,
          $sformatf("write waiting at the end of the lite reset taken at edge %0d, reset ended at %0d", write_edge, exit_edge));
    check(read_edge >= 0 && read_edge <= exit_edge + 2 * FIRST_ACCESS_LIMIT,
          $sformatf("read waiting at the end of the lite reset taken at edge %0d, reset ended at %0d", read_edge, exit_edge));
  endtask

  // The clear of the master can begin a cycle early only when the lite
  // synchronizer falls last. With the core reset asserted inside the lite
  // reset, the first cycle with both in reset is also the first of the clear.
  localparam int CORE_RESET_CYCLES = 4;
  localparam int LITE_RESET_CYCLES = 8;
  localparam int BOTH_RESET_LIMIT  = 24;

  task automatic core_reset_inside_lite_reset();
    longint      lite_first_edge;
    longint      core_first_edge;
    longint      core_release_edge;
    int          window_cycles;
    bit          entered_in_order;
    bit          status_read;
    logic [31:0] value;

    // Lite reset alone, then the core reset once the lite domain is in reset
    @(negedge clk);
    rst_lite_n      = 0;
    lite_first_edge = edge_index;
    do
      @(negedge clk);
    while (!lite_reset_now);
    check(core_sync[2] === 1'b1, "core synchronizer in reset before rst_n was asserted");
    check(data_bursts_done > response_handshakes,
          "no AXI4 burst waits for its response when the core reset is asserted");
    $display("rst_n asserted at edge %0d inside the lite reset from edge %0d: AWVALID %b, WVALID %b, %0d responses outstanding",
             edge_index, lite_first_edge, axi_awvalid, axi_wvalid, address_handshakes - response_handshakes);
    rst_n            = 0;
    core_first_edge  = edge_index;
    window_cycles    = 0;
    entered_in_order = 0;

    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n             = 1;
        core_release_edge = edge_index;
      end
      begin
        wait_for_edge(lite_first_edge + LITE_RESET_CYCLES);
        rst_lite_n = 1;
      end

      // Outputs are sampled at falling edges, where they hold for the next
      // rising edge, together with the synchronizers as that edge sees them
      begin
        bit core_before;
        bit lite_before;

        core_before = core_sync[2];
        lite_before = lite_sync[2];
        while ((window_cycles == 0 || !core_sync[2] || !lite_sync[2]) &&
               edge_index < core_first_edge + BOTH_RESET_LIMIT) begin
          @(negedge clk);
          if (!core_sync[2] && !lite_sync[2]) begin
            if (window_cycles == 0)
              entered_in_order = core_before && !lite_before;
            window_cycles++;
            check(axi_awvalid === 1'b0 && axi_wvalid === 1'b0 && axi_bready === 1'b0,
                  $sformatf("core reset inside the lite reset: AWVALID %b, WVALID %b, BREADY %b at edge %0d",
                            axi_awvalid, axi_wvalid, axi_bready, edge_index));
          end
          core_before = core_sync[2];
          lite_before = lite_sync[2];
        end
      end
    join

    $display("both synchronizers in reset for %0d cycles, from rst_n asserted before edge %0d to released before edge %0d",
             window_cycles, core_first_edge, core_release_edge);
    check(entered_in_order, "core synchronizer did not enter reset while the lite synchronizer was in reset");
    check(window_cycles >= CORE_RESET_CYCLES,
          $sformatf("both synchronizers in reset for %0d cycles, expected at least %0d", window_cycles, CORE_RESET_CYCLES));

    // The slave still holds its channels, so a master that kept the abandoned
    // bursts would hold the core in reset here
    status_read = 0;
    fork
      begin
        wait_for_edge(core_release_edge + 8);
        read_register(STATUS, value);
        check(!value[3], "STATUS.CORE_RESET set after both resets, with the abandoned responses never given");
        status_read = 1;
      end
      while (!status_read) begin
        @(negedge clk);
        check(axi_awvalid === 1'b0 && axi_wvalid === 1'b0,
              $sformatf("AXI4 master resumes an abandoned burst at edge %0d after both resets", edge_index));
      end
    join
  endtask

  task automatic test_lite_reset();
    pair_t       pairs[$];
    int          next_id;
    logic [31:0] value;
    logic [31:0] stream_base;
    logic [31:0] size_base;

    next_id = 0;
    auto_bases = 0;
    configure(4'hF);

    // Reset during the first drain; the chunk keeps its bases
    reference_scene(pairs, 1500, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (!chunk_writing(0))
      service_once(8);
    wait_cycles(40);
    fork
      pulse_reset(0, 1, 8);
      hold_requests_in_lite_reset();
    join
    read_register(IRQ_ENABLE, value);
    read_register(STREAM_BASE, value);
    read_register(CONTROL, value);
    write_register(IRQ_ENABLE, 32'hF);
    run_until_idle();

    // Size list at the reset base
    stream_base = 32'h2000_0000 + ($urandom_range(255) << 8);
    write_register(STREAM_BASE, stream_base);
    bases_ready_count = chunks.size() + 1;
    reference_scene(pairs, 1000, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (!chunk_writing(1))
      service_once(8);
    wait_cycles(20);
    fork
      read_register(CHUNK_COUNT, value);
      pulse_reset(0, 1, 8);
    join
    read_all_registers();
    write_register(IRQ_ENABLE, 32'hF);
    run_until_idle();

    // Stream at the reset base, and a reset while the chunk fills
    size_base = 32'h3000_0000 + ($urandom_range(255) << 8);
    write_register(SIZE_BASE, size_base);
    bases_ready_count = chunks.size() + 1;
    fill_gap_percent = 50;
    reference_scene(pairs, 1200, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (open_pairs() < 200)
      @(posedge clk);
    pulse_reset(0, 1, 8);
    write_register(IRQ_ENABLE, 32'hF);
    run_until_idle();
    check(chunks[1].size_base == 0 && chunks[2].stream_base == 0 && chunks[2].size_base == size_base,
          "chunks after a lite reset did not take the reset bases");

    // Minimum lite reset while a chunk fills, with a write and a read waiting
    // at its end
    prepare_bases(chunks.size());
    fill_gap_percent = 20;
    reference_scene(pairs, 1500, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (open_pairs() < 400)
      @(posedge clk);
    fork
      pulse_reset(0, 1, 8);
      offer_across_lite_reset(IRQ_ENABLE, 32'hF, STREAM_BASE);
    join
    run_until_idle();

    // Both resets at the minimum length while a chunk drains, with transfers
    // waiting at the end of the lite reset
    fill_gap_percent = 0;
    prepare_bases(chunks.size());
    reference_scene(pairs, 1000, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (!(started_writing(last_chunk()) && last_chunk().state == CHUNK_CLOSED))
      @(posedge clk);
    wait_cycles(12);
    fork
      pulse_reset(1, 1, 8);
      offer_across_lite_reset(IRQ_ENABLE, 32'hF, CONTROL);
    join
    wait_core_ready();
    read_all_registers();
    configure(4'hF);

    // Core reset inside the lite reset while a chunk drains, with a burst
    // waiting for its response and the address and data channels stalled
    reference_scene(pairs, 1000, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    response_hold = 1;
    while (!(started_writing(last_chunk()) && data_bursts_done > response_handshakes))
      @(posedge clk);
    address_hold = 1;
    data_hold    = 1;
    wait_cycles(6);
    core_reset_inside_lite_reset();
    response_hold = 0;
    address_hold  = 0;
    data_hold     = 0;
    wait_core_ready();
    read_all_registers();
    configure(4'hF);
    reference_scene(pairs, 800, next_id);
    queue_pairs(pairs, 1);
    run_until_idle();
  endtask

  // Reset of one kind, first sampled at the predicted acceptance edge plus an offset
  task automatic sweep_write_point(int kind, int offset, longint start_delay, longint latency, logic [7:0] address);
    logic [1:0] response;
    bit         answered;
    longint     base;
    logic [31:0] value;

    lite_slot();
    base = edge_index;
    fork
      begin
        repeat (4) wait_lite_edge();
        lite_write(address, address == CONTROL ? 32'h1 : 32'hF, 4'hF, response, answered);
      end
      begin
        wait_for_edge(base + start_delay + latency + offset);
        rst_n      = (kind == 1);
        rst_lite_n = (kind == 0);
        repeat (kind == 0 ? 4 : 8) @(negedge clk);
        rst_n      = 1;
        rst_lite_n = 1;
      end
    join
    $display("sweep %s reset, write of 0x%02h, offset %0d: %s at edge %0d, response %s",
             kind == 0 ? "core" : kind == 1 ? "lite" : "both", address, offset,
             lite_accepted ? "accepted" : "not accepted", lite_accepted ? lite_accept_edge : 0,
             answered ? (response == OKAY ? "OKAY" : "SLVERR") : "none");
    wait_cycles(8);
    read_register(CONTROL, value);
    if (value[0])
      write_register(CONTROL, 32'h0);
  endtask

  // Read of STATUS, which holds CORE_RESET, with a reset of one kind first
  // sampled at the predicted acceptance edge plus an offset. The core is idle,
  // so the answer is 0 or, with the core in reset, 8. A read that the lite
  // reset cuts off gets no answer.
  task automatic sweep_read_point(int kind, int offset, longint start_delay, longint latency);
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;
    longint      base;

    lite_slot();
    base = edge_index;
    fork
      begin
        repeat (4) wait_lite_edge();
        lite_read(STATUS, value, response, answered);
      end
      begin
        wait_for_edge(base + start_delay + latency + offset);
        rst_n      = (kind == 1);
        rst_lite_n = (kind == 0);
        repeat (kind == 0 ? 4 : 8) @(negedge clk);
        rst_n      = 1;
        rst_lite_n = 1;
      end
    join
    if (answered)
      $display("sweep %s reset, read of STATUS, offset %0d: accepted at edge %0d, %s 0x%08h",
               kind == 0 ? "core" : kind == 1 ? "lite" : "both", offset, lite_accept_edge,
               response == OKAY ? "OKAY" : "SLVERR", value);
    else
      $display("sweep %s reset, read of STATUS, offset %0d: no answer",
               kind == 0 ? "core" : kind == 1 ? "lite" : "both", offset);
    if (answered) begin
      check(response == OKAY, $sformatf("STATUS read with a reset at offset %0d answered %0d", offset, response));
      if (kind == 1)
        check(value == 32'h0, $sformatf("idle STATUS reads 0x%08h across a lite reset", value));
      else
        check(value == 32'h0 || value == 32'h8,
              $sformatf("idle STATUS reads 0x%08h across a core reset at offset %0d", value, offset));
    end else
      check(kind != 0, $sformatf("STATUS read with a core reset at offset %0d not answered", offset));
    wait_cycles(8);
    if (kind == 0)
      wait_core_ready();
  endtask

  task automatic sweep_fill_point(int kind, int offset);
    longint planned;
    pair_t  pair;

    while (!fill_ready || fill_valid)
      @(posedge clk);
    planned = edge_index + 6;
    pair = make_pair($urandom_range(BIN_COUNT - 1), $urandom_range((1 << ID_BITS) - 1));
    fork
      begin
        while (edge_index < planned - 1)
          @(posedge clk);
        queue_beat(2'b01, 0, pair, pair_t'($urandom()));
      end
      begin
        wait_for_edge(planned + offset);
        rst_n      = (kind == 1);
        rst_lite_n = (kind == 0);
        repeat (kind == 0 ? 4 : 8) @(negedge clk);
        rst_n      = 1;
        rst_lite_n = 1;
      end
    join
    wait_cycles(8);
    if (kind != 1) begin
      if (kind == 2)
        write_register(IRQ_ENABLE, 32'h0);
      prepare_bases(chunks.size());
      write_register(CONTROL, 32'h1);
    end
    while (fill_valid)
      @(posedge clk);
  endtask

  task automatic test_reset_sweep();
    logic [1:0]  response;
    bit          answered;
    logic [31:0] value;
    longint     base;
    longint     start_delay;
    longint     latency;
    pair_t      pairs[$];
    int         next_id;

    prepare_bases(0);

    // Timing of an undisturbed core-owned write
    lite_slot();
    base = edge_index;
    repeat (4) wait_lite_edge();
    lite_write(CONTROL, 32'h0, 4'hF, response, answered);
    start_delay = lite_start_edge - base;
    latency     = lite_accept_edge - lite_start_edge;
    $display("core-owned write: valid from edge %0d after the slot, accepted %0d edges later", start_delay, latency);

    for (int kind = 0; kind < 3; kind++)
      for (int offset = -8; offset <= 3; offset++)
        sweep_write_point(kind, offset, start_delay, latency, CONTROL);
    for (int offset = -6; offset <= 1; offset++)
      sweep_write_point(0, offset, start_delay, latency, IRQ_STATUS);

    // Core-owned reads, from before the request to after the answer
    lite_slot();
    base = edge_index;
    repeat (4) wait_lite_edge();
    read_register(STATUS, value);
    start_delay = lite_start_edge - base;
    latency     = lite_accept_edge - lite_start_edge;
    $display("core-owned read: valid from edge %0d after the slot, accepted %0d edges later", start_delay, latency);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = -8; offset <= 8; offset++)
        sweep_read_point(kind, offset, start_delay, latency);

    // Fill beats under core, both, then lite resets
    prepare_bases(chunks.size());
    write_register(CONTROL, 32'h1);
    for (int offset = -4; offset <= 2; offset++)
      sweep_fill_point(0, offset);
    for (int offset = -4; offset <= 2; offset++)
      sweep_fill_point(2, offset);
    for (int offset = -4; offset <= 2; offset++)
      sweep_fill_point(1, offset);
    queue_beat(2'b00, 1, pair_t'($urandom()), pair_t'($urandom()));
    run_until_idle();

    // A full chunk after the sweep
    next_id = 0;
    reference_scene(pairs, 600, next_id);
    queue_pairs(pairs, 1);
    run_until_idle();
  endtask

  task automatic test_latency();
    int     bin_choices[4] = '{BIN_COUNT - 1, 0, BIN_COUNT / 2 - 1, 1};
    longint largest;

    configure(4'hF);
    largest = 0;
    foreach (bin_choices[i]) begin
      chunk_image chunk;
      longint     cycles;
      pair_t      pair;

      pair = make_pair(bin_choices[i], $urandom_range((1 << ID_BITS) - 1));
      if (i % 2 == 0)
        queue_beat(2'b01, 1, pair, pair_t'($urandom()));
      else
        queue_beat(2'b10, 1, pair_t'($urandom()), pair);
      run_until_idle();
      chunk = last_chunk();
      cycles = chunk.first_address_edge - chunk.first_edge;
      $display("one pair in bin %0d: %0d cycles from fill to first AW", bin_choices[i], cycles);
      if (cycles > largest)
        largest = cycles;
    end
    $display("FIGURE single_pair_cycles %0d", largest);

    test_scatter_latency();
  endtask

  // ==========================================================================
  // Scatter latency at the SRAM pins
  // ==========================================================================

  localparam int SCATTER_LIMIT = 8;

  // Edges from the source SRAM's read of a pair in the first pass to the
  // destination SRAM's write of it, both taken at the macro pins. The read is
  // the first read of the pair in its source bank after the fill wrote it
  // there, and the write is the next write of the pair in the destination
  // bank, which must land at the pair's sorted position.
  function automatic int scatter_cycles(pair_t pair, int source, int position);
    int      destination;
    int      word;
    int      stage;
    realtime read_at;

    destination = position / BANK_PAIRS;
    word        = position % BANK_PAIRS;
    stage       = 0;
    foreach (sram_probe::accesses[i]) begin
      sram_probe::access_t access;
      access = sram_probe::accesses[i];
      if (access.data != pair)
        continue;
      if (stage == 0 && access.write && access.bank == source)
        stage = 1;
      else if (stage == 1 && !access.write && access.bank == source) begin
        read_at = access.at;
        stage   = 2;
      end else if (stage == 2 && access.write && access.bank == destination) begin
        check(access.sram % 2 == word % 2 && access.address == word / 2,
              $sformatf("pair from bank %0d written to SRAM %0d address %0d of bank %0d, expected word %0d",
                        source, access.sram, access.address, destination, word));
        return $rtoi((access.at - read_at) / period_ns + 0.5);
      end
    end
    fail($sformatf("pair from bank %0d to bank %0d not seen at the SRAM pins (step %0d)", source, destination, stage));
    return -1;
  endfunction

  // Two swap chunks move one pair each way between the corner banks of a
  // diagonal (0 and 7) and across the spine at the bottom of the left column
  // and the top of the right (3 and 4). Each moving pair is the first that
  // its bank reads, since even banks read upwards from word 0 and odd banks
  // downwards from word 511, and every other pair stays in its own bank.
  task automatic test_scatter_latency();
    int     lows[2]  = '{0, 3 * BANK_PAIRS + BANK_PAIRS - 1};
    int     highs[2] = '{CHUNK_PAIRS - 1, 4 * BANK_PAIRS};
    int     next_id;
    longint largest;

    next_id = scene_range(0, (1 << ID_BITS) - 1);
    largest = 0;
    foreach (lows[k]) begin
      pair_t pairs[$];
      int    ends[2];

      pairs.delete();
      swap_scene(pairs, lows[k], highs[k], next_id);
      sram_probe::accesses.delete();
      sram_probe::recording = 1;
      queue_pairs(pairs, 0);
      run_until_idle();
      sram_probe::recording = 0;

      ends = '{lows[k], highs[k]};
      foreach (ends[e]) begin
        int from;
        int to;
        int cycles;
        from   = ends[e];
        to     = ends[1 - e];
        cycles = scatter_cycles(pairs[from], from / BANK_PAIRS, to);
        $display("scatter from bank %0d word %0d to bank %0d word %0d: %0d edges from SRAM read to SRAM write",
                 from / BANK_PAIRS, from % BANK_PAIRS, to / BANK_PAIRS, to % BANK_PAIRS, cycles);
        check(cycles >= 0 && cycles <= SCATTER_LIMIT,
              $sformatf("scatter to bank %0d takes %0d cycles, limit %0d", to / BANK_PAIRS, cycles, SCATTER_LIMIT));
        $display("FIGURE scatter_bank%0d_cycles %0d", to / BANK_PAIRS, cycles);
        if (cycles > largest)
          largest = cycles;
      end
    end
    sram_probe::accesses.delete();
    $display("FIGURE scatter_cycles %0d", largest);
  endtask

  // Every bank sorts into itself when a chunk holds one bin, so no pass meets
  // contention and the chunk period must meet the interface's limit.
  localparam int CHUNK_PERIOD_LIMIT = 2800;

  // A crowded first pass fills every lane buffer with entries for bank 0, so
  // the next two pairs of most banks enter the last free entry of a full
  // buffer, each the only one for its queue. Seven chunks send them to every
  // other bank.
  localparam int CROWD_PAIRS = 64;

  // The two lane planes carry mirror traffic in a crowded pass, so the two
  // lone pairs of a bank, read together, leave on its two lanes together and
  // are written in the same cycle. A lane that leaves one of its 8 credits
  // unused falls out of step with the other.
  function automatic void check_lone_pairs(ref pair_t pairs[$], input int first_chunk, input int count);
    pair_t   lone[][BANK_COUNT][2];
    int      source[pair_t];
    int      step[pair_t];
    realtime read_at[pair_t];
    int      edges[pair_t];
    int      fewest;
    int      most;

    lone = new[count];
    for (int chunk = 0; chunk < count; chunk++)
      for (int bank = 0; bank < BANK_COUNT; bank++)
        for (int k = 0; k < 2; k++) begin
          pair_t pair;
          pair = pairs[chunk * CHUNK_PAIRS + bank * BANK_PAIRS + read_word(bank, CROWD_PAIRS + k)];
          lone[chunk][bank][k] = pair;
          source[pair] = bank;
          step[pair]   = 0;
        end

    // Fill write, then the first pass's read in the source bank, then the
    // write in the lone bank
    foreach (sram_probe::accesses[i]) begin
      sram_probe::access_t access;
      pair_t               pair;
      access = sram_probe::accesses[i];
      pair   = access.data;
      if (!step.exists(pair))
        continue;
      if (step[pair] == 0 && access.write && access.bank == source[pair])
        step[pair] = 1;
      else if (step[pair] == 1 && !access.write && access.bank == source[pair]) begin
        read_at[pair] = access.at;
        step[pair]    = 2;
      end else if (step[pair] == 2 && access.write) begin
        edges[pair] = $rtoi((access.at - read_at[pair]) / period_ns + 0.5);
        step[pair]  = 3;
      end
    end

    for (int chunk = 0; chunk < count; chunk++) begin
      fewest = -1;
      most   = -1;
      for (int bank = 0; bank < BANK_COUNT; bank++) begin
        pair_t first_pair;
        pair_t second_pair;
        first_pair  = lone[chunk][bank][0];
        second_pair = lone[chunk][bank][1];
        if (!edges.exists(first_pair) || !edges.exists(second_pair)) begin
          fail($sformatf("crowded chunk %0d: a lone pair of bank %0d not seen at the SRAM pins", first_chunk + chunk, bank));
          continue;
        end
        check(edges[first_pair] == edges[second_pair],
              $sformatf("crowded chunk %0d: lone pairs of bank %0d written %0d and %0d edges after their read",
                        first_chunk + chunk, bank, edges[first_pair], edges[second_pair]));
        foreach (lone[chunk][bank][k]) begin
          if (fewest < 0 || edges[lone[chunk][bank][k]] < fewest)
            fewest = edges[lone[chunk][bank][k]];
          if (edges[lone[chunk][bank][k]] > most)
            most = edges[lone[chunk][bank][k]];
        end
      end
      $display("crowded chunk %0d: lone pairs written %0d to %0d edges after their read", first_chunk + chunk, fewest, most);
    end
  endfunction

  task automatic test_directed_chunks(string scene);
    pair_t  pairs[$];
    int     next_id;
    int     first;
    int     count;
    longint largest;

    next_id = scene_range(0, (1 << ID_BITS) - 1);
    first   = chunks.size();
    count   = (scene == "single_bin") ? 3 : BANK_COUNT - 1;
    for (int chunk = 0; chunk < count; chunk++)
      if (scene == "single_bin")
        single_bin_scene(pairs, CHUNK_PAIRS, scene_range(0, BIN_COUNT - 1), next_id);
      else
        check(crowded_scene(pairs, CROWD_PAIRS, chunk, next_id), $sformatf("crowded scene %0d breaks its layout", chunk));
    if (scene == "crowded") begin
      sram_probe::accesses.delete();
      sram_probe::recording = 1;
    end
    queue_pairs(pairs, 0);
    run_until_idle();
    check(chunks.size() == first + count, $sformatf("%0d %s chunks formed, expected %0d", chunks.size() - first, scene, count));

    if (scene == "crowded") begin
      sram_probe::recording = 0;
      check_lone_pairs(pairs, first, count);
      sram_probe::accesses.delete();
    end

    // The first of them has no drain beside its fill
    if (scene == "single_bin") begin
      largest = 0;
      for (int i = first + 2; i < chunks.size(); i++)
        if (chunks[i].first_edge - chunks[i - 1].first_edge > largest)
          largest = chunks[i].first_edge - chunks[i - 1].first_edge;
      check(largest > 0 && largest <= CHUNK_PERIOD_LIMIT,
            $sformatf("one-bin chunk period %0d cycles, limit %0d", largest, CHUNK_PERIOD_LIMIT));
      $display("FIGURE single_bin_chunk_cycles %0d", largest);
    end
  endtask

  task automatic test_settings();
    pair_t       pairs[$];
    pair_t       special[$];
    int          next_id;
    logic [31:0] value;
    logic [1:0]  response;
    bit          answered;
    logic [7:0]  unmapped[4] = '{8'h2C, 8'h30, 8'h80, 8'hFC};
    logic [7:0]  read_only[6] = '{STATUS, CHUNK_COUNT, LAST_STREAM_BYTES, LAST_PAIR_COUNT, AXI_ERROR_COUNT, DUPLICATE_COUNT};
    int          skews[4] = '{1, -1, 3, -3};
    logic [31:0] size_value;

    // Reset values, unmapped offsets, read-only registers
    read_all_registers();
    foreach (unmapped[i]) begin
      lite_read(unmapped[i], value, response, answered);
      check(answered && response == SLVERR, $sformatf("read of 0x%02h not answered SLVERR", unmapped[i]));
      lite_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, answered);
      check(answered && response == SLVERR, $sformatf("write of 0x%02h not answered SLVERR", unmapped[i]));
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    read_all_registers();

    // Byte strobes and ignored address bits
    write_register(STREAM_BASE, 32'h1234_5678, 4'b0100);
    read_register(STREAM_BASE, value);
    check(value == 32'h0034_0000, $sformatf("STREAM_BASE 0x%08h after a byte 2 write", value));
    write_register(STREAM_BASE, 32'hAABB_CCFF, 4'b1011);
    read_register(STREAM_BASE, value);
    check(value == 32'hAA34_CC00, $sformatf("STREAM_BASE 0x%08h after bytes 3, 1, 0", value));
    write_register(SIZE_BASE, 32'hFFFF_FFFF, 4'b0001);
    write_register(IRQ_ENABLE, 32'hF, 4'b1110);
    write_register(CONTROL, 32'h1, 4'b0000);
    read_all_registers();
    write_register(8'h17, 32'h00AB_CD00);
    read_register(8'h15, value);
    check(value == 32'h00AB_CD00, $sformatf("SIZE_BASE 0x%08h through offset 0x15", value));
    write_register(IRQ_ENABLE, 32'h5, 4'b0001);
    read_register(IRQ_ENABLE, value);
    check(value == 32'h5, $sformatf("IRQ_ENABLE 0x%08h", value));
    write_register(IRQ_STATUS, 32'hF, 4'b0000);

    // Address and data in separate cycles, in both orders
    read_register(SIZE_BASE, size_value);
    foreach (skews[i])
      for (int target = 0; target < 8; target++) begin
        logic [7:0]  address;
        logic [31:0] data;
        logic [3:0]  strobe;
        logic [31:0] expected;
        logic [1:0]  expected_response;
        bit          read_back;

        data              = $urandom();
        strobe            = 4'hF;
        expected_response = OKAY;
        read_back         = 1;
        case (target)
          0: begin
            address  = STREAM_BASE;
            expected = {data[31:8], 8'h00};
          end
          1: begin
            address    = SIZE_BASE;
            strobe     = 4'b1010;
            expected   = {data[31:24], size_value[23:16], data[15:8], 8'h00};
            size_value = expected;
          end
          2: begin
            address  = IRQ_ENABLE;
            strobe   = 4'b0001;
            expected = {28'h0, data[3:0]};
          end
          3, 4: begin
            address  = CONTROL;
            data     = 32'(target == 3);
            expected = data;
          end
          5: begin
            address   = IRQ_STATUS;
            data      = 32'hF;
            read_back = 0;
          end
          6: begin
            address           = unmapped[i];
            expected_response = SLVERR;
            read_back         = 0;
          end
          default: begin
            address           = read_only[i + 1];
            expected_response = SLVERR;
            read_register(address, expected);
          end
        endcase
        lite_write(address, data, strobe, response, answered, skews[i]);
        check(answered && response == expected_response,
              $sformatf("write of 0x%02h with skew %0d answered %0d", address, skews[i], response));
        if (read_back) begin
          read_register(address, value);
          check(value == expected, $sformatf("register 0x%02h reads 0x%08h after a write with skew %0d, expected 0x%08h",
                                             address, value, skews[i], expected));
        end
      end

    // Duplicates and ID wrap
    configure(4'hF);
    next_id = 1000;
    special = '{make_pair(100, 20'hFFFFF), make_pair(100, 20'h00000), make_pair(100, 20'h00001),
                make_pair(200, 7), make_pair(200, 7), make_pair(200, 7), make_pair(200, 8), make_pair(200, 8),
                make_pair(300, 20'h12345), make_pair(4095, 20'hFFFFF), make_pair(4095, 20'hFFFFF),
                make_pair(300, 20'h12345), make_pair(0, 0), make_pair(0, 20'hFFFFF)};
    reference_scene(pairs, 1500, next_id);
    foreach (special[i])
      pairs.insert($urandom_range(i * 100, i * 100 + 99), special[i]);
    queue_pairs(pairs, 1);
    pairs.delete();
    run_until_idle();
    check(last_chunk().duplicates == 5, $sformatf("reference found %0d duplicates", last_chunk().duplicates));

    // New bases and enables while one chunk drains and the next fills
    auto_bases = 0;
    prepare_bases(chunks.size());
    reference_scene(pairs, CHUNK_PAIRS, next_id);
    queue_pairs(pairs, 0);
    pairs.delete();
    reference_scene(pairs, 2000, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    while (chunks.size() < 2)
      service_once(8);
    prepare_bases(chunks.size());
    while (chunks.size() < 3)
      service_once(8);
    while (chunks[1].state == CHUNK_CLOSED && chunks[1].first_address_edge < 0)
      @(posedge clk);
    check(chunks[1].state == CHUNK_CLOSED && chunks[2].state == CHUNK_FILLING,
          "no drain overlapped the next fill");
    write_register(STREAM_BASE, 32'h5555_5500);
    write_register(SIZE_BASE, 32'h6666_6600);
    write_register(IRQ_ENABLE, 32'h0);
    wait_cycles(20);
    write_register(IRQ_ENABLE, 32'h9);
    write_register(STREAM_BASE, 32'h5656_5600);
    wait_cycles(20);
    write_register(IRQ_ENABLE, 32'h6);
    wait_cycles(20);
    write_register(IRQ_ENABLE, 32'hF);
    prepare_bases(chunks.size());
    reference_scene(pairs, 500, next_id);
    queue_pairs(pairs, 1);
    run_until_idle();
  endtask

  task automatic test_through();
    pair_t pairs[$];
    int    next_id;

    next_id = 0;
    configure(4'hF);
    reference_scene(pairs, 600, next_id);
    queue_pairs(pairs, 1);
    pairs.delete();
    through_pattern = 1;
    wait_cycles(40);
    through_pattern = 2;
    run_until_idle();
    wait_cycles(THROUGH_BITS);
    through_pattern = 0;

    pulse_reset(1, 0, 4);
    wait_cycles(30);
    pulse_reset(0, 1, 8);
    wait_cycles(30);
    pulse_reset(1, 1, 10);
    wait_cycles(30);
    wait_core_ready();
    configure(4'hF);
    reference_scene(pairs, 600, next_id);
    queue_pairs(pairs, 1);
    // Both branches end before the next step, so that the service loop never
    // shares the register port with the steps that follow
    fork
      run_until_idle();
      begin
        while (!chunk_writing(1))
          @(posedge clk);
        pulse_reset(1, 1, 10);
      end
    join
    wait_cycles(30);
    wait_core_ready();
    configure(4'hF);
    pairs.delete();
    reference_scene(pairs, 300, next_id);
    queue_pairs(pairs, 1);
    run_until_idle();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    string test_name;
    string directed;
    string then_scene;
    int    seed;

    rst_n          = 0;
    rst_lite_n     = 0;
    scan_en        = 0;
    scan_in        = '0;
    auto_bases     = 1;
    watchdog_edges = 200_000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // The scene seed is the run's own, 1 unless given
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 1;
    seed_scene(seed);
    $display("test %s", test_name);

    // Reset runs start from random registers with the shortest power-up
    // reset and transfers waiting at its end
    reference_self_test();
    if (test_name inside {"core_reset", "lite_reset", "reset_sweep"})
      power_up(8, 1);
    else
      power_up(12, 0);

    // Directed chunks follow the run's own steps
    directed = (test_name == "binorder") ? "crowded" : (test_name == "latency") ? "single_bin" : "";
    case (test_name)
      "workload",
      "uniform",
      "mesh",
      "binorder":    test_throughput(test_name);
      "walk",
      "dense",
      "bin_runs":    test_periods(test_name, seed);
      "shapes":      test_shapes();
      "axi":         test_axi();
      "core_reset":  test_core_reset();
      "lite_reset":  test_lite_reset();
      "reset_sweep": test_reset_sweep();
      "latency":     test_latency();
      "settings":    test_settings();
      "through":     test_through();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    if (directed != "")
      test_directed_chunks(directed);
    if (test_name == "mesh")
      test_threshold_scene();
    // A throughput run may go on with a chunk-period scene
    if ($value$plusargs("then=%s", then_scene))
      test_periods(then_scene, seed);
    final_checks();
    finish_run();
  end

endmodule
