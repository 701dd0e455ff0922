// Two-flop synchronizer without reset
module cwb_sync (
  input  logic clock,
  input  logic data,
  output logic synced
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clock) begin
    sync_stage1 <= data;
    sync_stage2 <= sync_stage1;
  end

  assign synced = sync_stage2;

endmodule
