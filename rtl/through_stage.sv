// ============================================================================
// through_stage.sv : one register stage of the through bus
// ============================================================================

module through_stage
  import compactor_pkg::*;
(
  input  logic                         clk,
  input  logic [THROUGH_HALF_BITS-1:0] through_in,
  output logic [THROUGH_HALF_BITS-1:0] through_out
);

  always_ff @(posedge clk) begin
    through_out <= through_in;
  end

endmodule
