// Clock roots, the clk_half divider and the reset synchronizers. Both input clocks pass a test
// mux, and clk_half is an ICG on the muxed clk_core whose enable is a phase register toggling at
// every clk_core edge. Each reset port is synchronized on its own clock and registered once more.
// The phase register has no reset but is cleared at the first edge of a core reset, so clk_half
// has no edge at the next one and its phase is fixed relative to the reset.
module cwb_clocking (
  input  logic clk_core,
  input  logic clk_nbr,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_core_n,
  input  logic rst_nbr_n,
  output logic core_clock,
  output logic half_clock,
  output logic nbr_clock,
  output logic core_reset,
  output logic core_reset_soon,
  output logic nbr_reset,
  output logic half_phase
);

  // Clock muxes
  cwb_clock_mux core_clock_mux (
    .clock      (clk_core),
    .test_clock (scan_clk),
    .select     (test_mode),
    .clock_out  (core_clock)
  );

  cwb_clock_mux nbr_clock_mux (
    .clock      (clk_nbr),
    .test_clock (scan_clk),
    .select     (test_mode),
    .clock_out  (nbr_clock)
  );

  // Core reset
  logic core_reset_synced_n;
  logic core_reset_previous;
  logic core_reset_entry;

  cwb_sync core_reset_sync (
    .clock  (core_clock),
    .data   (rst_core_n),
    .synced (core_reset_synced_n)
  );

  always_ff @(posedge core_clock) begin
    core_reset <= ~core_reset_synced_n;
    core_reset_previous <= core_reset;
  end

  assign core_reset_soon = core_reset | ~core_reset_synced_n;
  assign core_reset_entry = core_reset & ~core_reset_previous;

  // Phase register and clk_half gate
  logic gate_phase;
  logic gate_phase_next;

  assign gate_phase_next = ~gate_phase & ~core_reset_entry;

  // half_phase is a copy of gate_phase for the port and the core logic, so that the gate enable
  // keeps a short path at the clock root. It loads the same next value and so equals gate_phase
  // from the first edge on, whatever the two registers power up to.
  always_ff @(posedge core_clock) begin
    gate_phase <= gate_phase_next;
    half_phase <= gate_phase_next;
  end

  cwb_clock_gate half_clock_gate (
    .clock       (core_clock),
    .enable      (gate_phase),
    .test_enable (scan_en),
    .gated_clock (half_clock)
  );

  // Neighbour reset
  logic nbr_reset_synced_n;

  cwb_sync nbr_reset_sync (
    .clock  (nbr_clock),
    .data   (rst_nbr_n),
    .synced (nbr_reset_synced_n)
  );

  always_ff @(posedge nbr_clock) begin
    nbr_reset <= ~nbr_reset_synced_n;
  end

endmodule
