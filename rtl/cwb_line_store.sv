// Line data in eight word SRAMs and the byte masks in a ninth, one row per entry. An update is
// one masked write of its word and of its eight mask bits. An allocating update writes the whole
// mask row, with zeros outside its word, so that a new entry never shows its last owner's bytes.
module cwb_line_store #(
  parameter int ENTRIES = 64,
  parameter int ID_BITS = $clog2(ENTRIES)
) (
  input  logic clock,
  input  logic test_enable,

  input  logic write_valid,
  input  logic write_allocate,
  input  logic [ID_BITS-1:0] write_index,
  input  logic [2:0] write_word,
  input  logic [63:0] write_data,
  input  logic [7:0] write_mask,

  input  logic [ID_BITS-1:0] read_address,
  input  logic [7:0] read_data_enable,
  input  logic read_mask_enable,
  output logic [511:0] line_data,
  output logic [63:0] line_mask
);

  localparam int DEPTH = (ENTRIES > 64) ? 128 : 64;

  // Byte enables as bit enables
  logic [63:0] data_bit_mask;

  for (genvar b = 0; b < 8; b++) begin : byte_enable
    assign data_bit_mask[8*b +: 8] = {8{write_mask[b]}};
  end

  // Word memories
  for (genvar w = 0; w < 8; w++) begin : word_memory
    cwb_sram #(
      .DEPTH (DEPTH)
    ) data_sram (
      .clock         (clock),
      .test_enable   (test_enable),
      .write_enable  (write_valid & (write_word == 3'(w))),
      .write_address (write_index),
      .write_data    (write_data),
      .write_mask    (data_bit_mask),
      .read_enable   (read_data_enable[w]),
      .read_address  (read_address),
      .read_data     (line_data[64*w +: 64])
    );
  end

  // Mask memory
  logic [63:0] mask_row;

  for (genvar w = 0; w < 8; w++) begin : mask_word
    assign mask_row[8*w +: 8] = (write_word == 3'(w)) ? write_mask : 8'h00;
  end

  cwb_sram #(
    .DEPTH (DEPTH)
  ) mask_sram (
    .clock         (clock),
    .test_enable   (test_enable),
    .write_enable  (write_valid),
    .write_address (write_index),
    .write_data    (mask_row),
    .write_mask    (write_allocate ? 64'hFFFF_FFFF_FFFF_FFFF : mask_row),
    .read_enable   (read_mask_enable),
    .read_address  (read_address),
    .read_data     (line_mask)
  );

endmodule
