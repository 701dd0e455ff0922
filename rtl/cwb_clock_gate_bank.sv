// A bank of integrated clock gates with one enable, one gate for each 64-bit word of a line
// register. A single gate in front of 512 or more flops needed four buffer levels below it, which
// set the clk_core and clk_half insertion delay; with a gate per word, each gate drives about 64
// flops and sits at the same depth as the tag gates.
module cwb_clock_gate_bank #(
  parameter int GATES = 8
) (
  input  logic             clock,
  input  logic             enable,
  input  logic             test_enable,
  output logic [GATES-1:0] gated_clocks
);

  for (genvar g = 0; g < GATES; g++) begin : gate
    cwb_clock_gate word_gate (
      .clock       (clock),
      .enable      (enable),
      .test_enable (test_enable),
      .gated_clock (gated_clocks[g])
    );
  end

endmodule
