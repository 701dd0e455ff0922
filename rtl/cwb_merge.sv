// Fill buffer, merge and the two-slot write buffer. A fill is kept only if its entry is in FETCH
// with the fetch already sent, and then asks for the entry's close. A close reserves the next
// slot and records the line, and the line read two edges later is merged there, each byte from
// the buffer where its mask bit is set and from the fill otherwise. Slots leave in close order,
// and a slot stays visible to lookups until its line has been accepted on s_write.
module cwb_merge #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  // fill from the South registers
  input  logic fill_valid,
  output logic fill_ready,
  input  logic [ID_BITS-1:0] fill_id,
  input  logic [511:0] fill_data,

  // fill check and close request
  input  logic [ENTRIES-1:0] fetching,
  input  logic fetch_pending,
  input  logic [ID_BITS-1:0] fetch_id,
  output logic fill_close_request,
  output logic [ID_BITS-1:0] fill_close_index,

  // close, line read and merge
  input  logic close_valid,
  input  logic close_fill,
  input  logic [23:0] reserve_line,
  input  logic merge_valid,
  input  logic merge_fill,
  input  logic [511:0] line_data,
  input  logic [63:0] line_mask,

  // write buffer views
  output logic slot_available,
  output logic [1:0] slot_held,
  output logic [1:0][23:0] slot_line,
  output logic younger_slot,
  output logic [1:0][511:0] slot_data,

  // write to the South registers
  output logic write_valid,
  input  logic write_ready,
  output logic [23:0] write_line,
  output logic [511:0] write_data,
  input  logic south_write_busy,

  output logic empty
);

  localparam int SIZE = 1 << ID_BITS;

  // Fill buffer
  logic fill_held;
  logic fill_checked;
  logic fill_closing;
  logic fill_take;
  logic [7:0] fill_clocks;
  logic [ID_BITS-1:0] fill_index;
  logic [511:0] fill_line;
  logic [SIZE-1:0] fetching_index;
  logic fill_wanted;

  assign fill_ready = ~fill_held & ~reset;
  assign fill_take = fill_valid & fill_ready;

  cwb_clock_gate_bank fill_gates (
    .clock        (clock),
    .enable       (fill_take),
    .test_enable  (test_enable),
    .gated_clocks (fill_clocks)
  );

  always_ff @(posedge fill_clocks[0]) begin
    fill_index <= fill_id;
  end

  for (genvar w = 0; w < 8; w++) begin : fill_word
    always_ff @(posedge fill_clocks[w]) begin
      fill_line[64*w +: 64] <= fill_data[64*w +: 64];
    end
  end

  // A fill for the fetch still waiting to be sent can only be left from before a core reset.
  assign fetching_index = SIZE'(fetching);
  assign fill_wanted = fetching_index[fill_index] & ~(fetch_pending & (fetch_id == fill_index));

  always_ff @(posedge clock) begin
    if (reset) begin
      fill_held <= 1'b0;
      fill_checked <= 1'b0;
      fill_closing <= 1'b0;
    end else if (fill_take) begin
      fill_held <= 1'b1;
      fill_checked <= 1'b0;
      fill_closing <= 1'b0;
    end else if (fill_held & ~fill_checked) begin
      fill_held <= fill_wanted;
      fill_checked <= 1'b1;
    end else if (merge_valid & merge_fill) begin
      fill_held <= 1'b0;
      fill_closing <= 1'b0;
    end else if (close_valid & close_fill) begin
      fill_closing <= 1'b1;
    end
  end

  assign fill_close_request = fill_held & fill_checked & ~fill_closing & ~(close_valid & close_fill);
  assign fill_close_index = fill_index;

  // Slot pointers and states
  logic reserve_slot;
  logic load_slot;
  logic head_slot;
  logic [1:0] slot_loaded;
  logic [1:0] slot_sent;
  logic write_take;
  logic [1:0] slot_done;

  assign write_take = write_valid & write_ready;

  // s_write_valid is the South write register's valid, loaded at the hand-over edge. Once it
  // falls, the partner has taken the line.
  assign slot_done = slot_sent & {2{~south_write_busy}};

  always_ff @(posedge clock) begin
    if (reset) begin
      reserve_slot <= 1'b0;
      load_slot <= 1'b0;
      head_slot <= 1'b0;
      slot_held <= '0;
      slot_loaded <= '0;
      slot_sent <= '0;
    end else begin
      if (close_valid) begin
        reserve_slot <= ~reserve_slot;
        slot_held[reserve_slot] <= 1'b1;
      end
      if (merge_valid) begin
        load_slot <= ~load_slot;
        slot_loaded[load_slot] <= 1'b1;
      end
      if (write_take) begin
        head_slot <= ~head_slot;
        slot_sent[head_slot] <= 1'b1;
      end
      for (int s = 0; s < 2; s++) begin
        if (slot_done[s]) begin
          slot_held[s] <= 1'b0;
          slot_loaded[s] <= 1'b0;
          slot_sent[s] <= 1'b0;
        end
      end
    end
  end

  assign slot_available = ~slot_held[reserve_slot];
  assign younger_slot = ~reserve_slot;

  // Merge under the mask
  logic [511:0] merged;

  for (genvar j = 0; j < 64; j++) begin : merge_byte
    assign merged[8*j +: 8] = line_mask[j] ? line_data[8*j +: 8] : fill_line[8*j +: 8];
  end

  // Slot registers
  for (genvar s = 0; s < 2; s++) begin : slot
    logic line_clock;
    logic [7:0] data_clocks;
    logic [23:0] line;
    logic [511:0] data;

    cwb_clock_gate line_gate (
      .clock       (clock),
      .enable      (close_valid & (reserve_slot == 1'(s))),
      .test_enable (test_enable),
      .gated_clock (line_clock)
    );

    cwb_clock_gate_bank data_gates (
      .clock        (clock),
      .enable       (merge_valid & (load_slot == 1'(s))),
      .test_enable  (test_enable),
      .gated_clocks (data_clocks)
    );

    always_ff @(posedge line_clock) begin
      line <= reserve_line;
    end

    for (genvar w = 0; w < 8; w++) begin : data_word
      always_ff @(posedge data_clocks[w]) begin
        data[64*w +: 64] <= merged[64*w +: 64];
      end
    end

    assign slot_line[s] = line;
    assign slot_data[s] = data;
  end

  // Write port
  // A line is offered only to an empty South write register, so that the register's valid tells
  // when the partner has taken it, and the South skid is not used for writes.
  assign write_valid = slot_loaded[head_slot] & ~(|slot_sent) & ~south_write_busy;
  assign write_line = slot_line[head_slot];
  assign write_data = slot_data[head_slot];

  assign empty = ~|slot_held & ~fill_held;

endmodule
