// Line store memory
module ciip_sram_256x64 #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             read,
  input  logic             write,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] write_data,
  output logic [WIDTH-1:0] read_data
);

  logic             read_issued;
  logic [63:0]      macro_data;
  logic [63:0]      macro_write_data;

  assign macro_write_data = 64'(write_data);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (read | write),
    .we_in   (write & ~read),
    .addr_in (addr),
    .wd_in   (macro_write_data),
    .rd_out  (macro_data)
  );

  // Drop the columns above the used width
  if (WIDTH < 64) begin : g_narrow
    logic [63-WIDTH:0] unused_columns;
    assign unused_columns = macro_data[63:WIDTH];
  end

  // Register the word in the cycle after its read
  always_ff @(posedge clk) begin
    read_issued <= read;
    if (read_issued)
      read_data <= macro_data[WIDTH-1:0];
  end

endmodule
