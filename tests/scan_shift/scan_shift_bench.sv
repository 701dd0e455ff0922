// Scan shift of every chain through the routed netlist
`timescale 1ns/1ps

module scan_shift_bench;

  localparam int CHAIN_COUNT = 16;
  localparam int MAX_SHIFTS = 1 << 16;
  localparam real SCAN_PERIOD = 10.0;

  logic              scan_clk = 1'b0;
  logic [15:0]       scan_in = '0;
  wire  [15:0]       scan_out;

  int                chain_length [CHAIN_COUNT];
  bit                chain_inverted [CHAIN_COUNT];
  int                shift_count;
  logic [15:0]       applied [MAX_SHIFTS];
  int                compared [CHAIN_COUNT];
  int                mismatches [CHAIN_COUNT];
  int                unknown [CHAIN_COUNT];
  string             vcd_file;
  int                vcd_cycles;
  int                vcd_start;
  int                longest;

  // Functional inputs are held low and the functional clocks stopped.
  island_cwb dut (
    .clk_core         (1'b0),
    .clk_nbr          (1'b0),
    .scan_clk         (scan_clk),
    .rst_core_n       (1'b1),
    .rst_nbr_n        (1'b1),
    .test_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .n_update_valid   (1'b0),
    .n_update_ready   (),
    .n_update_config  (1'b0),
    .n_update_line    (24'b0),
    .n_update_word    (3'b0),
    .n_update_data    (64'b0),
    .n_update_mask    (8'b0),
    .n_lookup_valid   (1'b0),
    .n_lookup_ready   (),
    .n_lookup_line    (24'b0),
    .n_lookup_word    (3'b0),
    .n_response_valid (),
    .n_response_hit   (),
    .n_response_data  (),
    .n_response_mask  (),
    .n_idle           (),
    .half_phase       (),
    .s_fetch_valid    (),
    .s_fetch_ready    (1'b0),
    .s_fetch_line     (),
    .s_fetch_id       (),
    .s_fill_valid     (1'b0),
    .s_fill_ready     (),
    .s_fill_id        ('0),
    .s_fill_data      (512'b0),
    .s_write_valid    (),
    .s_write_ready    (1'b0),
    .s_write_line     (),
    .s_write_data     (),
    .w_dfi_in         (288'b0),
    .e_dfi_out        (),
    .e_dfi_in         (256'b0),
    .w_dfi_out        ()
  );

  initial begin
    int seed;
    logic expected;
    logic observed;
    bit failed;

    `include "chains.svh"

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (shift_count > MAX_SHIFTS) begin
      $display("SCAN-SHIFT FAIL: %0d shifts exceed the bench's %0d", shift_count, MAX_SHIFTS);
      $finish;
    end

    // Activity window
    // The dump covers the last vcd_cycles shifts, which must all come after every chain holds
    // random data, so that no flop still shows its unknown start.
    vcd_file = "";
    vcd_cycles = 0;
    vcd_start = shift_count;
    void'($value$plusargs("vcd=%s", vcd_file));
    void'($value$plusargs("vcd_cycles=%d", vcd_cycles));
    if (vcd_file != "") begin
      longest = 0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        if (chain_length[chain] > longest)
          longest = chain_length[chain];
      vcd_start = shift_count - vcd_cycles;
      if (vcd_cycles < 1 || vcd_start < longest) begin
        $display("SCAN-SHIFT FAIL: %0d activity cycles do not fit after the %0d shifts that fill the chains",
                 vcd_cycles, longest);
        $finish;
      end
    end

    // Shift loop
    // scan_out is read half a period after edge n - 1 and must then show the bit applied
    // before edge n - L, inverted when the chain inverts.
    for (int n = 0; n < shift_count; n++) begin
      // Cell pins are ports of the cell models one level down, where the power tool finds them.
      if (n == vcd_start) begin
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        $display("activity of shifts %0d to %0d at %0t", vcd_start, shift_count - 1, $time);
      end

      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (chain_length[chain] < 1 || n < chain_length[chain])
          continue;
        expected = applied[n - chain_length[chain]][chain] ^ chain_inverted[chain];
        observed = scan_out[chain];
        compared[chain]++;
        if (observed !== 1'b0 && observed !== 1'b1)
          unknown[chain]++;
        else if (observed !== expected)
          mismatches[chain]++;
      end

      applied[n] = $random(seed);
      scan_in = applied[n];
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end

    if (vcd_file != "")
      $dumpflush;

    // Results
    failed = 1'b0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length[chain] < 1) begin
        failed = 1'b1;
        continue;
      end
      $display("chain %0d compared %0d mismatches %0d unknown %0d", chain, compared[chain], mismatches[chain],
               unknown[chain]);
      if (mismatches[chain] != 0 || unknown[chain] != 0 || compared[chain] == 0)
        failed = 1'b1;
    end
    if (failed)
      $display("SCAN-SHIFT FAIL");
    else
      $display("SCAN-SHIFT PASS");
    $finish;
  end

endmodule
