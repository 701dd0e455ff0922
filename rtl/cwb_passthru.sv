// Two clk_nbr stages in each direction for the neighbour's DFI buses
module cwb_passthru (
  input  logic         nbr_clock,
  input  logic         nbr_reset,
  input  logic [287:0] w_dfi_in,
  output logic [287:0] e_dfi_out,
  input  logic [255:0] e_dfi_in,
  output logic [255:0] w_dfi_out
);

  // The floorplan places each entry stage at the edge where its bus enters and each exit stage
  // at the edge where it leaves, and finds them by these names.
  logic [287:0] eastward_entry;
  logic [287:0] eastward_exit;
  logic [255:0] westward_entry;
  logic [255:0] westward_exit;

  always_ff @(posedge nbr_clock) begin
    if (nbr_reset) begin
      eastward_entry <= '0;
      eastward_exit <= '0;
      westward_entry <= '0;
      westward_exit <= '0;
    end else begin
      eastward_entry <= w_dfi_in;
      eastward_exit <= eastward_entry;
      westward_entry <= e_dfi_in;
      westward_exit <= westward_entry;
    end
  end

  assign e_dfi_out = eastward_exit;
  assign w_dfi_out = westward_exit;

endmodule
