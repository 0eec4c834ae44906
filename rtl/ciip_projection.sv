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
  logic [7:0]  slot_position [16];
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
  logic [6:0]  source_reach;
  logic        source_more;
  logic [7:0]  position [16];
  logic [15:0] valid;
  logic [15:0] corner;

  logic        step;
  logic        word_done;
  logic        load;
  logic [159:0] side_word;
  logic [9:0]  main_corner;
  logic [9:0]  gathered [16];
  logic [15:0] remaining;

  logic [9:0]  extension [2][5][16];

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | job_start | active | next_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Side index of distance n, (n * inv + 256) >> 9, by angle magnitude
  function automatic logic [11:0] side_index(input logic [3:0] magnitude, input logic [6:0] n);
    logic [21:0] scaled;
    case (magnitude)
      4'd0:    scaled = 22'(n) * 22'd16384;
      4'd1:    scaled = 22'(n) * 22'd8192;
      4'd2:    scaled = 22'(n) * 22'd5461;
      4'd3:    scaled = 22'(n) * 22'd4096;
      4'd4:    scaled = 22'(n) * 22'd2731;
      4'd5:    scaled = 22'(n) * 22'd2048;
      4'd6:    scaled = 22'(n) * 22'd1638;
      4'd7:    scaled = 22'(n) * 22'd1365;
      4'd8:    scaled = 22'(n) * 22'd1170;
      4'd9:    scaled = 22'(n) * 22'd1024;
      4'd10:   scaled = 22'(n) * 22'd910;
      4'd11:   scaled = 22'(n) * 22'd819;
      4'd12:   scaled = 22'(n) * 22'd712;
      4'd13:   scaled = 22'(n) * 22'd630;
      4'd14:   scaled = 22'(n) * 22'd565;
      default: scaled = 22'(n) * 22'd512;
    endcase
    side_index = 12'((scaled + 22'd256) >> 9);
  endfunction

  // Side samples that a pass reaches, ceil(n2 * |a| / 32)
  function automatic logic [6:0] side_reach(input logic [3:0] magnitude, input logic [1:0] side_code,
                                            input logic template_block);
    logic [6:0]  side;
    logic [5:0]  angle;
    logic [12:0] product;
    side = (7'd8 << side_code) + (template_block ? 7'd2 : 7'd0);
    case (magnitude)
      4'd0:    angle = 6'd1;
      4'd1:    angle = 6'd2;
      4'd2:    angle = 6'd3;
      4'd3:    angle = 6'd4;
      4'd4:    angle = 6'd6;
      4'd5:    angle = 6'd8;
      4'd6:    angle = 6'd10;
      4'd7:    angle = 6'd12;
      4'd8:    angle = 6'd14;
      4'd9:    angle = 6'd16;
      4'd10:   angle = 6'd18;
      4'd11:   angle = 6'd20;
      4'd12:   angle = 6'd23;
      4'd13:   angle = 6'd26;
      4'd14:   angle = 6'd29;
      default: angle = 6'd32;
    endcase
    product    = 13'(side) * 13'(angle) + 13'd31;
    side_reach = 7'(product >> 5);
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
    source_reach = source_negative ? side_reach(source_magnitude, source_side_code, source_template) : 7'd0;
    source_more  = source_word != 3'(source_reach >> 4);
  end

  // Place each slot of the source word on the side line
  // Slot t of extension word c holds ref[-n] with n = 16c + 15 - t, read from
  // side[min((n * inv + 256) >> 9, E)], which is raw position idx - 1.
  always_comb begin
    logic [6:0]  distance;
    logic [11:0] index;
    for (int t = 0; t < 16; t++) begin
      distance    = {source_word, 4'(15 - t)};
      index       = side_index(source_magnitude, distance);
      if (index > 12'(source_last_index))
        index = 12'(source_last_index);
      position[t] = 8'(index - 12'd1);
      valid[t]    = (distance != 7'd0) && (distance <= source_reach);
      corner[t]   = distance == 7'd0;
    end
  end

  // Gather the slots that fall in the current side word
  assign side_word   = vertical ? raw_left[160*window +: 160] : raw_above[160*window +: 160];
  assign main_corner = vertical ? corner_above : corner_left;
  assign step        = active & raw_ready;

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      gathered[t]  = slot_corner[t] ? main_corner : side_word[10*slot_position[t][3:0] +: 10];
      remaining[t] = slot_valid[t] & (slot_position[t][7:4] > window);
    end
  end

  assign word_done = remaining == 16'd0;
  assign load      = source_valid & (~active | (step & word_done));

  always_ff @(posedge unit_clk) begin
    if (step) begin
      for (int t = 0; t < 16; t++) begin
        if (slot_corner[t] || (slot_valid[t] && slot_position[t][7:4] == window))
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

      if (load && source_more) begin
        next_valid      <= 1'b1;
        next_magnitude  <= source_magnitude;
        next_negative   <= source_negative;
        next_side_code  <= source_side_code;
        next_template   <= source_template;
        next_vertical   <= source_vertical;
        next_copy       <= source_copy;
        next_last_index <= source_last_index;
        next_word       <= source_word + 3'd1;
      end else if (job_start && (next_valid || !load)) begin
        next_valid      <= 1'b1;
        next_magnitude  <= job_magnitude;
        next_negative   <= job_negative;
        next_side_code  <= job_side_code;
        next_template   <= job_template;
        next_vertical   <= job_vertical;
        next_copy       <= job_copy;
        next_last_index <= job_last_index;
        next_word       <= 3'd0;
      end else if (load) begin
        next_valid <= 1'b0;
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
