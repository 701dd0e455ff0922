// Victim choice, fetch issue, close, mask-row checks, line read and the SRAM read-port arbiter.
// The oldest partial OPEN entry is found by a pipelined tree over the idle counts, with
// flush-marked entries first, and goes to FETCH when the buffer is under pressure. Full lines and fetched lines with their fill are closed, and mask rows checked, at
// an edge with no lookup accepted, which leaves the read port free two edges later. A close or
// check that has waited four cycles drops n_lookup_ready once.
module cwb_evict #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic reset,

  // lookup handshake
  input  logic lookup_accepted,
  output logic n_lookup_ready,

  // tag array views
  input  logic [ENTRIES-1:0] victim_candidate,
  input  logic [ENTRIES-1:0][12:0] victim_key,
  input  logic full_close_valid,
  input  logic [ENTRIES-1:0] check_flags,
  input  logic check_request_valid,
  input  logic [ID_BITS-1:0] check_request_index,
  input  logic [ID_BITS-1:0] full_close_index,
  input  logic [ID_BITS:0] open_count,
  input  logic [ID_BITS:0] full_count,
  input  logic write_valid,
  input  logic [ID_BITS-1:0] write_index,
  input  logic [2:0] write_word,
  input  logic [7:0] write_mask,

  // tag array events
  output logic fetch_victim,
  output logic [ID_BITS-1:0] fetch_victim_index,
  output logic fetch_follow,
  output logic [ID_BITS-1:0] fetch_follow_index,
  output logic fetch_cancel,
  output logic [ID_BITS-1:0] fetch_cancel_index,
  input  logic skid_cancel,
  output logic close_valid,
  output logic close_fill,
  output logic [ID_BITS-1:0] close_index,
  output logic release_valid,
  output logic [ID_BITS-1:0] release_index,
  output logic check_done,
  output logic [ID_BITS-1:0] check_index,
  output logic [7:0] check_words_full,
  output logic [ID_BITS-1:0] tag_read_index,
  input  logic [23:0] tag_read,

  // configuration
  input  logic [6:0] watermark_threshold,
  input  logic [7:0] timeout,

  // merge
  input  logic fill_close_request,
  input  logic [ID_BITS-1:0] fill_close_index,
  input  logic slot_available,
  input  logic [1:0] slot_held,
  input  logic [1:0][23:0] slot_line,
  output logic merge_valid,
  output logic merge_fill,

  // SRAM read port
  input  logic lookup_read_valid,
  input  logic [ID_BITS-1:0] lookup_read_index,
  input  logic [2:0] lookup_read_word,
  input  logic [63:0] line_mask,
  output logic [ID_BITS-1:0] read_address,
  output logic [7:0] read_data_enable,
  output logic read_mask_enable,

  // fetch to the South registers
  output logic fetch_valid,
  input  logic fetch_ready,
  output logic [23:0] fetch_line,
  output logic [ID_BITS-1:0] fetch_id,
  output logic fetch_pending,

  // idle status
  input  logic all_free,
  input  logic merge_empty,
  input  logic pipeline_busy,
  input  logic update_accepted,
  output logic n_idle
);

  localparam int SIZE = 1 << ID_BITS;
  localparam int STAGES = (ID_BITS + 1) / 2;
  localparam int LEAF_BITS = 2 * STAGES;
  localparam int LEAVES = 1 << LEAF_BITS;
  localparam logic [8:0] FETCH_GUARD = 9'd272;

  function automatic logic older(input logic first_valid, input logic [12:0] first_key, input logic second_valid, input logic [12:0] second_key);
    return first_valid & (~second_valid | (first_key >= second_key));
  endfunction

  // Victim tree
  // Each stage picks the oldest of four by comparing all six pairs at once, so that a stage is
  // one compare deep. A key is {flush mark, idle count}, and on equal keys the lower index wins.
  for (genvar s = 0; s <= STAGES; s++) begin : level
    localparam int COUNT = LEAVES >> (2 * s);

    logic [COUNT-1:0] valid;
    logic [COUNT-1:0][12:0] key;
    logic [COUNT-1:0] flag;
    logic [COUNT-1:0][LEAF_BITS-1:0] index;

    if (s == 0) begin : leaves
      for (genvar k = 0; k < COUNT; k++) begin : leaf
        if (k < ENTRIES) begin : used
          assign valid[k] = victim_candidate[k];
          assign key[k] = victim_key[k];
          assign flag[k] = check_flags[k];
        end else begin : unused
          assign valid[k] = 1'b0;
          assign key[k] = '0;
          assign flag[k] = 1'b0;
        end
        assign index[k] = LEAF_BITS'(k);
      end
    end else begin : stage
      for (genvar g = 0; g < COUNT; g++) begin : group
        logic [3:0] in_valid;
        logic [3:0][12:0] in_key;
        logic [3:0] in_flag;
        logic [3:0][LEAF_BITS-1:0] in_index;
        logic [3:0][3:0] beats;
        logic [3:0] winner;
        logic [12:0] winner_key;
        logic winner_flag;
        logic [LEAF_BITS-1:0] winner_index;

        assign in_valid = level[s-1].valid[4*g +: 4];
        assign in_key = level[s-1].key[4*g +: 4];
        assign in_flag = level[s-1].flag[4*g +: 4];
        assign in_index = level[s-1].index[4*g +: 4];

        for (genvar i = 0; i < 4; i++) begin : first
          for (genvar j = 0; j < 4; j++) begin : second
            if (i < j) begin : compare
              assign beats[i][j] = older(in_valid[i], in_key[i], in_valid[j], in_key[j]);
            end else if (i > j) begin : mirror
              assign beats[i][j] = in_valid[i] & ~beats[j][i];
            end else begin : self
              assign beats[i][j] = 1'b1;
            end
          end
          assign winner[i] = &beats[i];
        end

        always_comb begin
          winner_key = '0;
          winner_flag = 1'b0;
          winner_index = '0;
          for (int i = 0; i < 4; i++) begin
            winner_key = winner_key | ({13{winner[i]}} & in_key[i]);
            winner_flag = winner_flag | (winner[i] & in_flag[i]);
            winner_index = winner_index | ({LEAF_BITS{winner[i]}} & in_index[i]);
          end
        end

        always_ff @(posedge clock) begin
          valid[g] <= |in_valid;
          key[g] <= winner_key;
          flag[g] <= winner_flag;
          index[g] <= winner_index;
        end
      end
    end
  end

  logic victim_valid;
  logic [12:0] victim_age;
  logic [ID_BITS-1:0] victim_index;

  assign victim_valid = level[STAGES].valid[0];
  assign victim_age = level[STAGES].key[0];
  assign victim_index = ID_BITS'(level[STAGES].index[0]);

  // The tree's answer is STAGES cycles old, and an update to the victim since then makes it
  // young. The writes of those cycles are kept and compared, and the write of this cycle too.
  logic [STAGES-1:0] history_valid;
  logic [STAGES-1:0][ID_BITS-1:0] history_index;
  logic [STAGES:0] touched;

  always_ff @(posedge clock) begin
    history_valid <= STAGES'({history_valid, write_valid});
    history_index <= (STAGES*ID_BITS)'({history_index, write_index});
  end

  for (genvar h = 0; h < STAGES; h++) begin : history
    assign touched[h] = history_valid[h] & (history_index[h] == victim_index);
  end

  assign touched[STAGES] = write_valid & (write_index == victim_index);

  // Fetch decision
  // The watermark term is registered from registered counts, so it is two edges late. A fetch
  // start holds off the next choice for three edges, which covers that.
  logic [SIZE-1:0] candidate_index;
  logic victim_live;
  logic timeout_expired;
  logic watermark_reached;
  logic pressure;
  logic fetch_line_ready;
  logic fetch_line_checked;
  logic fetch_start;
  logic [8:0] fetch_guard;

  always_ff @(posedge clock) begin
    watermark_reached <= 8'(open_count - full_count) >= 8'(watermark_threshold);
  end

  assign candidate_index = SIZE'(victim_candidate);
  assign victim_live = victim_valid & candidate_index[victim_index] & ~(|touched);
  assign timeout_expired = (timeout != 8'd0) & (victim_age[11:0] > {timeout, 4'h0});
  // A full line waiting for a write-buffer slot frees its entry without a fetch, so the watermark
  // counts partial OPEN entries only. Else a sequential stream behind a stalled South port would
  // fetch the line that it is writing, the only partial one left. The free entries start no
  // fetch: a FETCH entry frees itself once its fill arrives, and the watermark's clamp at
  // ENTRIES - 4 fetches before partial lines can hold the last free entries.
  assign pressure = victim_age[12] | timeout_expired | watermark_reached;

  // A victim with a check request has its mask row checked first. The choice stands, and the
  // edge after the result fetches it unless the check found it full. The request comes through the
  // tree with the victim. A request set since then came with an update, which the touched terms
  // see, and one cleared since then costs only a check.
  logic victim_flag;
  logic victim_chosen;
  logic victim_check;
  logic follow_valid;
  logic [ID_BITS-1:0] follow_index;
  logic [2:0] cancel_recent;

  assign victim_flag = level[STAGES].flag[0];
  assign victim_chosen = victim_live & pressure & ~fetch_pending & ~follow_valid & ~(|cancel_recent);
  assign victim_check = victim_chosen & victim_flag;

  assign fetch_victim = victim_chosen & ~victim_flag;
  assign fetch_victim_index = victim_index;
  assign fetch_follow = follow_valid & candidate_index[follow_index] & ~fetch_pending;
  assign fetch_follow_index = follow_index;
  assign fetch_start = fetch_victim | fetch_follow;

  // Fetch register
  // Its line comes from the shared tag read port, which a close takes first.
  logic line_conflict;
  logic fetch_written;

  always_ff @(posedge clock) begin
    if (reset)
      fetch_pending <= 1'b0;
    else if (fetch_start)
      fetch_pending <= 1'b1;
    else if ((fetch_valid & fetch_ready) | fetch_cancel)
      fetch_pending <= 1'b0;
  end

  // Fetch cancel
  // A choice stands only until the fetch is presented on s_fetch. An update written to the entry
  // before then, which may have made it full, sends it back to OPEN, here or in the South skid
  // register. The watermark term lags the counts, so the next choice waits three edges.
  always_ff @(posedge clock) begin
    if (fetch_start)
      fetch_written <= 1'b0;
    else if (write_valid & (write_index == fetch_id))
      fetch_written <= 1'b1;
  end

  assign fetch_cancel = fetch_pending & fetch_written;
  assign fetch_cancel_index = fetch_id;

  always_ff @(posedge clock) begin
    if (reset)
      cancel_recent <= '0;
    else
      cancel_recent <= {cancel_recent[1:0], fetch_cancel | skid_cancel};
  end

  always_ff @(posedge clock) begin
    if (fetch_start) begin
      fetch_id <= fetch_follow ? follow_index : victim_index;
      fetch_line_ready <= 1'b0;
    end else if (fetch_pending & ~fetch_line_ready & ~close_valid) begin
      fetch_line <= tag_read;
      fetch_line_ready <= 1'b1;
    end
    fetch_line_checked <= fetch_line_ready & ~fetch_start;
  end

  assign tag_read_index = close_valid ? close_index : fetch_id;

  // A fetch waits while a write-buffer slot holds or has reserved its line, so the partner
  // serves it after that write. The compare is registered and the fetch waits a cycle after its
  // line is loaded. A slot reserved later never holds the line, because the fetching entry is
  // the only one left for it, and it cannot close before its fill.
  always_ff @(posedge clock) begin
    line_conflict <= (slot_held[0] & (slot_line[0] == fetch_line)) | (slot_held[1] & (slot_line[1] == fetch_line));
  end

  always_ff @(posedge clock) begin
    if (reset)
      fetch_guard <= FETCH_GUARD;
    else if (fetch_guard != 9'd0)
      fetch_guard <= fetch_guard - 9'd1;
  end

  assign fetch_valid = fetch_pending & fetch_line_checked & ~line_conflict & (fetch_guard == 9'd0) & ~fetch_written;

  // Close candidate
  // A line that its check finds full is taken from the check result when no other line waits, one
  // edge before its full flags reach full_close_valid, so that it can close four edges after its
  // check.
  logic candidate_valid;
  logic candidate_fill;
  logic [ID_BITS-1:0] candidate;
  logic check_found_full;

  always_ff @(posedge clock) begin
    candidate_valid <= fill_close_request | full_close_valid | check_found_full;
    candidate_fill <= fill_close_request;
    candidate <= fill_close_request ? fill_close_index : (full_close_valid ? full_close_index : check_index);
  end

  // Mask-row check
  // An entry with a check request is read in a read cycle of its own when it is the victim or has
  // been idle for four cycles, and the words found full get their flags. Mask bits of a live entry
  // only grow, so a later update leaves the result true. An update written at the read edge reads
  // unknown in its bits, which are taken from the update instead. A close of the entry cancels it.
  logic [ID_BITS-1:0] check_choice;
  logic check_pending;
  logic check_issue;
  logic check_read;
  logic check_result;
  logic check_victim;
  logic check_cancel;
  logic check_busy;
  logic check_now;
  logic [7:0] forward_mask;
  logic [2:0] forward_word;
  logic [63:0] checked_mask;

  assign check_busy = check_pending | check_issue | check_read | check_result;

  always_ff @(posedge clock) begin
    if (reset) begin
      check_pending <= 1'b0;
      check_issue <= 1'b0;
      check_read <= 1'b0;
      check_result <= 1'b0;
    end else begin
      check_pending <= check_busy ? check_pending & ~check_now : victim_check | check_request_valid;
      check_issue <= check_now;
      check_read <= check_issue;
      check_result <= check_read;
    end
  end

  assign check_choice = victim_check ? victim_index : check_request_index;

  always_ff @(posedge clock) begin
    if (~check_busy) begin
      check_index <= check_choice;
      check_victim <= victim_check;
      check_cancel <= 1'b0;
    end else if (close_valid & (close_index == check_index))
      check_cancel <= 1'b1;
  end

  always_ff @(posedge clock) begin
    forward_mask <= (check_read & write_valid & (write_index == check_index)) ? write_mask : 8'h00;
    forward_word <= write_word;
  end

  for (genvar w = 0; w < 8; w++) begin : word_check
    assign checked_mask[8*w +: 8] = line_mask[8*w +: 8] | ((forward_word == 3'(w)) ? forward_mask : 8'h00);
    assign check_words_full[w] = &checked_mask[8*w +: 8];
  end

  assign check_done = check_result & ~check_cancel;
  // A close at the edge before the result is not yet in check_cancel. It is compared here, so that
  // the entry is not closed twice.
  assign check_found_full = check_done & (&check_words_full) & ~(close_valid & (close_index == check_index));

  always_ff @(posedge clock) begin
    if (reset)
      follow_valid <= 1'b0;
    else
      follow_valid <= check_done & check_victim;
    follow_index <= check_index;
  end

  // Close, line read and merge
  // The candidate registered at a close edge does not yet know of that close, so the next edge
  // never closes. Each close therefore uses a candidate chosen after the last close took effect.
  logic close_waiting;
  logic close_ready;
  logic close_now;
  logic reading_fill;
  logic [2:0] close_wait;
  logic lookup_ready;

  assign close_waiting = candidate_valid & slot_available;
  assign close_ready = close_waiting & ~close_valid;
  assign close_now = close_ready & ~lookup_accepted;
  assign check_now = check_pending & ~lookup_accepted & ~close_now;

  always_ff @(posedge clock) begin
    close_valid <= close_now;
    release_valid <= close_valid;
    merge_valid <= release_valid;
    close_index <= candidate;
    close_fill <= candidate_fill;
    release_index <= close_index;
    reading_fill <= close_fill;
    merge_fill <= reading_fill;
  end

  // Lookup hold
  // Lookups in a row are counted whether or not a read waits, so that a read that starts waiting
  // after a long run of lookups gets the next edge. A line read or check waits at most four edges.
  // A check result that finds its line full counts as a waiting close, so that the close can take
  // the fourth edge after the check, and a check and its close need eight edges together.
  logic read_waiting;
  logic lookup_run;

  assign read_waiting = ((close_waiting | check_found_full) & slot_available) | check_pending;
  assign lookup_run = close_wait == 3'd2;

  always_ff @(posedge clock) begin
    if (reset | ~lookup_accepted)
      close_wait <= 3'd0;
    else if (~lookup_run)
      close_wait <= close_wait + 3'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      lookup_ready <= 1'b0;
    else
      lookup_ready <= ~(read_waiting & lookup_accepted & lookup_run);
  end

  assign n_lookup_ready = lookup_ready & ~reset;

  // Read port
  // A lookup reads at t+2, and a line read or a mask check follows its close or check at an edge
  // without an accepted lookup, so none of them meet.
  assign read_address = release_valid ? release_index : (check_read ? check_index : lookup_read_index);
  assign read_data_enable = release_valid ? 8'hFF : (lookup_read_valid ? 8'b1 << lookup_read_word : 8'h00);
  assign read_mask_enable = release_valid | check_read | lookup_read_valid;

  // Idle status
  logic idle;

  always_ff @(posedge clock) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= all_free & merge_empty & ~pipeline_busy & ~update_accepted & ~fetch_pending;
  end

  assign n_idle = idle & ~reset;

endmodule
