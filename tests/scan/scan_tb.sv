// Scan shift through every chain
module scan_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 48;
  localparam int LENGTH_LIMIT = 450;
  localparam int DEPTH = 1000;
  localparam int PATTERN = 64;
  localparam int SHIFT_HALF = 5000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         inter_valid = 1'b0;
  logic         inter_ready;
  logic [159:0] inter_data = '0;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [159:0] nbr_data = '0;
  logic         pred_valid;
  logic         pred_ready = 1'b1;
  logic [159:0] pred_data;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b1;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  logic [PATTERN-1:0] pattern [CHAINS];
  logic [CHAINS-1:0] seen [PATTERN + DEPTH];

  ciip_top dut (.*);

  // Count each SRAM's clock edges, since every clock gate must be open in shift
  localparam int MACROS = 10;
  int macro_edges [MACROS];
  string macro_names [MACROS] = '{
    "u_engine.u_output.g_memory[0].u_reorder",
    "u_engine.u_output.g_memory[1].u_reorder",
    "u_inter_writer.g_window[0].u_window",
    "u_inter_writer.g_window[1].u_window",
    "u_inter_writer.g_window[2].u_window",
    "u_inter_writer.u_window_last",
    "u_inter_writer.u_tmpl_store",
    "u_nbr_writer.u_above_store",
    "u_nbr_writer.u_left_store",
    "u_nbr_writer.u_recon_tmpl_store"
  };
  always @(posedge dut.\u_engine.u_output.g_memory[0].u_reorder.u_macro .clk) macro_edges[0]++;
  always @(posedge dut.\u_engine.u_output.g_memory[1].u_reorder.u_macro .clk) macro_edges[1]++;
  always @(posedge dut.\u_inter_writer.g_window[0].u_window.u_macro .clk) macro_edges[2]++;
  always @(posedge dut.\u_inter_writer.g_window[1].u_window.u_macro .clk) macro_edges[3]++;
  always @(posedge dut.\u_inter_writer.g_window[2].u_window.u_macro .clk) macro_edges[4]++;
  always @(posedge dut.\u_inter_writer.u_window_last.u_macro .clk) macro_edges[5]++;
  always @(posedge dut.\u_inter_writer.u_tmpl_store.u_macro .clk) macro_edges[6]++;
  always @(posedge dut.\u_nbr_writer.u_above_store.u_macro .clk) macro_edges[7]++;
  always @(posedge dut.\u_nbr_writer.u_left_store.u_macro .clk) macro_edges[8]++;
  always @(posedge dut.\u_nbr_writer.u_recon_tmpl_store.u_macro .clk) macro_edges[9]++;

  // Both tester clocks at the 10 ns shift period
  always #SHIFT_HALF clk = !clk;
  always #SHIFT_HALF hclk = !hclk;

  // Sample scan_out and drive scan_in mid-cycle, away from the shifting edge
  task automatic shift(input logic [CHAINS-1:0] value, output logic [CHAINS-1:0] observed);
    @(negedge clk);
    observed = scan_out;
    scan_in = value;
  endtask

  initial begin
    logic [CHAINS-1:0] bits;
    logic [CHAINS-1:0] unused;
    int flops_expected;
    int total;
    int failures;
    int longest;

    // Draw a pattern for each chain
    process::self().srandom(1);
    for (int chain = 0; chain < CHAINS; chain++)
      pattern[chain] = {$urandom, $urandom};

    // Flush every chain with zeros, so each flop holds a known value
    $display("scan: flushing %0d chains for %0d shift cycles", CHAINS, DEPTH);
    for (int cycle = 0; cycle < DEPTH; cycle++)
      shift('0, unused);

    // Shift the patterns in behind the flush and record what leaves
    $display("scan: shifting a %0d-bit pattern through each chain", PATTERN);
    for (int cycle = 0; cycle < PATTERN + DEPTH; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        bits[chain] = cycle < PATTERN ? pattern[chain][cycle] : 1'b0;
      shift(bits, seen[cycle]);
    end

    // Find each chain's length as the delay at which its pattern leaves, intact or inverted
    total = 0;
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      string polarity;
      length = 0;
      for (int delay = 1; delay <= DEPTH && length == 0; delay++) begin
        logic straight;
        logic inverted;
        straight = 1'b1;
        inverted = 1'b1;
        for (int index = 0; index < PATTERN; index++) begin
          if (seen[index + delay][chain] !== pattern[chain][index])
            straight = 1'b0;
          if (seen[index + delay][chain] !== !pattern[chain][index])
            inverted = 1'b0;
        end
        if (straight || inverted) begin
          length = delay;
          polarity = straight ? "straight" : "inverted";
        end
      end
      if (length == 0) begin
        $display("scan: chain %0d: the pattern never left scan_out[%0d] intact", chain, chain);
        failures++;
      end else begin
        $display("scan: chain %0d: %0d flops, pattern intact (%s)", chain, length, polarity);
        if (length > LENGTH_LIMIT) begin
          $display("scan: chain %0d: %0d flops is over the limit of %0d", chain, length, LENGTH_LIMIT);
          failures++;
        end
      end
      total += length;
      longest = length > longest ? length : longest;
    end

    // Compare the chained flops with the netlist's scan flops
    if ($value$plusargs("scan_flops=%d", flops_expected)) begin
      $display("scan: %0d flops on chains, %0d scan flops in the netlist", total, flops_expected);
      if (total != flops_expected) begin
        $display("scan: %0d scan flops are on no chain", flops_expected - total);
        failures++;
      end
    end

    // Every SRAM must have been clocked while the chains shifted
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("scan: %s: %0d clock edges in shift", macro_names[macro], macro_edges[macro]);
      if (macro_edges[macro] == 0) begin
        $display("scan: %s was not clocked in shift", macro_names[macro]);
        failures++;
      end
    end

    $display("FIGURE scan_chain_longest %0d", longest);
    if (failures == 0) begin
      $display("PASS scan_chain_longest %0d (limit %0d)", longest, LENGTH_LIMIT);
    end else begin
      $display("FAIL scan_chain_longest %0d (limit %0d), %0d failures", longest, LENGTH_LIMIT, failures);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
