// Two-entry command queue
module ciip_cmd_queue (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        config_needed,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        cmd_head_valid,
  output logic [1:0]  cmd_head_wcode,
  output logic [1:0]  cmd_head_hcode,
  output logic [2:0]  cmd_head_count,
  output logic [55:0] cmd_head_modes,
  input  logic        cmd_head_take,

  output logic        size_push,
  output logic [1:0]  size_wcode,
  output logic [1:0]  size_hcode,
  input  logic        size_pop
);

  localparam logic [2:0] SIZE_SLOTS = 3'd4;

  logic        beat_taken;
  logic        beat_valid;
  logic [63:0] beat;
  logic        have_first;
  logic [1:0]  first_wcode;
  logic [1:0]  first_hcode;
  logic [2:0]  first_count;
  logic        push;
  logic        pop;
  logic [55:0] mapped_modes;
  logic        tail_valid;
  logic [1:0]  tail_wcode;
  logic [1:0]  tail_hcode;
  logic [2:0]  tail_count;
  logic [55:0] tail_modes;
  logic [1:0]  entries;
  logic [1:0]  entries_next;
  logic [2:0]  sizes_out;
  logic [2:0]  sizes_out_next;
  logic        incoming;
  logic        ready_next;
  logic        config_waiting;
  logic        unit_active;
  logic        unit_clk;

  assign beat_taken = cmd_valid & cmd_ready;

  // Register each beat before decoding it
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_taken;
    if (cmd_ready)
      beat <= cmd_data;
  end

  assign push = beat_valid & ~beat[63] & have_first;
  assign pop  = cmd_head_take & cmd_head_valid;

  // Map reserved mode codes to planar
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      if (beat[7*i +: 7] > 7'd66)
        mapped_modes[7*i +: 7] = 7'd0;
      else
        mapped_modes[7*i +: 7] = beat[7*i +: 7];
    end
  end

  // Count queued commands and sizes not yet taken by the inter writer
  // A beat taken now may complete a command in the next cycle, so the ready
  // leaves room for it whenever it is not a first beat.
  assign entries_next   = entries + {1'b0, push} - {1'b0, pop};
  assign sizes_out_next = sizes_out + {2'd0, push} - {2'd0, size_pop};
  assign incoming       = beat_taken & ~cmd_data[63];
  assign ready_next     = ~core_reset
                        & ~config_needed
                        & ({1'b0, entries_next} + {2'd0, incoming} < 3'd2)
                        & (sizes_out_next + {2'd0, incoming} < SIZE_SLOTS);

  assign unit_active = core_reset
                     | config_needed
                     | config_waiting
                     | cmd_valid
                     | beat_valid
                     | cmd_head_take
                     | size_pop
                     | size_push;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Hold the first beat until the second one arrives
  // A beat without the first-beat marker where a first beat is expected is
  // dropped, and a new first beat replaces an unfinished command.
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      have_first <= 1'b0;
    end else if (beat_valid) begin
      have_first <= beat[63];
      if (beat[63]) begin
        first_wcode <= beat[1:0];
        first_hcode <= beat[3:2];
        first_count <= beat[6:4];
      end
    end
  end

  // Shift the queue towards the head
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      cmd_head_valid <= 1'b0;
      tail_valid     <= 1'b0;
    end else begin
      if (pop) begin
        cmd_head_valid <= tail_valid;
        cmd_head_wcode <= tail_wcode;
        cmd_head_hcode <= tail_hcode;
        cmd_head_count <= tail_count;
        cmd_head_modes <= tail_modes;
        tail_valid     <= 1'b0;
      end
      if (push) begin
        if (~cmd_head_valid | (pop & ~tail_valid)) begin
          cmd_head_valid <= 1'b1;
          cmd_head_wcode <= first_wcode;
          cmd_head_hcode <= first_hcode;
          cmd_head_count <= first_count;
          cmd_head_modes <= mapped_modes;
        end else begin
          tail_valid <= 1'b1;
          tail_wcode <= first_wcode;
          tail_hcode <= first_hcode;
          tail_count <= first_count;
          tail_modes <= mapped_modes;
        end
      end
    end
  end

  // Keep the counts and the registered ready
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      entries        <= 2'd0;
      sizes_out      <= 3'd0;
      cmd_ready      <= 1'b0;
      config_waiting <= 1'b1;
    end else begin
      entries        <= entries_next;
      sizes_out      <= sizes_out_next;
      cmd_ready      <= ready_next;
      config_waiting <= config_needed;
    end
  end

  // Pass the size of each command to the inter writer
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      size_push <= 1'b0;
    end else begin
      size_push <= push;
      if (push) begin
        size_wcode <= first_wcode;
        size_hcode <= first_hcode;
      end
    end
  end

endmodule
