// Core reset synchronizer
module ciip_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic core_reset
);

  logic rst_n_synced;

  ciip_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (rst_n_synced)
  );

  assign core_reset = ~rst_n_synced;

endmodule
