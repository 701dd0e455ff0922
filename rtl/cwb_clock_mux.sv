// Clock mux at the root of a clock tree
module cwb_clock_mux (
  input  logic clock,
  input  logic test_clock,
  input  logic select,
  output logic clock_out
);

  logic functional_select;

  // The kit has no mux cell, so the mux is an inverter and an AO22 kept as cells, which the
  // clock scripts find by name and the case analysis on select cuts cleanly.
  INVx2_ASAP7_75t_R select_inverter (
    .A (select),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R mux_gate (
    .A1 (clock),
    .A2 (functional_select),
    .B1 (test_clock),
    .B2 (select),
    .Y  (clock_out)
  );

endmodule
