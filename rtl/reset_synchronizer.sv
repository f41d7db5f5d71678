// ============================================================================
// reset_synchronizer.sv : two-flop synchronizer of an active-low reset
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_seen;

  // Kit flops keep fixed instance names so that scan insertion can skip
  // them. Each QN inverts once, so the second stage gives the reset back in
  // its own polarity, two edges late.
  DFFHQNx1_ASAP7_75t_R stage_0 (
    .CLK (clock),
    .D   (reset_in_n),
    .QN  (reset_seen)
  );

  DFFHQNx1_ASAP7_75t_R stage_1 (
    .CLK (clock),
    .D   (reset_seen),
    .QN  (reset_out_n)
  );

endmodule
