// Two-port 64-bit SRAM macro, 64 or 128 rows
module cwb_sram #(
  parameter int DEPTH = 64
) (
  input  logic                     clock,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data
);

  if (DEPTH == 128) begin : rows_128
    fakeregfile_128x64 macro (
      .wclk      (clock),
      .rclk      (clock),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end else begin : rows_64
    fakeregfile_64x64 macro (
      .wclk      (clock),
      .rclk      (clock),
      .wen_in    (write_enable),
      .ren_in    (read_enable),
      .waddr_in  (write_address),
      .raddr_in  (read_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );
  end

endmodule
