// ============================================================================
// kit_cells.v : kit flop and clock gate for four-state simulation
// ============================================================================

// The kit's own models update the flop output in the active region, which
// races with the netlist flops on the same edge, so the flop is written with
// a nonblocking assignment here. Both state elements start unknown.

module DFFHQx4_ASAP7_75t_R (
  output reg Q,
  input      D,
  input      CLK
);

  always @(posedge CLK)
    Q <= D;

endmodule

module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
