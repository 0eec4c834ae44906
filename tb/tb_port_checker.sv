// Port checks around resets

module tb_port_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         cmd_valid,
  input  logic         cmd_ready,
  input  logic         inter_valid,
  input  logic         inter_ready,
  input  logic         nbr_valid,
  input  logic         nbr_ready,
  input  logic         pred_valid,
  input  logic         pred_ready,
  input  logic [159:0] pred_data,
  input  logic [47:0]  scan_out,
  input  logic         hreadyout,
  input  logic         hresp,
  output int           errors,
  output int           first_nbr_edge
);

  localparam int REPORTED = 8;

  // Rising edges of clk since rst_n last fell or rose; time zero counts as a fall
  int edges_low = 0;
  int edges_high = 0;
  logic acted = 1'b0;
  logic fabric_acted = 1'b0;
  logic nbr_offered = 1'b0;
  logic nbr_pending = 1'b0;

  initial begin
    errors = 0;
    first_nbr_edge = 0;
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= REPORTED)
      $display("BENCH FAIL at %0t ps: %s", $time, reason);
  endtask

  always @(negedge rst_n) begin
    edges_low = 0;
    first_nbr_edge = 0;
  end

  always @(posedge rst_n) begin
    edges_high = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low = edges_low + 1;
      nbr_pending <= 1'b0;

      // Readies and pred_valid are 0 from the fourth edge after the fall
      if (edges_low >= 4) begin
        acted <= 1'b1;
        if (cmd_ready !== 1'b0)
          fail($sformatf("cmd_ready is %b at edge %0d of rst_n low", cmd_ready, edges_low));
        if (inter_ready !== 1'b0)
          fail($sformatf("inter_ready is %b at edge %0d of rst_n low", inter_ready, edges_low));
        if (nbr_ready !== 1'b0)
          fail($sformatf("nbr_ready is %b at edge %0d of rst_n low", nbr_ready, edges_low));
        if (pred_valid !== 1'b0)
          fail($sformatf("pred_valid is %b at edge %0d of rst_n low", pred_valid, edges_low));
      end
    end else begin
      edges_high = edges_high + 1;

      // No transfer while the synchronized reset still holds the core
      if (edges_high <= 2) begin
        if (cmd_valid && cmd_ready)
          fail($sformatf("command beat taken at edge %0d after rst_n rose", edges_high));
        if (inter_valid && inter_ready)
          fail($sformatf("inter beat taken at edge %0d after rst_n rose", edges_high));
        if (nbr_valid && nbr_ready)
          fail($sformatf("neighbor beat taken at edge %0d after rst_n rose", edges_high));
        if (pred_valid && pred_ready)
          fail($sformatf("prediction beat left at edge %0d after rst_n rose", edges_high));
      end

      // A header offered from the release is taken at edge 3 or 4. The
      // source settles its valid at edge 1, so it is sampled at edge 2.
      if (edges_high == 2) begin
        nbr_pending <= nbr_valid === 1'b1 && nbr_ready !== 1'b1;
      end else if (nbr_pending) begin
        if (nbr_valid && nbr_ready) begin
          first_nbr_edge <= edges_high;
          nbr_pending <= 1'b0;
          if (edges_high < 3)
            fail($sformatf("neighbor header taken at edge %0d after rst_n rose", edges_high));
        end else if (edges_high >= 4) begin
          fail("neighbor header offered from the release of rst_n was not taken by edge 4");
          nbr_pending <= 1'b0;
        end
      end
    end

    // Known control outputs once the reset has acted
    if (acted || (!rst_n && edges_low >= 4)) begin
      if ($isunknown({cmd_ready, inter_ready, nbr_ready, pred_valid}))
        fail($sformatf("unknown stream control output: cmd_ready %b inter_ready %b nbr_ready %b pred_valid %b",
                       cmd_ready, inter_ready, nbr_ready, pred_valid));
      if (pred_valid === 1'b1 && $isunknown(pred_data))
        fail("unknown pred_data while pred_valid is 1");
      if ($isunknown(scan_out))
        fail("unknown scan_out");
    end
  end

  // Stream outputs are registered, so they move only at edges of clk
  realtime last_edge = 0.0;
  logic edge_seen = 1'b0;

  always @(posedge clk) begin
    last_edge = $realtime;
    edge_seen = 1'b1;
  end

  task automatic check_edge(input string name);
    if (edge_seen && $realtime != last_edge)
      fail($sformatf("%s changed %0.3f ns after an edge of clk", name, $realtime - last_edge));
  endtask

  always @(cmd_ready)
    check_edge("cmd_ready");

  always @(inter_ready)
    check_edge("inter_ready");

  always @(nbr_ready)
    check_edge("nbr_ready");

  always @(pred_valid)
    check_edge("pred_valid");

  always @(pred_data)
    check_edge("pred_data");

  // Fabric outputs known once hresetn has acted
  always @(posedge hclk) begin
    if (!hresetn)
      fabric_acted <= 1'b1;
    if (fabric_acted && $isunknown({hreadyout, hresp}))
      fail($sformatf("unknown AHB response: hreadyout %b hresp %b", hreadyout, hresp));
  end

endmodule
