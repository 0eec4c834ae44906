// Inter window memory slice
module ciip_sram_256x128 (
  input  logic         clk,
  input  logic         read,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         read_issued;
  logic [127:0] macro_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write & ~read),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Register the word in the cycle after its read
  always_ff @(posedge clk) begin
    read_issued <= read;
    if (read_issued)
      read_data <= macro_data;
  end

endmodule
