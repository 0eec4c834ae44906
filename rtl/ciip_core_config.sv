// Core configuration copy and status crossing
module ciip_core_config (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        config_request,
  input  logic        config_hold_fuse_en,
  input  logic [2:0]  config_hold_w_force,
  input  logic        config_hold_restore,
  input  logic        config_superseded,
  output logic        config_ack,
  output logic        config_needed,

  input  logic        done_request,
  output logic        done_ack,
  output logic [31:0] done_count,

  input  logic        cu_done,
  output logic        cfg_fuse_en,
  output logic [2:0]  cfg_w_force
);

  logic        config_request_synced;
  logic        config_superseded_synced;
  logic        config_restore_due;
  logic        done_request_synced;
  logic        config_lands;
  logic        done_capture;
  logic [31:0] done_counter;
  logic        cu_done_seen;
  logic        unit_active;
  logic        unit_clk;

  // Synchronize the fabric requests
  ciip_sync #(.WIDTH(3)) u_request_sync (
    .clk      (clk),
    .data_in  ({config_request, config_superseded, done_request}),
    .data_out ({config_request_synced, config_superseded_synced, done_request_synced})
  );

  // Register the completion pulse before the count, which is not urgent
  always_ff @(posedge clk) begin
    if (core_reset)
      cu_done_seen <= 1'b0;
    else
      cu_done_seen <= cu_done;
  end

  assign config_lands = config_request_synced & ~config_ack;
  assign done_capture = done_request_synced & ~done_ack & ~config_needed;

  // Gate the clock while no request changes and no CU completes
  assign unit_active = core_reset
                     | cu_done_seen
                     | config_restore_due
                     | (config_request_synced ^ config_ack)
                     | (done_request_synced ^ done_ack);

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Land the configuration
  // Only a transfer that the register block started after it saw the
  // request level clears it, so the register block always sees a core reset.
  // The clear waits one edge and is dropped when a later write superseded the
  // transfer, because the superseded flag can cross one edge behind the
  // request. The register block then sends the written value.
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      config_ack         <= 1'b0;
      config_needed      <= 1'b1;
      config_restore_due <= 1'b0;
      cfg_fuse_en        <= 1'b1;
      cfg_w_force        <= 3'd0;
    end else begin
      config_ack         <= config_request_synced;
      config_restore_due <= config_lands & config_hold_restore;
      if (config_lands) begin
        cfg_fuse_en <= config_hold_fuse_en;
        cfg_w_force <= config_hold_w_force;
      end
      if (config_restore_due & ~config_superseded_synced)
        config_needed <= 1'b0;
    end
  end

  // Count completed CUs
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      done_counter <= 32'd0;
    else if (cu_done_seen)
      done_counter <= done_counter + 32'd1;
  end

  // Answer a count request with held data
  // The answer waits while the configuration is needed, so a request left
  // over from before a core reset is never answered.
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      done_ack <= 1'b0;
    end else begin
      if (done_capture)
        done_count <= done_counter;
      done_ack <= done_request_synced & ~config_needed;
    end
  end

endmodule
