// Lookup pipeline: accept at edge t, tag and write-buffer search in t+1, SRAM read in t+2,
// overlay in t+3 and the response on the ports at edge t+4. The update accepted at t-1 resolves in
// t+1 and writes its SRAM row at the read edge, so it is found by line compare in t+1 and every
// bit it writes in the lookup's entry is forwarded, the whole mask row for an allocating write.
module cwb_lookup_pipe #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic reset,

  input  logic n_lookup_valid,
  input  logic n_lookup_ready,
  input  logic [23:0] n_lookup_line,
  input  logic [2:0] n_lookup_word,
  output logic n_response_valid,
  output logic n_response_hit,
  output logic [63:0] n_response_data,
  output logic [7:0] n_response_mask,
  output logic accepted,

  // tag array lookup port
  output logic [23:0] search_line,
  input  logic [ENTRIES-1:0] search_match,

  // update pipeline
  input  logic resolve_update,
  input  logic [23:0] resolve_line,
  input  logic write_allocate,
  input  logic [ID_BITS-1:0] write_index,
  input  logic [2:0] write_word,
  input  logic [63:0] write_data,
  input  logic [7:0] write_mask,

  // write buffer
  input  logic [1:0] slot_held,
  input  logic [1:0][23:0] slot_line,
  input  logic younger_slot,
  input  logic [1:0][511:0] slot_data,

  // line store
  output logic read_valid,
  output logic [ID_BITS-1:0] read_index,
  output logic [2:0] read_word,
  input  logic [511:0] line_data,
  input  logic [63:0] line_mask
);

  localparam int SIZE = 1 << ID_BITS;

  // Index of a one-hot vector, each bit an OR over the entries that have it
  function automatic logic [ID_BITS-1:0] encode(input logic [SIZE-1:0] onehot);
    logic [SIZE-1:0] select;
    for (int position = 0; position < ID_BITS; position++) begin
      for (int k = 0; k < SIZE; k++)
        select[k] = ((k >> position) & 1) == 1;
      encode[position] = |(onehot & select);
    end
  endfunction

  // Accept
  logic accept_valid;
  logic [2:0] accept_word;

  assign accepted = n_lookup_valid & n_lookup_ready;

  always_ff @(posedge clock) begin
    if (reset)
      accept_valid <= 1'b0;
    else
      accept_valid <= accepted;
  end

  always_ff @(posedge clock) begin
    search_line <= n_lookup_line;
    accept_word <= n_lookup_word;
  end

  // Search
  logic bypass;
  logic [1:0] slot_match;
  logic slot_select;

  assign bypass = resolve_update & (resolve_line == search_line);

  for (genvar s = 0; s < 2; s++) begin : slot_compare
    assign slot_match[s] = slot_held[s] & (slot_line[s] == search_line);
  end

  // A slot reserved after this cycle is never overlaid, because its line read may come too late.
  assign slot_select = (&slot_match) ? younger_slot : slot_match[1];

  logic found_valid;
  logic found_bypass;
  logic found_slot;
  logic found_slot_select;
  logic [SIZE-1:0] found_match;
  logic [2:0] found_word;

  always_ff @(posedge clock) begin
    found_valid <= accept_valid;
    found_bypass <= bypass;
    found_slot <= |slot_match;
    found_slot_select <= slot_select;
    found_match <= SIZE'(search_match);
    found_word <= accept_word;
  end

  // Read and forward
  logic found_entry;
  logic same_entry;
  logic same_word;

  assign found_entry = found_bypass | (|found_match);
  assign read_valid = found_valid & found_entry;
  assign read_index = found_bypass ? write_index : encode(found_match);
  assign read_word = found_word;

  // The update writing at the read edge is the one compared in the search cycle, so it writes the
  // lookup's entry exactly when that compare matched.
  assign same_entry = found_bypass;
  assign same_word = same_entry & (write_word == found_word);

  logic overlay_valid;
  logic overlay_entry;
  logic overlay_slot;
  logic overlay_slot_select;
  logic overlay_row_forward;
  logic [7:0] overlay_byte_forward;
  logic [63:0] overlay_forward_data;
  logic [2:0] overlay_word;

  always_ff @(posedge clock) begin
    overlay_valid <= found_valid;
    overlay_entry <= found_entry;
    overlay_slot <= found_slot;
    overlay_slot_select <= found_slot_select;
    overlay_row_forward <= same_entry & write_allocate;
    overlay_byte_forward <= same_word ? write_mask : 8'h00;
    overlay_forward_data <= write_data;
    overlay_word <= found_word;
  end

  // Overlay
  logic [63:0] stored_word;
  logic [7:0] stored_mask;
  logic [511:0] buffered_line;
  logic [63:0] buffered_word;
  logic [7:0] entry_mask;
  logic [63:0] result_data;
  logic [7:0] result_mask;

  assign stored_word = line_data[64*overlay_word +: 64];
  assign stored_mask = line_mask[8*overlay_word +: 8];
  assign buffered_line = slot_data[overlay_slot_select];
  assign buffered_word = buffered_line[64*overlay_word +: 64];

  assign entry_mask = overlay_row_forward ? overlay_byte_forward : (stored_mask | overlay_byte_forward);

  for (genvar b = 0; b < 8; b++) begin : overlay_byte
    logic from_entry;
    logic [7:0] entry_byte;

    assign from_entry = overlay_entry & entry_mask[b];
    assign entry_byte = overlay_byte_forward[b] ? overlay_forward_data[8*b +: 8] : stored_word[8*b +: 8];
    assign result_mask[b] = overlay_valid & (from_entry | overlay_slot);
    assign result_data[8*b +: 8] = ~overlay_valid ? 8'h00 : from_entry ? entry_byte : overlay_slot ? buffered_word[8*b +: 8] : 8'h00;
  end

  // Response
  logic response_valid;
  logic response_hit;
  logic [63:0] response_data;
  logic [7:0] response_mask;

  always_ff @(posedge clock) begin
    response_valid <= overlay_valid;
    response_hit <= overlay_valid & (overlay_entry | overlay_slot);
    response_data <= result_data;
    response_mask <= result_mask;
  end

  // The ports also drop at the first edge of a core reset.
  assign n_response_valid = response_valid & ~reset;
  assign n_response_hit = response_hit & ~reset;
  assign n_response_data = response_data & {64{~reset}};
  assign n_response_mask = response_mask & {8{~reset}};

endmodule
