// Fills offered at every clk_half edge through core resets in both phases. A fill transferred at an
// edge must be held in the fill hold register after it, also at the first clk_half edge in reset.
`timescale 1ns/1ps
module reset_fill_bench;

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
  logic [5:0]   fill_id = 6'd0;
  logic [63:0]  fill_word = 64'h0;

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
    .s_fill_valid     (1'b1),
    .s_fill_ready     (s_fill_ready),
    .s_fill_id        (fill_id),
    .s_fill_data      ({8{fill_word}}),
    .s_write_valid    (s_write_valid),
    .s_write_ready    (1'b1),
    .s_write_line     (s_write_line),
    .s_write_data     (s_write_data),
    .w_dfi_in         (288'h0),
    .w_dfi_out        (w_dfi_out),
    .e_dfi_in         (256'h0),
    .e_dfi_out        (e_dfi_out)
  );

  // Core reset edges, counted as in the interface: k is the first edge with rst_core_n sampled low
  int edge_number = 0;
  int core_k = -100;
  bit previous_reset_n = 1'b1;

  always @(posedge clk_core) begin
    edge_number++;
    if (!rst_core_n && previous_reset_n)
      core_k = edge_number;
    previous_reset_n = rst_core_n;
  end

  // Transfers at clk_half edges
  int transfers = 0;
  int lost = 0;
  int entry_transfers[2:3];

  always @(posedge dut.half_clock) begin
    if (s_fill_ready) begin
      transfers++;
      if (edge_number - core_k == 2 || edge_number - core_k == 3)
        entry_transfers[edge_number - core_k]++;
      #0.1;
      if (dut.south.fill_hold_valid !== 1'b1) begin
        lost++;
        if (lost <= 5)
          $display("fill transferred at edge %0d (core reset from edge %0d) is not in the fill hold register", edge_number, core_k);
      end
    end
    #0.2;
    fill_id <= fill_id + 6'd1;
    fill_word <= {$random, $random};
  end

  // Resets of 8 edges, each entered one edge later than the last, so both clk_half phases occur
  initial begin
    entry_transfers[2] = 0;
    entry_transfers[3] = 0;
    repeat (4) @(posedge clk_core);
    for (int round = 0; round < 8; round++) begin
      #0.2;
      rst_core_n = 1'b0;
      rst_nbr_n = 1'b0;
      repeat (8) @(posedge clk_core);
      #0.2;
      rst_core_n = 1'b1;
      rst_nbr_n = 1'b1;
      repeat (20 + round) @(posedge clk_core);
    end
    $display("%0d fills transferred, %0d at edge k + 2 and %0d at edge k + 3", transfers, entry_transfers[2], entry_transfers[3]);
    if (entry_transfers[2] == 0 || entry_transfers[3] == 0)
      $display("RESET-FILL FAIL: no fill transferred at the first clk_half edge of a reset in one of the phases");
    else if (lost != 0)
      $display("RESET-FILL FAIL: %0d fills transferred at an edge that reset the fill registers", lost);
    else
      $display("RESET-FILL PASS");
    $finish;
  end

endmodule
