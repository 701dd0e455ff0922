// Update pipeline after the ingress register: tag search, resolve and the SRAM write stage.
// The search cycle registers the match vector and compares the line with the update now
// resolving, whose tag is written only at the end of that cycle, so that resolve then takes that
// update's entry. A hit counts only on an entry not closed meanwhile, and a miss takes the lowest
// free entry, so updates never stall after acceptance.
module cwb_update_pipe #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,

  // ingress
  input  logic packet_update,
  input  logic packet_flush,
  input  logic [23:0] packet_line,
  input  logic [2:0] packet_word,
  input  logic [63:0] packet_data,
  input  logic [7:0] packet_mask,

  // tag array
  input  logic [ENTRIES-1:0] search_match,
  input  logic [ID_BITS-1:0] free_index,
  input  logic close_valid,
  input  logic [ID_BITS-1:0] close_index,
  input  logic [ENTRIES-1:0] closing,
  output logic allocate_request,
  output logic allocate,
  output logic flush_mark,

  // resolve stage
  output logic resolve_update,
  output logic [23:0] resolve_line,

  // write stage
  output logic write_valid,
  output logic write_allocate,
  output logic [ID_BITS-1:0] write_index,
  output logic [2:0] write_word,
  output logic [63:0] write_data,
  output logic [7:0] write_mask,

  output logic busy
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

  // Search stage
  logic resolve_flush;
  logic resolve_bypass;
  logic [SIZE-1:0] resolve_match;
  logic [2:0] resolve_word;
  logic [63:0] resolve_data;
  logic [7:0] resolve_mask;

  always_ff @(posedge clock) begin
    resolve_update <= packet_update;
    resolve_flush <= packet_flush;
    resolve_match <= SIZE'(search_match);
    resolve_bypass <= resolve_update & (resolve_line == packet_line);
    resolve_line <= packet_line;
    resolve_word <= packet_word;
    resolve_data <= packet_data;
    resolve_mask <= packet_mask;
  end

  // Resolve
  // The match vector left out entries closing in the search cycle. An entry closing now is
  // dropped here, by index for the bypass and by its closing bit otherwise.
  logic [SIZE-1:0] closing_index;
  logic bypass_live;
  logic match_live;
  logic hit;
  logic [ID_BITS-1:0] candidate;

  assign bypass_live = ~(close_valid & (close_index == write_index));
  assign closing_index = SIZE'(closing);
  assign match_live = |(resolve_match & ~closing_index);
  assign hit = resolve_bypass ? bypass_live : match_live;
  assign candidate = resolve_bypass ? write_index : encode(resolve_match);

  assign allocate_request = resolve_update;
  assign allocate = resolve_update & ~hit;
  assign flush_mark = resolve_flush;

  // Write stage
  always_ff @(posedge clock) begin
    write_valid <= resolve_update;
    write_allocate <= ~hit;
    write_index <= hit ? candidate : free_index;
    write_word <= resolve_word;
    write_data <= resolve_data;
    write_mask <= resolve_mask;
  end

  assign busy = resolve_update | resolve_flush | write_valid;

endmodule
