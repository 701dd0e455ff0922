// South port registers. Every South output comes straight from a clk_half register, every South
// input goes only into clk_half registers, and the fetch and fill directions each have a port
// register and a skid register, so one transfer per clk_half cycle is kept up although each
// side's ready is a register. The write buffer offers a line only to an empty write register, so
// writes need no skid. The core-side ready and fill valid are clk_core registers that are high
// only in cycles ending on a clk_half edge, and a fetch is not presented while a taken write of
// its line waits on s_write.
module cwb_south #(
  parameter int ID_BITS = 6
) (
  input  logic               core_clock,
  input  logic               half_clock,
  input  logic               core_reset,
  input  logic               core_reset_soon,
  input  logic               half_phase,
  input  logic               test_enable,

  input  logic               fetch_valid,
  output logic               fetch_ready,
  input  logic [23:0]        fetch_line,
  input  logic [ID_BITS-1:0] fetch_id,
  input  logic               update_write,
  input  logic [ID_BITS-1:0] update_index,
  output logic               skid_cancel,
  output logic [ID_BITS-1:0] skid_cancel_index,

  output logic               fill_valid,
  input  logic               fill_ready,
  output logic [ID_BITS-1:0] fill_id,
  output logic [511:0]       fill_data,

  input  logic               write_valid,
  output logic               write_ready,
  input  logic [23:0]        write_line,
  input  logic [511:0]       write_data,

  output logic               s_fetch_valid,
  input  logic               s_fetch_ready,
  output logic [23:0]        s_fetch_line,
  output logic [ID_BITS-1:0] s_fetch_id,

  input  logic               s_fill_valid,
  output logic               s_fill_ready,
  input  logic [ID_BITS-1:0] s_fill_id,
  input  logic [511:0]       s_fill_data,

  output logic               s_write_valid,
  input  logic               s_write_ready,
  output logic [23:0]        s_write_line,
  output logic [511:0]       s_write_data
);

  // Core-side transfers
  logic fetch_take;
  logic write_take;
  logic fill_given;

  assign fetch_take = fetch_valid & fetch_ready;
  assign write_take = write_valid & write_ready;
  assign fill_given = fill_valid & fill_ready;

  // Write port
  logic [7:0] write_clocks;

  cwb_clock_gate_bank write_gates (
    .clock        (half_clock),
    .enable       (write_take),
    .test_enable  (test_enable),
    .gated_clocks (write_clocks)
  );

  always_ff @(posedge half_clock) begin
    if (core_reset_soon) begin
      s_write_valid <= 1'b0;
    end else begin
      s_write_valid <= write_take | (s_write_valid & ~s_write_ready);
    end
  end

  always_ff @(posedge write_clocks[0]) begin
    s_write_line <= write_line;
  end

  for (genvar w = 0; w < 8; w++) begin : write_word
    always_ff @(posedge write_clocks[w]) begin
      s_write_data[64*w +: 64] <= write_data[64*w +: 64];
    end
  end

  // Fetch ordering against taken writes
  logic               fetch_skid_valid;
  logic [23:0]        fetch_skid_line;
  logic [ID_BITS-1:0] fetch_skid_id;
  logic               fetch_skid_live;
  logic               fetch_offered;
  logic [23:0]        fetch_offered_line;
  logic [ID_BITS-1:0] fetch_offered_id;
  logic               fetch_behind_port;
  logic               fetch_behind_take;
  logic               fetch_held;

  // A skid fetch whose entry has been written since it was taken is dropped at the next clk_half
  // edge, and the tag array sends the entry back to OPEN at the same edge. half_phase marks the
  // clk_core cycle that ends on that edge. The fetch register has already dropped a fetch written
  // before it was taken.
  logic skid_written;

  always_ff @(posedge core_clock) begin
    if (fetch_take)
      skid_written <= update_write & (update_index == fetch_id);
    else if (update_write & (update_index == fetch_skid_id))
      skid_written <= 1'b1;
  end

  assign fetch_skid_live = fetch_skid_valid & ~skid_written;
  assign skid_cancel = half_phase & fetch_skid_valid & skid_written;
  assign skid_cancel_index = fetch_skid_id;

  assign fetch_offered = fetch_skid_live | fetch_take;
  assign fetch_offered_line = fetch_skid_valid ? fetch_skid_line : fetch_line;
  assign fetch_offered_id = fetch_skid_valid ? fetch_skid_id : fetch_id;

  assign fetch_behind_port = s_write_valid & (s_write_line == fetch_offered_line);
  assign fetch_behind_take = write_take & (write_line == fetch_offered_line);
  assign fetch_held = (fetch_behind_port & ~s_write_ready) | fetch_behind_take;

  // Fetch port and skid
  logic fetch_port_free;
  logic fetch_port_load;

  assign fetch_port_free = ~s_fetch_valid | s_fetch_ready;
  assign fetch_port_load = fetch_port_free & fetch_offered & ~fetch_held;

  always_ff @(posedge half_clock) begin
    if (core_reset_soon) begin
      s_fetch_valid <= 1'b0;
      fetch_skid_valid <= 1'b0;
    end else begin
      s_fetch_valid <= fetch_port_load | ~fetch_port_free;
      fetch_skid_valid <= fetch_offered & ~fetch_port_load;
    end
  end

  always_ff @(posedge half_clock) begin
    if (fetch_port_load) begin
      s_fetch_line <= fetch_offered_line;
      s_fetch_id <= fetch_offered_id;
    end
    if (fetch_take) begin
      fetch_skid_line <= fetch_line;
      fetch_skid_id <= fetch_id;
    end
  end

  // Fill hold and skid
  logic               fill_hold_valid;
  logic               fill_skid_valid;
  logic [ID_BITS-1:0] fill_skid_id;
  logic [511:0]       fill_skid_data;
  logic               fill_arrival;
  logic               fill_hold_free;
  logic               fill_skid_next;

  assign fill_arrival = s_fill_valid & s_fill_ready;
  assign fill_hold_free = ~fill_hold_valid | fill_given;
  assign fill_skid_next = fill_hold_free ? fill_skid_valid & fill_arrival : fill_skid_valid | fill_arrival;

  // s_fill_ready promises room at the next clk_half edge, which an empty skid always has. It was
  // loaded before the synchronized reset was known, so it can still be high at the first clk_half
  // edge in reset. The hold and skid then take that fill normally and drop it at the next edge.
  always_ff @(posedge half_clock) begin
    if (core_reset_soon & ~s_fill_ready) begin
      fill_hold_valid <= 1'b0;
      fill_skid_valid <= 1'b0;
    end else begin
      fill_hold_valid <= ~fill_hold_free | fill_skid_valid | fill_arrival;
      fill_skid_valid <= fill_skid_next;
    end
    s_fill_ready <= ~core_reset_soon & ~fill_skid_next;
  end

  logic [7:0] fill_hold_clocks;
  logic [7:0] fill_skid_clocks;
  logic fill_hold_load;
  logic fill_skid_load;

  // Each register loads only a fill that it will hold. Loaded whenever they had room, both stayed
  // clocked through every idle clk_half cycle, 1,036 flops in all.
  assign fill_hold_load = fill_hold_free & (fill_skid_valid | fill_arrival);
  assign fill_skid_load = fill_arrival & (fill_hold_free | ~fill_skid_valid);

  cwb_clock_gate_bank fill_hold_gates (
    .clock        (half_clock),
    .enable       (fill_hold_load),
    .test_enable  (test_enable),
    .gated_clocks (fill_hold_clocks)
  );

  cwb_clock_gate_bank fill_skid_gates (
    .clock        (half_clock),
    .enable       (fill_skid_load),
    .test_enable  (test_enable),
    .gated_clocks (fill_skid_clocks)
  );

  always_ff @(posedge fill_hold_clocks[0]) begin
    fill_id <= fill_skid_valid ? fill_skid_id : s_fill_id;
  end

  always_ff @(posedge fill_skid_clocks[0]) begin
    fill_skid_id <= s_fill_id;
  end

  for (genvar w = 0; w < 8; w++) begin : fill_word
    always_ff @(posedge fill_hold_clocks[w]) begin
      fill_data[64*w +: 64] <= fill_skid_valid ? fill_skid_data[64*w +: 64] : s_fill_data[64*w +: 64];
    end

    always_ff @(posedge fill_skid_clocks[w]) begin
      fill_skid_data[64*w +: 64] <= s_fill_data[64*w +: 64];
    end
  end

  // Core-side handshake registers
  // ~half_phase predicts a cycle that ends on a clk_half edge. It is wrong only for the stretched
  // cycle at the start of a core reset, when these registers are already held low.
  always_ff @(posedge core_clock) begin
    if (core_reset) begin
      fetch_ready <= 1'b0;
      write_ready <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      fetch_ready <= ~half_phase & ~fetch_skid_valid;
      write_ready <= ~half_phase & ~s_write_valid;
      fill_valid <= ~half_phase & fill_hold_valid;
    end
  end

endmodule
