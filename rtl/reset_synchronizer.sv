// ============================================================================
// reset_synchronizer.sv : two-flop synchronizer of an active-low reset
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_seen_n;

  // Kit flops keep fixed instance names so that scan insertion can skip
  // them. Flops with a true Q output are used so that a cleared flop means
  // reset. The first stage drives the second alone, so every load sees a
  // settled value.
  DFFHQx4_ASAP7_75t_R stage_0 (
    .CLK (clock),
    .D   (reset_in_n),
    .Q   (reset_seen_n)
  );

  DFFHQx4_ASAP7_75t_R stage_1 (
    .CLK (clock),
    .D   (reset_seen_n),
    .Q   (reset_out_n)
  );

endmodule
