// Four-state reset check
module xprop_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_HALF = 333;
  localparam int FABRIC_HALF = 1250;
  localparam int DRIVE = 50;
  localparam int RESET_FABRIC_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 400;
  localparam int WAIT_LIMIT = 200;
  localparam int REPORTED = 10;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CU_DONE = 12'h00c;
  localparam logic [11:0] ADDR_SCRATCH = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4349_4950;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  int unknown_samples = 0;
  int access_errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int core_edges = 0;
  int fabric_edges = 0;

  ciip_top dut (.*);

  // The register block is the only subordinate on the bus
  assign hready = hreadyout;

  // Run both clocks
  always #CORE_HALF clk = !clk;
  always #FABRIC_HALF hclk = !hclk;

  always @(posedge clk)
    core_edges++;
  always @(posedge hclk)
    fabric_edges++;

  task automatic unknown(input string reason);
    unknown_samples++;
    if (unknown_samples <= REPORTED)
      $display("xprop: at %0t ps %s", $time, reason);
  endtask

  task automatic fail(input string reason);
    access_errors++;
    $display("xprop: at %0t ps %s", $time, reason);
  endtask

  // Check the core outputs mid-cycle once the core reset has had three edges
  always @(negedge clk) begin
    if (core_edges >= 3) begin
      core_samples++;
      if ($isunknown({cmd_ready, inter_ready, nbr_ready, pred_valid}))
        unknown($sformatf("core handshake unknown: cmd_ready %b inter_ready %b nbr_ready %b pred_valid %b",
                       cmd_ready, inter_ready, nbr_ready, pred_valid));
      if ($isunknown(scan_out[46:0]))
        unknown($sformatf("scan_out[46:0] unknown: %b", scan_out[46:0]));
    end
  end

  // Check the fabric outputs once the synchronous hresetn has had an edge
  always @(negedge hclk) begin
    if (fabric_edges >= 1) begin
      fabric_samples++;
      if ($isunknown({hreadyout, hresp}))
        unknown($sformatf("AHB response unknown: hreadyout %b hresp %b", hreadyout, hresp));
      if ($isunknown(scan_out[47]))
        unknown($sformatf("scan_out[47] unknown: %b", scan_out[47]));
    end
  end

  // One AHB-Lite transfer with its data phase, read data taken before the closing edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                          output logic [31:0] read_data, output logic error);
    int waits;
    hsel <= #DRIVE 1'b1;
    haddr <= #DRIVE address;
    htrans <= #DRIVE 2'b10;
    hwrite <= #DRIVE write;
    @(posedge hclk);
    hsel <= #DRIVE 1'b0;
    htrans <= #DRIVE 2'b00;
    hwrite <= #DRIVE 1'b0;
    hwdata <= #DRIVE write_data;
    waits = 0;
    forever begin
      @(negedge hclk);
      if (hreadyout === 1'b1)
        break;
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("transfer at 0x%03h never completes", address));
        break;
      end
      @(posedge hclk);
    end
    read_data = hrdata;
    error = hresp;
    @(posedge hclk);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused_data;
    logic error;
    transfer(1'b1, address, value, unused_data, error);
    $display("xprop: wrote 0x%08h to 0x%03h, response %s", value, address, error ? "ERROR" : "OKAY");
    if (error !== 1'b0)
      fail($sformatf("write of 0x%03h answered %b", address, error));
  endtask

  task automatic read_register(input logic [11:0] address, input logic check, input logic [31:0] expected);
    logic [31:0] value;
    logic error;
    transfer(1'b0, address, '0, value, error);
    $display("xprop: read 0x%08h from 0x%03h, response %s", value, address, error ? "ERROR" : "OKAY");
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h answered %b", address, error));
    if (check && value !== expected)
      fail($sformatf("read of 0x%03h gave 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  initial begin
    $display("xprop: both resets low with idle inputs");

    // Release the fabric reset in step with hclk, and the core reset between edges
    repeat (RESET_FABRIC_CYCLES)
      @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    @(posedge clk);
    #(CORE_HALF / 2);
    rst_n = 1'b1;
    $display("xprop: resets released after %0d core and %0d fabric edges", core_edges, fabric_edges);

    // Register accesses on a quiet core
    repeat (20)
      @(posedge hclk);
    read_register(ADDR_ID, 1'b1, ID_VALUE);
    write_register(ADDR_SCRATCH, 32'ha5a5_5a5a);
    read_register(ADDR_SCRATCH, 1'b1, 32'ha5a5_5a5a);
    write_register(ADDR_CONFIG, 32'h0000_0001);
    read_register(ADDR_CONFIG, 1'b1, 32'h0000_0001);
    read_register(ADDR_STATUS, 1'b0, '0);
    read_register(ADDR_CU_DONE, 1'b0, '0);

    // Idle cycles to the end
    while (core_edges < IDLE_CORE_CYCLES)
      @(posedge clk);
    $display("xprop: cmd_ready %b inter_ready %b nbr_ready %b pred_valid %b after %0d core edges",
             cmd_ready, inter_ready, nbr_ready, pred_valid, core_edges);

    $display("xprop: %0d core and %0d fabric samples checked", core_samples, fabric_samples);
    $display("xprop: %0d register accesses failed", access_errors);
    $display("FIGURE xprop_unknown_samples %0d", unknown_samples);
    if (unknown_samples == 0 && access_errors == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("PASS xprop_unknown_samples 0");
    end else begin
      $display("FAIL xprop_unknown_samples %0d", unknown_samples);
      $error("control outputs unknown after reset, or register accesses failed");
    end
    $finish;
  end

endmodule
