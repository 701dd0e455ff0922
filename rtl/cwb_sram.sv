// Two-port 64-bit SRAM macro, 64 or 128 rows
// Each port's clock pin is gated by its own enable. The macro's Liberty charges each edge of a
// clock pin whether or not its port is enabled, and the ports of the word memories are enabled in
// about one cycle in seven or eight of the workload: ungated, the nine SRAMs' clock pins were 51.7 of
// release 1.2's 85.8 mW. A port whose enable is low leaves the array as it is and makes the next
// read data unknown, so without its edge nothing that the design uses changes.
module cwb_sram #(
  parameter int DEPTH = 64
) (
  input  logic                     clock,
  input  logic                     test_enable,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [63:0]              write_data,
  input  logic [63:0]              write_mask,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [63:0]              read_data
);

  logic write_clock;
  logic read_clock;

  cwb_clock_gate write_gate (
    .clock       (clock),
    .enable      (write_enable),
    .test_enable (test_enable),
    .gated_clock (write_clock)
  );

  cwb_clock_gate read_gate (
    .clock       (clock),
    .enable      (read_enable),
    .test_enable (test_enable),
    .gated_clock (read_clock)
  );

  if (DEPTH == 128) begin : rows_128
    fakeregfile_128x64 macro (
      .wclk      (write_clock),
      .rclk      (read_clock),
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
      .wclk      (write_clock),
      .rclk      (read_clock),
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
