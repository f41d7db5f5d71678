// ============================================================================
// buffer_select.sv : SRAM port steering and read-data register
// ============================================================================

module buffer_select
  import compactor_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              pass_read,
  input  logic                              pass_buffer,
  input  logic [SRAM_ADDRESS_BITS-1:0]      pass_address,
  input  logic                              pass_odd,

  input  logic                              drain_read,
  input  logic                              drain_buffer,
  input  logic [SRAM_ADDRESS_BITS-1:0]      drain_address,

  input  logic                              write_buffer,
  input  logic [1:0]                        write_valid,
  input  logic [1:0][SRAM_ADDRESS_BITS-1:0] write_address,
  input  logic [1:0][PAIR_BITS-1:0]         write_data,

  output logic [1:0][PAIR_BITS-1:0]         read_data
);

  logic [3:0]                        sram_read;
  logic [3:0]                        sram_write;
  logic [3:0][SRAM_ADDRESS_BITS-1:0] sram_address;
  logic [3:0][PAIR_BITS-1:0]         sram_read_data;
  logic [3:0]                        read_done;

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  for (genvar s = 0; s < 4; s++) begin : g_sram
    localparam logic BUFFER = logic'(s / 2);
    localparam int   PARITY = s % 2;

    logic pass_hit;
    logic drain_hit;

    assign pass_hit        = pass_read && pass_buffer == BUFFER && (PARITY == 0 || pass_odd);
    assign drain_hit       = drain_read && drain_buffer == BUFFER;
    assign sram_read[s]    = pass_hit || drain_hit;
    assign sram_write[s]   = write_valid[PARITY] && write_buffer == BUFFER;
    assign sram_address[s] = sram_write[s] ? write_address[PARITY] : (drain_read ? drain_address : pass_address);

    sram_256x32 sram (
      .clk        (clk),
      .enable     (sram_read[s] || sram_write[s]),
      .write      (sram_write[s]),
      .address    (sram_address[s]),
      .write_data (write_data[PARITY]),
      .read_data  (sram_read_data[s])
    );

    always_ff @(posedge clk) begin
      read_done[s] <= sram_read[s];
    end

    // Checks
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(sram_read[s] && sram_write[s]));
      end
    end
  end

  // ==========================================================================
  // Read-data register
  // ==========================================================================

  // The macro drives X after a cycle without a read, so each half only
  // captures after its own SRAM was read.
  for (genvar h = 0; h < 2; h++) begin : g_half
    always_ff @(posedge clk) begin
      if (read_done[h] || read_done[h + 2]) begin
        read_data[h] <= read_done[h + 2] ? sram_read_data[h + 2] : sram_read_data[h];
      end
    end
  end

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pass_read && drain_read));
    end
  end

endmodule
