// Simulation model of the kit's fakeregfile_64x64 macro, with the pins of its LEF. Writes are
// masked and both ports are synchronous. Where the macro's output is unknown, after an edge with
// ren_in low or in the written bits of a row read and written at one edge, the model returns bits
// from a free-running LFSR, so that a design relying on such a value fails in two-state
// simulators as well as in four-state ones.
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  localparam logic [63:0] LFSR_TAPS = 64'hD800_0000_0000_0000;

  logic [63:0] rows [64];

  function automatic logic [63:0] lfsr_step(input logic [63:0] state);
    if (state == '0)
      return 64'h0123_4567_89AB_CDEF;
    return (state >> 1) ^ (state[0] ? LFSR_TAPS : '0);
  endfunction

  // Read port
  logic [63:0] read_noise;
  logic [63:0] read_value;
  logic [5:0]  read_row;
  logic        read_enabled;
  int unsigned read_count;
  int unsigned output_count;

  // Edges of wclk and rclk in one time step count as one edge, whichever port process runs
  // first, and the wrapper drives both pins from one clock. Each port sees the other's clock, and
  // the read port hands its row and count to the write port by blocking assignments.
  always @(posedge rclk) begin
    logic [63:0] collided;
    read_noise <= lfsr_step(read_noise);
    read_count = read_count + 1;
    read_row = raddr_in;
    read_enabled = ren_in;
    collided = (wclk && wen_in && waddr_in == raddr_in) ? wmask_in : '0;
    if (ren_in)
      read_value <= (rows[raddr_in] & ~collided) | (read_noise & collided);
    else
      read_value <= read_noise;
    output_count <= read_count;
  end

  // Write port
  logic [63:0] write_noise;
  logic [63:0] late_bits;
  logic [63:0] late_noise;
  int unsigned late_count;

  always @(posedge wclk) begin
    write_noise <= lfsr_step(write_noise);
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      if (rclk && read_enabled && read_row == waddr_in) begin
        late_bits <= wmask_in;
        late_noise <= write_noise;
        late_count <= read_count;
      end
    end
  end

  // Seeds
  initial begin
    read_noise = 64'h9E37_79B9_7F4A_7C15;
    write_noise = 64'hC2B2_AE3D_27D4_EB4F;
    read_count = 0;
    output_count = 0;
    late_count = 0;
    late_bits = '0;
    late_noise = '0;
  end

  // Output with collisions found by the write port
  assign rdata_out = (late_count == output_count) ? (read_value & ~late_bits) | (late_noise & late_bits) : read_value;

endmodule
