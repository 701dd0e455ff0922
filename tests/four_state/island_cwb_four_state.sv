// Four-state check: no control output is unknown once the resets have acted
`timescale 1ns/1ps
module island_cwb_four_state;

  logic clk_core = 1'b0;
  logic clk_nbr = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_nbr_n = 1'b1;

  always #0.469 clk_core = ~clk_core;
  always #0.938 clk_nbr = ~clk_nbr;
  always #5.0 scan_clk = ~scan_clk;

  logic         n_update_ready;
  logic         n_lookup_ready;
  logic         n_response_valid;
  logic         n_response_hit;
  logic [63:0]  n_response_data;
  logic [7:0]   n_response_mask;
  logic         n_idle;
  logic         half_phase;
  logic         s_fetch_valid;
  logic [23:0]  s_fetch_line;
  logic [5:0]   s_fetch_id;
  logic         s_fill_ready;
  logic         s_write_valid;
  logic [23:0]  s_write_line;
  logic [511:0] s_write_data;
  logic [255:0] w_dfi_out;
  logic [287:0] e_dfi_out;
  logic [15:0]  scan_out;

  island_cwb dut (
    .clk_core         (clk_core),
    .clk_nbr          (clk_nbr),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .rst_nbr_n        (rst_nbr_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0000),
    .scan_out         (scan_out),
    .n_update_valid   (1'b0),
    .n_update_ready   (n_update_ready),
    .n_update_config  (1'b0),
    .n_update_line    (24'h000000),
    .n_update_word    (3'd0),
    .n_update_data    (64'h0),
    .n_update_mask    (8'h00),
    .n_lookup_valid   (1'b0),
    .n_lookup_ready   (n_lookup_ready),
    .n_lookup_line    (24'h000000),
    .n_lookup_word    (3'd0),
    .n_response_valid (n_response_valid),
    .n_response_hit   (n_response_hit),
    .n_response_data  (n_response_data),
    .n_response_mask  (n_response_mask),
    .n_idle           (n_idle),
    .half_phase       (half_phase),
    .s_fetch_valid    (s_fetch_valid),
    .s_fetch_ready    (1'b0),
    .s_fetch_line     (s_fetch_line),
    .s_fetch_id       (s_fetch_id),
    .s_fill_valid     (1'b0),
    .s_fill_ready     (s_fill_ready),
    .s_fill_id        (6'd0),
    .s_fill_data      (512'h0),
    .s_write_valid    (s_write_valid),
    .s_write_ready    (1'b0),
    .s_write_line     (s_write_line),
    .s_write_data     (s_write_data),
    .w_dfi_in         (288'h0),
    .w_dfi_out        (w_dfi_out),
    .e_dfi_in         (256'h0),
    .e_dfi_out        (e_dfi_out)
  );

  // Control outputs, one bit each
  function automatic int unknown_controls();
    logic [10:0] controls;
    int count;
    controls = {n_update_ready, n_lookup_ready, n_response_valid, n_response_hit, n_idle, half_phase,
                s_fetch_valid, s_fill_ready, s_write_valid, ^n_response_mask, ^scan_out};
    count = 0;
    for (int i = 0; i < 11; i++) begin
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1)
        count++;
    end
    return count;
  endfunction

  // Power-up, then both resets at their minimum length
  // The phase register has no reset, so it becomes known only at the entry of a core reset that
  // follows edges with rst_core_n high, as at any power-up with the clocks running first.
  int failures = 0;
  bit skip_reset;

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    repeat (4) @(posedge clk_core);
    #0.2;
    if (!skip_reset) begin
      rst_core_n = 1'b0;
      rst_nbr_n = 1'b0;
    end
    repeat (8) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    rst_nbr_n = 1'b1;

    // From edge j+4 every control output must be known
    repeat (4) @(posedge clk_core);
    repeat (64) begin
      @(posedge clk_core);
      #0.1;
      if (unknown_controls() != 0) begin
        failures++;
        if (failures <= 5)
          $display("unknown control output at %0t ps: ready %b %b, response %b %b, idle %b, half_phase %b, south %b %b %b",
                   $time, n_update_ready, n_lookup_ready, n_response_valid, n_response_hit, n_idle, half_phase,
                   s_fetch_valid, s_fill_ready, s_write_valid);
      end
    end
    if (failures == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", failures);
    $finish;
  end

endmodule
