// AHB-Lite manager

module tb_ahb_manager (
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output int          errors
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [11:0] CU_DONE = 12'h00c;
  localparam int REPORTED = 8;
  localparam int WAIT_LIMIT = 200;

  // Inputs change shortly after the edge, so that no simulator lets the
  // design sample them at the edge that they were driven on
  localparam realtime DRIVE = 0.1;

  // Wait state of another subordinate, driven onto hready
  logic other_wait = 1'b0;

  // Data phase in progress, seen from the bus
  logic busy = 1'b0;

  assign hready = hreadyout && !other_wait;

  initial begin
    hresetn = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    errors = 0;
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= REPORTED)
      $display("BENCH FAIL at %0t ps: %s", $time, reason);
  endtask

  task automatic cycles(input int count);
    repeat (count)
      @(posedge hclk);
  endtask

  // Drive an address phase for the next cycle
  task automatic address(input logic write, input logic [11:0] addr, input logic [2:0] size,
                         input logic [1:0] trans, input logic select);
    hsel <= #DRIVE select;
    haddr <= #DRIVE addr;
    htrans <= #DRIVE trans;
    hwrite <= #DRIVE write;
    hsize <= #DRIVE size;
  endtask

  task automatic no_address();
    hsel <= #DRIVE 1'b0;
    htrans <= #DRIVE IDLE;
    hwrite <= #DRIVE 1'b0;
  endtask

  // Finish a data phase whose address phase was taken at the last edge.
  // An ERROR response must be the two-cycle form.
  task automatic finish(output logic [31:0] rdata, output logic error, output logic abandoned,
                        output int waits, input string label);
    waits = 0;
    error = 1'b0;
    abandoned = 1'b0;
    rdata = '0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        abandoned = 1'b1;
        break;
      end
      if (hreadyout === 1'b1) begin
        rdata = hrdata;
        if (hresp === 1'b1)
          fail($sformatf("%s: ERROR response without its first cycle", label));
        break;
      end
      if (hresp === 1'b1) begin
        no_address();
        @(posedge hclk);
        if (hreadyout !== 1'b1 || hresp !== 1'b1)
          fail($sformatf("%s: second ERROR cycle has hreadyout %b hresp %b", label, hreadyout, hresp));
        error = 1'b1;
        break;
      end
      if (hreadyout !== 1'b0 || hresp !== 1'b0)
        fail($sformatf("%s: unknown response hreadyout %b hresp %b", label, hreadyout, hresp));
      waits++;
      if (waits > WAIT_LIMIT) begin
        fail($sformatf("%s: no response after %0d hclk cycles", label, WAIT_LIMIT));
        break;
      end
    end
  endtask

  // One transfer, starting at the next edge
  task automatic transfer(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output logic error,
                          output logic abandoned, output int waits, input string label);
    @(posedge hclk);
    address(write, addr, size, NONSEQ, 1'b1);
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    no_address();
    if (write)
      hwdata <= #DRIVE wdata;
    finish(rdata, error, abandoned, waits, label);
  endtask

  task automatic write_sized(input logic [11:0] addr, input logic [31:0] data, input logic [2:0] size);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    int waits;
    transfer(1'b1, addr, data, size, rdata, error, abandoned, waits, $sformatf("write 0x%03h", addr));
    if (error)
      fail($sformatf("write 0x%03h got an ERROR response", addr));
    else if (waits != 0)
      fail($sformatf("write 0x%03h took %0d wait states", addr, waits));
  endtask

  task automatic write(input logic [11:0] addr, input logic [31:0] data);
    write_sized(addr, data, WORD);
  endtask

  task automatic read_sized(input logic [11:0] addr, input logic [2:0] size, output logic [31:0] data);
    logic error;
    logic abandoned;
    int waits;
    transfer(1'b0, addr, '0, size, data, error, abandoned, waits, $sformatf("read 0x%03h", addr));
    if (error)
      fail($sformatf("read 0x%03h got an ERROR response", addr));
    else if (waits != 0 && addr[11:2] != CU_DONE[11:2])
      fail($sformatf("read 0x%03h took %0d wait states", addr, waits));
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    read_sized(addr, WORD, data);
  endtask

  task automatic check(input logic [11:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
  endtask

  // A read that must end with ERROR
  task automatic check_error(input logic [11:0] addr, input string name);
    logic [31:0] data;
    logic error;
    logic abandoned;
    int waits;
    transfer(1'b0, addr, '0, WORD, data, error, abandoned, waits, name);
    if (!error)
      fail($sformatf("%s ended with OKAY (0x%08h), expected ERROR", name, data));
  endtask

  // A read that a reset of the register block abandons
  task automatic read_abandoned(input logic [11:0] addr, input string name);
    logic [31:0] data;
    logic error;
    logic abandoned;
    int waits;
    transfer(1'b0, addr, '0, WORD, data, error, abandoned, waits, name);
    if (!abandoned)
      $display("  %s completed before hresetn fell (0x%08h, error %b)", name, data, error);
  endtask

  // A write followed by a read in the next cycle, pipelined, and
  // optionally in the first cycle after hresetn rises
  task automatic write_then_read(input logic [11:0] write_addr, input logic [31:0] data,
                                 input logic [11:0] read_addr, output logic [31:0] rdata,
                                 input logic release_reset);
    logic error;
    logic abandoned;
    int waits;
    @(posedge hclk);
    if (release_reset)
      hresetn <= #DRIVE 1'b1;
    address(1'b1, write_addr, WORD, NONSEQ, 1'b1);
    @(posedge hclk);
    address(1'b0, read_addr, WORD, NONSEQ, 1'b1);
    hwdata <= #DRIVE data;
    @(posedge hclk);
    while (hreadyout !== 1'b1) begin
      if (hresp === 1'b1)
        fail($sformatf("write 0x%03h before a read got an ERROR response", write_addr));
      @(posedge hclk);
    end
    if (hresp === 1'b1)
      fail($sformatf("write 0x%03h before a read got an ERROR response", write_addr));
    no_address();
    finish(rdata, error, abandoned, waits, $sformatf("read 0x%03h after a write", read_addr));
    if (error)
      fail($sformatf("read 0x%03h after a write got an ERROR response", read_addr));
  endtask

  // A read in the first cycle after hresetn rises
  task automatic release_then_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    logic abandoned;
    int waits;
    @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
    address(1'b0, addr, WORD, NONSEQ, 1'b1);
    @(posedge hclk);
    while (hready !== 1'b1)
      @(posedge hclk);
    no_address();
    finish(data, error, abandoned, waits, $sformatf("read 0x%03h in the first cycle after hresetn", addr));
    if (error)
      fail($sformatf("read 0x%03h in the first cycle after hresetn got an ERROR response", addr));
  endtask

  // An address phase that the subordinate must not take
  task automatic not_taken(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] trans,
                           input logic select);
    @(posedge hclk);
    address(1'b1, addr, WORD, trans, select);
    @(posedge hclk);
    no_address();
    hwdata <= #DRIVE data;
    @(posedge hclk);
    if (hreadyout !== 1'b1 || hresp !== 1'b0)
      fail($sformatf("transfer that is not taken (htrans %b, hsel %b) got hreadyout %b hresp %b",
                     trans, select, hreadyout, hresp));
  endtask

  // A write presented while another subordinate holds hready low
  task automatic write_behind_wait(input logic [11:0] addr, input logic [31:0] data,
                                   input logic [31:0] other_data, input int waits);
    logic [31:0] rdata;
    logic error;
    logic abandoned;
    int own_waits;
    @(posedge hclk);
    address(1'b1, addr ^ 12'h800, WORD, NONSEQ, 1'b0);
    @(posedge hclk);
    address(1'b1, addr, WORD, NONSEQ, 1'b1);
    hwdata <= #DRIVE other_data;
    other_wait <= #DRIVE 1'b1;
    repeat (waits)
      @(posedge hclk);
    other_wait <= #DRIVE 1'b0;
    @(posedge hclk);
    no_address();
    hwdata <= #DRIVE data;
    finish(rdata, error, abandoned, own_waits, $sformatf("write 0x%03h behind a wait state", addr));
    if (error)
      fail($sformatf("write 0x%03h behind a wait state got an ERROR response", addr));
  endtask

  // Reset the register block, in step with hclk
  task automatic reset_assert();
    @(posedge hclk);
    no_address();
    hresetn <= #DRIVE 1'b0;
  endtask

  task automatic reset_release();
    @(posedge hclk);
    hresetn <= #DRIVE 1'b1;
  endtask

  // Check the zero-wait OKAY of an idle bus
  always @(posedge hclk) begin
    if (!hresetn) begin
      busy <= 1'b0;
    end else begin
      if (!busy && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("idle bus shows hreadyout %b hresp %b", hreadyout, hresp));
      if (!busy || hreadyout === 1'b1)
        busy <= hsel && hready && htrans[1];
    end
  end

endmodule
