// Projected reference line builder
module ciip_projection (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          job_start,
  input  logic [3:0]    job_magnitude,
  input  logic          job_negative,
  input  logic [1:0]    job_side_code,
  input  logic          job_template,
  input  logic          job_vertical,
  input  logic          job_copy,
  input  logic [7:0]    job_last_index,

  input  logic          raw_ready,
  input  logic [1439:0] raw_above,
  input  logic [1439:0] raw_left,
  input  logic [9:0]    corner_above,
  input  logic [9:0]    corner_left,
  input  logic [9:0]    end_above,
  input  logic [9:0]    end_left,

  output logic          idle,
  output logic          available,
  output logic [1:0]    copy_ready,
  output logic [1:0]    copy_finishing,
  output logic [799:0]  extension_a,
  output logic [799:0]  extension_b
);

  logic        unit_clk;

  // word being gathered
  logic        active;
  logic        vertical;
  logic        copy;
  logic [2:0]  word;
  logic        last;
  logic [3:0]  window;
  logic [7:0]  last_index;
  logic [11:0] slot_position [16];
  logic [15:0] slot_valid;
  logic [15:0] slot_corner;

  // next word to place, of the same job or of the next one
  logic        next_valid;
  logic [3:0]  next_magnitude;
  logic        next_negative;
  logic [1:0]  next_side_code;
  logic        next_template;
  logic        next_vertical;
  logic        next_copy;
  logic [7:0]  next_last_index;
  logic [2:0]  next_word;

  // placement of the source word
  logic        source_valid;
  logic [3:0]  source_magnitude;
  logic        source_negative;
  logic [1:0]  source_side_code;
  logic        source_template;
  logic        source_vertical;
  logic        source_copy;
  logic [7:0]  source_last_index;
  logic [2:0]  source_word;
  logic        source_more;
  logic [11:0] position [16];
  logic [15:0] valid;
  logic [15:0] corner;
  logic [15:0] magnitude_select;
  logic [4:0]  word_select;

  logic        step;
  logic        word_done;
  logic        load;
  logic [159:0] side_word;
  logic [9:0]  main_corner;
  logic [9:0]  side_end;
  logic [15:0] clamped;
  logic [9:0]  gathered [16];
  logic [15:0] remaining;

  logic [9:0]  extension [2][5][16];

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | job_start | active | next_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Inverse angle by magnitude code
  localparam int INVERSE [16] = '{16384, 8192, 5461, 4096, 2731, 2048, 1638, 1365,
                                  1170, 1024, 910, 819, 712, 630, 565, 512};

  localparam int MAGNITUDE [16] = '{1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};

  // Side samples that a pass reaches, ceil(n2 * |a| / 32)
  function automatic int side_reach(input int magnitude_index, input int side_code, input int template_block);
    int side;
    side       = (8 << side_code) + (template_block != 0 ? 2 : 0);
    side_reach = (side * MAGNITUDE[magnitude_index] + 31) / 32;
  endfunction

  // Take the next word from the register, or a new job straight from its start
  // The choice depends on registers only, so the placement below starts from
  // a settled source.
  always_comb begin
    if (next_valid) begin
      source_valid      = 1'b1;
      source_magnitude  = next_magnitude;
      source_negative   = next_negative;
      source_side_code  = next_side_code;
      source_template   = next_template;
      source_vertical   = next_vertical;
      source_copy       = next_copy;
      source_last_index = next_last_index;
      source_word       = next_word;
    end else begin
      source_valid      = job_start;
      source_magnitude  = job_magnitude;
      source_negative   = job_negative;
      source_side_code  = job_side_code;
      source_template   = job_template;
      source_vertical   = job_vertical;
      source_copy       = job_copy;
      source_last_index = job_last_index;
      source_word       = 3'd0;
    end
  end

  assign magnitude_select = 16'd1 << source_magnitude;
  assign word_select      = 5'd1 << source_word;

  // Decide slot validity and further words from one-hot selects of constants
  always_comb begin
    logic [3:0] side_select;
    logic [1:0] template_select;
    side_select     = 4'd1 << source_side_code;
    template_select = 2'd1 << source_template;
    source_more     = 1'b0;
    for (int t = 0; t < 16; t++)
      valid[t] = 1'b0;
    for (int m = 0; m < 16; m++) begin
      for (int c = 0; c < 4; c++) begin
        for (int p = 0; p < 2; p++) begin
          for (int w = 0; w < 5; w++) begin
            if (source_negative && magnitude_select[m] && side_select[c] && template_select[p] && word_select[w]) begin
              if (w < side_reach(m, c, p) / 16)
                source_more = 1'b1;
              for (int t = 0; t < 16; t++)
                if (16 * w + 15 - t != 0 && 16 * w + 15 - t <= side_reach(m, c, p))
                  valid[t] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Place each slot of the source word on the side line
  // Slot t of extension word c holds ref[-n] with n = 16c + 15 - t, read from
  // side[min((n * inv + 256) >> 9, E)], which is raw position idx - 1. The
  // limit at E is applied while gathering, from the line's last sample.
  // The position is a sum of constants selected by one-hot magnitude and word,
  // which keeps the table two gates deep.
  always_comb begin
    logic [6:0] distance;
    for (int t = 0; t < 16; t++) begin
      distance    = {source_word, 4'(15 - t)};
      position[t] = 12'd0;
      for (int m = 0; m < 16; m++)
        for (int w = 0; w < 5; w++)
          if (magnitude_select[m] && word_select[w])
            position[t] = position[t] | 12'((((16 * w + 15 - t) * INVERSE[m]) - 256) >>> 9);
      corner[t]   = distance == 7'd0;
    end
  end

  // Gather the slots that fall in the current side word
  assign side_word   = vertical ? raw_left[160*window +: 160] : raw_above[160*window +: 160];
  assign main_corner = vertical ? corner_above : corner_left;
  assign side_end    = vertical ? end_left : end_above;
  assign step        = active & raw_ready;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      clamped[t]   = slot_position[t] >= 12'(last_index);
      gathered[t]  = slot_corner[t] ? main_corner
                   : clamped[t] ? side_end : side_word[10*slot_position[t][3:0] +: 10];
      remaining[t] = slot_valid[t] & ~clamped[t] & (slot_position[t][11:4] > 8'(window));
    end
  end

  assign word_done = remaining == 16'd0;
  assign load      = source_valid & (~active | (step & word_done));

  always_ff @(posedge unit_clk) begin
    if (step) begin
      for (int t = 0; t < 16; t++) begin
        if (slot_corner[t] || (slot_valid[t] && (clamped[t] || slot_position[t][11:4] == 8'(window))))
          extension[copy][word][t] <= gathered[t];
      end
    end
  end

  // Move the source into the gather stage and line up what follows
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      active     <= 1'b0;
      next_valid <= 1'b0;
      copy_ready <= 2'b00;
    end else begin
      if (step && word_done && last)
        copy_ready[copy] <= 1'b1;
      if (job_start)
        copy_ready[job_copy] <= 1'b0;

      if (load) begin
        active        <= 1'b1;
        vertical      <= source_vertical;
        copy          <= source_copy;
        word          <= source_word;
        last_index    <= source_last_index;
        last          <= ~source_more;
        window        <= position[(source_word == 3'd0) ? 14 : 15][7:4];
        slot_position <= position;
        slot_valid    <= valid;
        slot_corner   <= corner;
      end else if (step) begin
        if (word_done)
          active <= 1'b0;
        else
          window <= window + 4'd1;
      end

      // A job arrives only while the next-word register is empty, so its
      // fields load unconditionally and only the valid bit and the word
      // depend on the placement of this cycle.
      if (next_valid) begin
        if (load) begin
          next_valid <= source_more;
          next_word  <= next_word + 3'd1;
        end
      end else if (job_start) begin
        next_valid      <= ~load | source_more;
        next_magnitude  <= job_magnitude;
        next_negative   <= job_negative;
        next_side_code  <= job_side_code;
        next_template   <= job_template;
        next_vertical   <= job_vertical;
        next_copy       <= job_copy;
        next_last_index <= job_last_index;
        next_word       <= {2'b00, load};
      end
    end
  end

  // A job may start when the next-word register is free in the cycle that it arrives
  assign idle           = ~active & ~next_valid;
  assign available      = ~next_valid & ~(job_start & ~load) & ~(load & source_more);
  assign copy_finishing = {2{step & word_done & last}} & {copy, ~copy};

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int t = 0; t < 16; t++) begin
        extension_a[160*c + 10*t +: 10] = extension[0][c][t];
        extension_b[160*c + 10*t +: 10] = extension[1][c][t];
      end
    end
  end

endmodule
