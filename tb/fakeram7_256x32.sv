// ============================================================================
// fakeram7_256x32.sv : SRAM macro model with a pin probe
// ============================================================================

// The kit's model, with a write that replaces the word, and each access
// passed to the bench's probe while it records. The macro keeps its instance
// name in every netlist, so the probe sees the same accesses on the RTL and
// at gate level.
module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];
  int        bank;
  int        sram;

  initial begin
    string path;
    path = $sformatf("%m");
    bank = sram_probe::number_after(path, "bank_");
    sram = sram_probe::number_after(path, "g_sram");
  end

  always @(posedge clk) begin
    if (ce_in) begin
      // An unknown write enable or address spoils the whole array
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int j = 0; j < 256; j++)
          mem[j] <= 'x;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (sram_probe::recording)
        sram_probe::note(bank, sram, we_in, addr_in, we_in ? wd_in : mem[addr_in]);
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
