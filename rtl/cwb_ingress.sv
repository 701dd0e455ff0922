// Update input register, admission and the configuration registers. The port is captured with
// no logic in front of the packet registers. n_update_ready is high only while three entries will
// be free after this edge, which covers the two updates in flight and the one that may be
// accepted next, so an accepted update never waits for an entry.
module cwb_ingress #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic reset,

  input  logic n_update_valid,
  output logic n_update_ready,
  input  logic n_update_config,
  input  logic [23:0] n_update_line,
  input  logic [2:0] n_update_word,
  input  logic [63:0] n_update_data,
  input  logic [7:0] n_update_mask,

  input  logic [ID_BITS:0] free_count_next,
  input  logic resolve_update,

  output logic accepted,
  output logic packet_update,
  output logic packet_flush,
  output logic packet_busy,
  output logic [23:0] packet_line,
  output logic [2:0] packet_word,
  output logic [63:0] packet_data,
  output logic [7:0] packet_mask,

  output logic [6:0] watermark_threshold,
  output logic [7:0] timeout
);

  localparam logic [6:0] WATERMARK_LIMIT = 7'(ENTRIES - 4);
  localparam logic [6:0] WATERMARK_RESET = (WATERMARK_LIMIT < 7'd48) ? WATERMARK_LIMIT : 7'd48;

  // Admission
  logic ready;
  logic [ID_BITS+1:0] free_needed;

  // The update in resolve may take an entry at this edge, which the free count shows only later.
  assign free_needed = (ID_BITS+2)'(3) + (ID_BITS+2)'(resolve_update);

  always_ff @(posedge clock) begin
    if (reset)
      ready <= 1'b0;
    else
      ready <= {1'b0, free_count_next} >= free_needed;
  end

  assign n_update_ready = ready & ~reset;
  assign accepted = n_update_valid & n_update_ready;

  // Packet register
  logic packet_valid;
  logic packet_config;

  always_ff @(posedge clock) begin
    if (reset)
      packet_valid <= 1'b0;
    else
      packet_valid <= accepted;
  end

  always_ff @(posedge clock) begin
    packet_config <= n_update_config;
    packet_line <= n_update_line;
    packet_word <= n_update_word;
    packet_data <= n_update_data;
    packet_mask <= n_update_mask;
  end

  // An update without byte enables changes nothing and takes no entry.
  assign packet_update = packet_valid & ~packet_config & (|packet_mask);
  assign packet_flush = packet_valid & packet_config & (packet_word == 3'd2);
  assign packet_busy = packet_valid;

  // Configuration registers
  logic configure;
  logic [6:0] watermark_value;

  assign configure = packet_valid & packet_config;
  assign watermark_value = (packet_data[6:0] > WATERMARK_LIMIT) ? WATERMARK_LIMIT : packet_data[6:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      watermark_threshold <= WATERMARK_RESET;
      timeout <= 8'd64;
    end else if (configure) begin
      if (packet_word == 3'd0)
        watermark_threshold <= watermark_value;
      if (packet_word == 3'd1)
        timeout <= packet_data[7:0];
    end
  end

endmodule
