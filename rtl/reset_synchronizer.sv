// ============================================================================
// reset_synchronizer.sv : two-flop synchronizer of an active-low reset
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic hold,
  output logic reset_seen_n,
  output logic reset_out_n
);

  logic reset_kept_n;

  // hold keeps the output in reset at the next edge. Its logic sits ahead
  // of the second stage, so that the output stays a flop output however
  // far it fans out.
  assign reset_kept_n = reset_seen_n & ~hold;

  // Kit flops keep fixed instance names so that scan insertion can skip
  // them. Flops with a true Q output are used so that a cleared flop means
  // reset, which keeps the core in reset from power-up until two edges after
  // the pin is released.
  DFFHQx4_ASAP7_75t_R stage_0 (
    .CLK (clock),
    .D   (reset_in_n),
    .Q   (reset_seen_n)
  );

  DFFHQx4_ASAP7_75t_R stage_1 (
    .CLK (clock),
    .D   (reset_kept_n),
    .Q   (reset_out_n)
  );

endmodule
