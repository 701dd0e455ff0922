// Check-bit write-coalescing buffer of the LPDDR4 controller with inline ECC. Updates from the
// encoder are gathered into 64-byte check lines in nine SRAMs, lookups return the buffered bytes
// four cycles after acceptance, and whole lines leave through the South write port, partial ones
// after a fetch and a merge. The neighbouring controller's DFI buses pass through on clk_nbr.
module island_cwb #(
  parameter int ENTRIES = 64
) (
  input  logic clk_core,
  input  logic clk_nbr,
  input  logic scan_clk,
  input  logic rst_core_n,
  input  logic rst_nbr_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  input  logic n_update_valid,
  output logic n_update_ready,
  input  logic n_update_config,
  input  logic [23:0] n_update_line,
  input  logic [2:0] n_update_word,
  input  logic [63:0] n_update_data,
  input  logic [7:0] n_update_mask,

  input  logic n_lookup_valid,
  output logic n_lookup_ready,
  input  logic [23:0] n_lookup_line,
  input  logic [2:0] n_lookup_word,

  output logic n_response_valid,
  output logic n_response_hit,
  output logic [63:0] n_response_data,
  output logic [7:0] n_response_mask,
  output logic n_idle,
  output logic half_phase,

  output logic s_fetch_valid,
  input  logic s_fetch_ready,
  output logic [23:0] s_fetch_line,
  output logic [$clog2(ENTRIES)-1:0] s_fetch_id,

  input  logic s_fill_valid,
  output logic s_fill_ready,
  input  logic [$clog2(ENTRIES)-1:0] s_fill_id,
  input  logic [511:0] s_fill_data,

  output logic s_write_valid,
  input  logic s_write_ready,
  output logic [23:0] s_write_line,
  output logic [511:0] s_write_data,

  input  logic [287:0] w_dfi_in,
  output logic [255:0] w_dfi_out,
  input  logic [255:0] e_dfi_in,
  output logic [287:0] e_dfi_out
);

  localparam int ID_BITS = $clog2(ENTRIES);

  // The flow stitches the chains, so scan_in is read only by the inserted scan flops.
  assign scan_out = '0;

  // Clocks and resets
  logic core_clock;
  logic half_clock;
  logic nbr_clock;
  logic core_reset;
  logic core_reset_soon;
  logic nbr_reset;

  cwb_clocking clocks (
    .clk_core        (clk_core),
    .clk_nbr         (clk_nbr),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .rst_core_n      (rst_core_n),
    .rst_nbr_n       (rst_nbr_n),
    .core_clock      (core_clock),
    .half_clock      (half_clock),
    .nbr_clock       (nbr_clock),
    .core_reset      (core_reset),
    .core_reset_soon (core_reset_soon),
    .nbr_reset       (nbr_reset),
    .half_phase      (half_phase)
  );

  // Pass-through
  cwb_passthru passthru (
    .nbr_clock (nbr_clock),
    .nbr_reset (nbr_reset),
    .w_dfi_in  (w_dfi_in),
    .e_dfi_out (e_dfi_out),
    .e_dfi_in  (e_dfi_in),
    .w_dfi_out (w_dfi_out)
  );

  // Ingress
  logic update_accepted;
  logic packet_update;
  logic packet_flush;
  logic packet_busy;
  logic [23:0] packet_line;
  logic [2:0] packet_word;
  logic [63:0] packet_data;
  logic [7:0] packet_mask;
  logic [6:0] watermark_threshold;
  logic [7:0] timeout;
  logic [ID_BITS:0] free_count_next;
  logic [ID_BITS:0] open_count;
  logic [ID_BITS:0] full_count;
  logic resolve_update;
  logic [23:0] resolve_line;

  cwb_ingress #(
    .ENTRIES (ENTRIES)
  ) ingress (
    .clock               (core_clock),
    .reset               (core_reset),
    .n_update_valid      (n_update_valid),
    .n_update_ready      (n_update_ready),
    .n_update_config     (n_update_config),
    .n_update_line       (n_update_line),
    .n_update_word       (n_update_word),
    .n_update_data       (n_update_data),
    .n_update_mask       (n_update_mask),
    .free_count_next     (free_count_next),
    .resolve_update      (resolve_update),
    .accepted            (update_accepted),
    .packet_update       (packet_update),
    .packet_flush        (packet_flush),
    .packet_busy         (packet_busy),
    .packet_line         (packet_line),
    .packet_word         (packet_word),
    .packet_data         (packet_data),
    .packet_mask         (packet_mask),
    .watermark_threshold (watermark_threshold),
    .timeout             (timeout)
  );

  // Tag array
  logic [ENTRIES-1:0] update_search_match;
  logic [23:0] lookup_search_line;
  logic [ENTRIES-1:0] lookup_search_match;
  logic allocate_request;
  logic allocate;
  logic [ID_BITS-1:0] free_index;
  logic all_free;
  logic write_valid;
  logic write_allocate;
  logic [ID_BITS-1:0] write_index;
  logic [2:0] write_word;
  logic [63:0] write_data;
  logic [7:0] write_mask;
  logic flush_mark;
  logic fetch_victim;
  logic [ID_BITS-1:0] fetch_victim_index;
  logic fetch_follow;
  logic [ID_BITS-1:0] fetch_follow_index;
  logic close_valid;
  logic close_fill;
  logic [ID_BITS-1:0] close_index;
  logic [ENTRIES-1:0] closing;
  logic release_valid;
  logic [ID_BITS-1:0] release_index;
  logic [ENTRIES-1:0] victim_candidate;
  logic [ENTRIES-1:0][12:0] victim_key;
  logic full_close_valid;
  logic [ID_BITS-1:0] full_close_index;
  logic [ENTRIES-1:0] check_flags;
  logic check_request_valid;
  logic [ID_BITS-1:0] check_request_index;
  logic check_done;
  logic [ID_BITS-1:0] check_index;
  logic [7:0] check_words_full;
  logic [ENTRIES-1:0] fetching;
  logic fetch_cancel;
  logic [ID_BITS-1:0] fetch_cancel_index;
  logic skid_cancel;
  logic [ID_BITS-1:0] skid_cancel_index;
  logic [ID_BITS-1:0] tag_read_index;
  logic [23:0] tag_read;

  cwb_tag_array #(
    .ENTRIES (ENTRIES)
  ) tag_array (
    .clock             (core_clock),
    .reset             (core_reset),
    .test_enable       (scan_en),
    .update_line       (packet_line),
    .update_match      (update_search_match),
    .lookup_line       (lookup_search_line),
    .lookup_match      (lookup_search_match),
    .allocate_request  (allocate_request),
    .allocate          (allocate),
    .allocate_line     (resolve_line),
    .free_index        (free_index),
    .free_count_next   (free_count_next),
    .open_count        (open_count),
    .full_count        (full_count),
    .all_free          (all_free),
    .write_valid       (write_valid),
    .write_allocate    (write_allocate),
    .write_index       (write_index),
    .write_word        (write_word),
    .write_mask        (write_mask),
    .flush_mark        (flush_mark),
    .check_flags       (check_flags),
    .check_request_valid (check_request_valid),
    .check_request_index (check_request_index),
    .check_done        (check_done),
    .check_done_index  (check_index),
    .check_words_full  (check_words_full),
    .fetch_victim       (fetch_victim),
    .fetch_victim_index (fetch_victim_index),
    .fetch_follow       (fetch_follow),
    .fetch_follow_index (fetch_follow_index),
    .fetch_cancel       (fetch_cancel),
    .fetch_cancel_index (fetch_cancel_index),
    .skid_cancel        (skid_cancel),
    .skid_cancel_index  (skid_cancel_index),
    .close_valid       (close_valid),
    .close_index       (close_index),
    .closing           (closing),
    .release_valid     (release_valid),
    .release_index     (release_index),
    .victim_candidate  (victim_candidate),
    .victim_key        (victim_key),
    .full_close_valid  (full_close_valid),
    .full_close_index  (full_close_index),
    .fetching          (fetching),
    .read_index        (tag_read_index),
    .read_tag          (tag_read)
  );

  // Update pipeline
  logic update_busy;

  cwb_update_pipe #(
    .ENTRIES (ENTRIES)
  ) update_pipe (
    .clock            (core_clock),
    .packet_update    (packet_update),
    .packet_flush     (packet_flush),
    .packet_line      (packet_line),
    .packet_word      (packet_word),
    .packet_data      (packet_data),
    .packet_mask      (packet_mask),
    .search_match     (update_search_match),
    .free_index       (free_index),
    .close_valid      (close_valid),
    .close_index      (close_index),
    .closing          (closing),
    .allocate_request (allocate_request),
    .allocate         (allocate),
    .flush_mark       (flush_mark),
    .resolve_update   (resolve_update),
    .resolve_line     (resolve_line),
    .write_valid      (write_valid),
    .write_allocate   (write_allocate),
    .write_index      (write_index),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .busy             (update_busy)
  );

  // Line store
  logic [ID_BITS-1:0] read_address;
  logic [7:0] read_data_enable;
  logic read_mask_enable;
  logic [511:0] line_data;
  logic [63:0] line_mask;

  cwb_line_store #(
    .ENTRIES (ENTRIES)
  ) line_store (
    .clock            (core_clock),
    .test_enable      (scan_en),
    .write_valid      (write_valid),
    .write_allocate   (write_allocate),
    .write_index      (write_index),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .read_address     (read_address),
    .read_data_enable (read_data_enable),
    .read_mask_enable (read_mask_enable),
    .line_data        (line_data),
    .line_mask        (line_mask)
  );

  // Merge, fill buffer and write buffer
  logic fill_valid;
  logic fill_ready;
  logic [ID_BITS-1:0] fill_id;
  logic [511:0] fill_data;
  logic write_out_valid;
  logic write_out_ready;
  logic [23:0] write_out_line;
  logic [511:0] write_out_data;
  logic fetch_pending;
  logic [ID_BITS-1:0] fetch_id;
  logic fill_close_request;
  logic [ID_BITS-1:0] fill_close_index;
  logic merge_valid;
  logic merge_fill;
  logic slot_available;
  logic [1:0] slot_held;
  logic [1:0][23:0] slot_line;
  logic younger_slot;
  logic [1:0][511:0] slot_data;
  logic merge_empty;

  cwb_merge #(
    .ENTRIES (ENTRIES)
  ) merge (
    .clock              (core_clock),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .fill_valid         (fill_valid),
    .fill_ready         (fill_ready),
    .fill_id            (fill_id),
    .fill_data          (fill_data),
    .fetching           (fetching),
    .fetch_pending      (fetch_pending),
    .fetch_id           (fetch_id),
    .fill_close_request (fill_close_request),
    .fill_close_index   (fill_close_index),
    .close_valid        (close_valid),
    .close_fill         (close_fill),
    .reserve_line       (tag_read),
    .merge_valid        (merge_valid),
    .merge_fill         (merge_fill),
    .line_data          (line_data),
    .line_mask          (line_mask),
    .slot_available     (slot_available),
    .slot_held          (slot_held),
    .slot_line          (slot_line),
    .younger_slot       (younger_slot),
    .slot_data          (slot_data),
    .write_valid        (write_out_valid),
    .write_ready        (write_out_ready),
    .write_line         (write_out_line),
    .write_data         (write_out_data),
    .south_write_busy   (s_write_valid),
    .empty              (merge_empty)
  );

  // Lookup pipeline
  logic lookup_accepted;
  logic lookup_read_valid;
  logic [ID_BITS-1:0] lookup_read_index;
  logic [2:0] lookup_read_word;

  cwb_lookup_pipe #(
    .ENTRIES (ENTRIES)
  ) lookup_pipe (
    .clock            (core_clock),
    .reset            (core_reset),
    .n_lookup_valid   (n_lookup_valid),
    .n_lookup_ready   (n_lookup_ready),
    .n_lookup_line    (n_lookup_line),
    .n_lookup_word    (n_lookup_word),
    .n_response_valid (n_response_valid),
    .n_response_hit   (n_response_hit),
    .n_response_data  (n_response_data),
    .n_response_mask  (n_response_mask),
    .accepted         (lookup_accepted),
    .search_line      (lookup_search_line),
    .search_match     (lookup_search_match),
    .resolve_update   (resolve_update),
    .resolve_line     (resolve_line),
    .write_allocate   (write_allocate),
    .write_index      (write_index),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_mask       (write_mask),
    .slot_held        (slot_held),
    .slot_line        (slot_line),
    .younger_slot     (younger_slot),
    .slot_data        (slot_data),
    .read_valid       (lookup_read_valid),
    .read_index       (lookup_read_index),
    .read_word        (lookup_read_word),
    .line_data        (line_data),
    .line_mask        (line_mask)
  );

  // Eviction
  logic fetch_valid;
  logic fetch_ready;
  logic [23:0] fetch_line;

  cwb_evict #(
    .ENTRIES (ENTRIES)
  ) evict (
    .clock               (core_clock),
    .reset               (core_reset),
    .lookup_accepted     (lookup_accepted),
    .n_lookup_ready      (n_lookup_ready),
    .victim_candidate    (victim_candidate),
    .victim_key          (victim_key),
    .full_close_valid    (full_close_valid),
    .full_close_index    (full_close_index),
    .check_flags         (check_flags),
    .check_request_valid (check_request_valid),
    .check_request_index (check_request_index),
    .open_count          (open_count),
    .full_count          (full_count),
    .write_valid         (write_valid),
    .write_index         (write_index),
    .write_word          (write_word),
    .write_mask          (write_mask),
    .fetch_victim        (fetch_victim),
    .fetch_victim_index  (fetch_victim_index),
    .fetch_follow        (fetch_follow),
    .fetch_follow_index  (fetch_follow_index),
    .fetch_cancel        (fetch_cancel),
    .fetch_cancel_index  (fetch_cancel_index),
    .skid_cancel         (skid_cancel),
    .close_valid         (close_valid),
    .close_fill          (close_fill),
    .close_index         (close_index),
    .release_valid       (release_valid),
    .release_index       (release_index),
    .check_done          (check_done),
    .check_index         (check_index),
    .check_words_full    (check_words_full),
    .tag_read_index      (tag_read_index),
    .tag_read            (tag_read),
    .watermark_threshold (watermark_threshold),
    .timeout             (timeout),
    .fill_close_request  (fill_close_request),
    .fill_close_index    (fill_close_index),
    .slot_available      (slot_available),
    .slot_held           (slot_held),
    .slot_line           (slot_line),
    .merge_valid         (merge_valid),
    .merge_fill          (merge_fill),
    .lookup_read_valid   (lookup_read_valid),
    .lookup_read_index   (lookup_read_index),
    .lookup_read_word    (lookup_read_word),
    .line_mask           (line_mask),
    .read_address        (read_address),
    .read_data_enable    (read_data_enable),
    .read_mask_enable    (read_mask_enable),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_line          (fetch_line),
    .fetch_id            (fetch_id),
    .fetch_pending       (fetch_pending),
    .all_free            (all_free),
    .merge_empty         (merge_empty),
    .pipeline_busy       (packet_busy | update_busy),
    .update_accepted     (update_accepted),
    .n_idle              (n_idle)
  );

  // South ports
  cwb_south #(
    .ID_BITS (ID_BITS)
  ) south (
    .core_clock      (core_clock),
    .half_clock      (half_clock),
    .core_reset      (core_reset),
    .core_reset_soon (core_reset_soon),
    .half_phase      (half_phase),
    .test_enable     (scan_en),
    .fetch_valid     (fetch_valid),
    .fetch_ready     (fetch_ready),
    .fetch_line      (fetch_line),
    .fetch_id        (fetch_id),
    .update_write    (write_valid),
    .update_index    (write_index),
    .skid_cancel     (skid_cancel),
    .skid_cancel_index (skid_cancel_index),
    .fill_valid      (fill_valid),
    .fill_ready      (fill_ready),
    .fill_id         (fill_id),
    .fill_data       (fill_data),
    .write_valid     (write_out_valid),
    .write_ready     (write_out_ready),
    .write_line      (write_out_line),
    .write_data      (write_out_data),
    .s_fetch_valid   (s_fetch_valid),
    .s_fetch_ready   (s_fetch_ready),
    .s_fetch_line    (s_fetch_line),
    .s_fetch_id      (s_fetch_id),
    .s_fill_valid    (s_fill_valid),
    .s_fill_ready    (s_fill_ready),
    .s_fill_id       (s_fill_id),
    .s_fill_data     (s_fill_data),
    .s_write_valid   (s_write_valid),
    .s_write_ready   (s_write_ready),
    .s_write_line    (s_write_line),
    .s_write_data    (s_write_data)
  );

endmodule
