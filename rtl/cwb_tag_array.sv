// Tags, states, full flags, idle counts and flush marks of every entry, with the update and lookup
// search ports, which give a match vector each. Entry states change on registered events from the
// eviction unit and on the allocation decided in the update resolve cycle. A closing entry stops
// matching updates in the cycle before it turns CLOSED, so that they allocate a new entry. Partial
// updates of one word in a row are ORed into its full flag. An entry with nine updates or more and a
// partial one since its last mask-row check asks for a check, which sets the flags of the words
// that it finds full.
module cwb_tag_array #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic reset,
  input  logic test_enable,

  // search ports
  input  logic [23:0] update_line,
  output logic [ENTRIES-1:0] update_match,
  input  logic [23:0] lookup_line,
  output logic [ENTRIES-1:0] lookup_match,

  // allocation
  input  logic allocate_request,
  input  logic allocate,
  input  logic [23:0] allocate_line,
  output logic [ID_BITS-1:0] free_index,
  output logic [ID_BITS:0] free_count_next,
  output logic [ID_BITS:0] open_count,
  output logic [ID_BITS:0] full_count,
  output logic all_free,

  // write stage
  input  logic write_valid,
  input  logic write_allocate,
  input  logic [ID_BITS-1:0] write_index,
  input  logic [2:0] write_word,
  input  logic [7:0] write_mask,

  input  logic flush_mark,

  // mask-row checks
  output logic [ENTRIES-1:0] check_flags,
  output logic check_request_valid,
  output logic [ID_BITS-1:0] check_request_index,
  input  logic check_done,
  input  logic [ID_BITS-1:0] check_done_index,
  input  logic [7:0] check_words_full,

  // eviction events
  input  logic fetch_victim,
  input  logic [ID_BITS-1:0] fetch_victim_index,
  input  logic fetch_follow,
  input  logic [ID_BITS-1:0] fetch_follow_index,
  input  logic fetch_cancel,
  input  logic [ID_BITS-1:0] fetch_cancel_index,
  input  logic skid_cancel,
  input  logic [ID_BITS-1:0] skid_cancel_index,
  input  logic close_valid,
  input  logic [ID_BITS-1:0] close_index,
  output logic [ENTRIES-1:0] closing,
  input  logic release_valid,
  input  logic [ID_BITS-1:0] release_index,

  // eviction views
  output logic [ENTRIES-1:0] victim_candidate,
  output logic [ENTRIES-1:0][12:0] victim_key,
  output logic full_close_valid,
  output logic [ID_BITS-1:0] full_close_index,
  output logic [ENTRIES-1:0] fetching,
  input  logic [ID_BITS-1:0] read_index,
  output logic [23:0] read_tag
);

  localparam int SIZE = 1 << ID_BITS;
  localparam int IDLE_BITS = 12;

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] OPEN = 2'd1;
  localparam logic [1:0] FETCH = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;

  // Prefix OR of the lower bits in ID_BITS levels, then the lowest set bit alone
  function automatic logic [SIZE-1:0] lowest_onehot(input logic [SIZE-1:0] vector);
    logic [SIZE-1:0] below;
    below = vector << 1;
    for (int level = 0; level < ID_BITS; level++)
      below = below | (below << (1 << level));
    return vector & ~below;
  endfunction

  // Index of the lowest set bit, by a tree of halves, each taking its lower half if that has one
  function automatic logic [ID_BITS-1:0] lowest_index(input logic [SIZE-1:0] vector);
    logic [SIZE-1:0] found;
    logic [SIZE-1:0][ID_BITS-1:0] offset;
    found = vector;
    offset = '0;
    for (int level = 0; level < ID_BITS; level++) begin
      for (int node = 0; node < (SIZE >> (level + 1)); node++) begin
        offset[node] = found[2*node] ? offset[2*node] : (offset[2*node+1] | ID_BITS'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return offset[0];
  endfunction

  // Entries
  logic [SIZE-1:0] free_vector;
  logic [ENTRIES-1:0] free_onehot;
  logic [SIZE-1:0] full_closable;
  logic [SIZE-1:0] checkable;
  logic [SIZE-1:0] requested;
  logic [SIZE-1:0] open_vector;
  logic write_partial;
  logic [ENTRIES-1:0][23:0] tags;

  if (SIZE > ENTRIES) begin : unused_indices
    assign free_vector[SIZE-1:ENTRIES] = '0;
    assign full_closable[SIZE-1:ENTRIES] = '0;
    assign checkable[SIZE-1:ENTRIES] = '0;
    assign requested[SIZE-1:ENTRIES] = '0;
    assign open_vector[SIZE-1:ENTRIES] = '0;
  end

  assign free_onehot = ENTRIES'(lowest_onehot(free_vector));
  assign write_partial = (|write_mask) & ~(&write_mask);

  // Runs of updates to one word
  // A run ends at an update to another entry or word, or at an allocating update.
  logic run_valid;
  logic [ID_BITS-1:0] run_index;
  logic [2:0] run_word;
  logic [7:0] run_mask;
  logic run_prior;
  logic run_continues;
  logic [7:0] run_mask_next;
  logic run_full;
  logic run_request;

  assign run_continues = run_valid & ~write_allocate & (write_index == run_index) & (write_word == run_word);
  assign run_mask_next = (run_continues ? run_mask : 8'h00) | write_mask;
  assign run_full = &run_mask_next;
  assign run_request = run_continues ? run_prior : requested[write_index];

  always_ff @(posedge clock) begin
    if (reset)
      run_valid <= 1'b0;
    else if (write_valid)
      run_valid <= 1'b1;
    else if (release_valid & (release_index == run_index))
      run_valid <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (write_valid) begin
      run_index <= write_index;
      run_word <= write_word;
      run_mask <= run_mask_next;
      run_prior <= run_request;
    end
  end

  for (genvar k = 0; k < ENTRIES; k++) begin : entry
    logic [1:0] state;
    logic [23:0] tag;
    logic [7:0] full;
    logic [IDLE_BITS-1:0] idle;
    logic mark;
    logic check;
    logic [3:0] writes;
    logic enough_writes;
    logic check_ending;
    logic tag_clock;
    logic is_free;
    logic is_open;
    logic in_use;
    logic line_full;
    logic releasing;
    logic fetch_starting;
    logic cancelling;
    logic written;

    assign is_free = state == FREE;
    assign is_open = state == OPEN;
    assign in_use = is_open | (state == FETCH);
    assign line_full = &full;
    assign closing[k] = close_valid & (close_index == ID_BITS'(k));
    assign releasing = release_valid & (release_index == ID_BITS'(k));
    assign fetch_starting = (fetch_victim & (fetch_victim_index == ID_BITS'(k)))
                          | (fetch_follow & (fetch_follow_index == ID_BITS'(k)));
    assign cancelling = (fetch_cancel & (fetch_cancel_index == ID_BITS'(k)))
                      | (skid_cancel & (skid_cancel_index == ID_BITS'(k)));
    assign written = write_valid & (write_index == ID_BITS'(k));
    assign check_ending = check_done & (check_done_index == ID_BITS'(k));

    // The lowest free entry takes the resolving update's line whether or not the update
    // allocates, which keeps the hit decision off the clock gate's enable. A free entry's tag
    // is never matched.
    cwb_clock_gate tag_gate (
      .clock       (clock),
      .enable      (allocate_request & free_onehot[k]),
      .test_enable (test_enable),
      .gated_clock (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= allocate_line;
    end

    // State
    always_ff @(posedge clock) begin
      if (reset | releasing)
        state <= FREE;
      else if (closing[k])
        state <= CLOSED;
      else if (fetch_starting)
        state <= FETCH;
      else if (cancelling)
        state <= OPEN;
      else if (allocate & free_onehot[k])
        state <= OPEN;
    end

    // Full flags, check request, update count, idle count and flush mark, cleared while the
    // entry is free. A run that fills its word puts the request back as it was before the run.
    assign enough_writes = writes == 4'd9;

    always_ff @(posedge clock) begin
      if (is_free) begin
        full <= '0;
        check <= 1'b0;
        writes <= '0;
        idle <= '0;
        mark <= 1'b0;
      end else begin
        full <= full | ({8{written & run_full}} & (8'b1 << write_word)) | ({8{check_ending}} & check_words_full);
        if (written & write_partial)
          check <= ~run_full | run_request;
        else if (check_ending)
          check <= 1'b0;
        if (written & ~enough_writes)
          writes <= writes + 4'd1;
        if (written)
          idle <= '0;
        else if (~&idle)
          idle <= idle + 1'b1;
        if (flush_mark)
          mark <= 1'b1;
      end
    end

    // Views
    assign free_vector[k] = is_free;
    assign update_match[k] = in_use & ~closing[k] & (tag == update_line);
    assign lookup_match[k] = in_use & (tag == lookup_line);
    assign victim_candidate[k] = is_open & ~line_full;
    assign victim_key[k] = {mark, idle};
    assign full_closable[k] = is_open & line_full & ~closing[k];
    // A line with a partial word needs nine updates or more to be full.
    assign requested[k] = check;
    assign check_flags[k] = check & enough_writes;
    assign checkable[k] = is_open & check_flags[k] & ~line_full & (idle >= IDLE_BITS'(4));
    assign fetching[k] = state == FETCH;
    assign open_vector[k] = is_open;
    assign tags[k] = tag;
  end

  // Allocation
  // The index comes from its own tree beside the one-hot, so that neither waits for the other.
  assign free_index = lowest_index(free_vector);
  assign all_free = &free_vector[ENTRIES-1:0];

  // Full lines to close
  assign full_close_valid = |full_closable;
  assign full_close_index = lowest_index(full_closable);

  always_ff @(posedge clock) begin
    full_count <= (ID_BITS+1)'($countones(full_closable));
  end

  // Mask-row checks, of entries with no update for four cycles
  assign check_request_valid = |checkable;
  assign check_request_index = lowest_index(checkable);

  // Tag read port
  assign read_tag = tags[read_index];

  // Entry counts
  // Allocations, fetch starts and fetch cancels are counted one edge late, from registered copies, and a close
  // when the entry turns CLOSED.
  logic [ID_BITS:0] free_count;
  logic allocated;
  logic fetch_started;
  logic [1:0] fetch_cancelled;
  logic open_closing;

  assign open_closing = close_valid & open_vector[close_index];

  always_ff @(posedge clock) begin
    allocated <= allocate;
    fetch_started <= fetch_victim | fetch_follow;
    fetch_cancelled <= 2'(fetch_cancel) + 2'(skid_cancel);
  end

  assign free_count_next = free_count + (ID_BITS+1)'(release_valid) - (ID_BITS+1)'(allocated);

  always_ff @(posedge clock) begin
    if (reset) begin
      free_count <= (ID_BITS+1)'(ENTRIES);
      open_count <= '0;
    end else begin
      free_count <= free_count_next;
      open_count <= open_count + (ID_BITS+1)'(allocated) + (ID_BITS+1)'(fetch_cancelled)
                    - (ID_BITS+1)'(fetch_started) - (ID_BITS+1)'(open_closing);
    end
  end

endmodule
