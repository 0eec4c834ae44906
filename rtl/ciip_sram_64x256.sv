// Template store memory
module ciip_sram_64x256 #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             read,
  input  logic             write,
  input  logic [5:0]       addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic             read_issued;
  logic [255:0]     macro_data;
  logic [255:0]     macro_write_data;

  assign macro_write_data = 256'(write_data);

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write & ~read),
    .addr_in (addr),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data)
  );

  // Drop the columns above the used width
  if (WIDTH < 256) begin : g_narrow
    logic [255-WIDTH:0] unused_columns;
    assign unused_columns = macro_data[255:WIDTH];
  end

  // Register the word in the cycle after its read
  always_ff @(posedge clk) begin
    read_issued <= read;
    if (read_issued)
      read_data <= macro_data[WIDTH-1:0];
  end

endmodule
