// Projected reference line builder
module ciip_projection (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          job_start,
  input  logic [6:0]    job_angle,
  input  logic          job_vertical,
  input  logic          job_copy,
  input  logic [6:0]    job_side_size,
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
  logic        active;
  logic        walking;
  logic        vertical;
  logic        copy;
  logic [14:0] inverse;
  logic [6:0]  needed;
  logic [7:0]  last_index;
  logic [2:0]  word;
  logic [2:0]  last_word;
  logic [3:0]  window;
  logic [3:0]  window_last;

  logic [2:0]  compute_word;
  logic [7:0]  position [16];
  logic [15:0] slot_valid;
  logic [15:0] slot_corner;
  logic [3:0]  first_window;
  logic [3:0]  final_window;
  logic [7:0]  slot_position [16];
  logic [15:0] slot_valid_q;
  logic [15:0] slot_corner_q;

  logic [6:0]  magnitude;
  logic [14:0] inverse_next;
  logic signed [13:0] reach;
  logic [159:0] side_word;
  logic [9:0]  main_corner;
  logic [9:0]  gathered [16];
  logic        word_done;
  logic        job_done;

  logic [9:0]  extension [2][5][16];

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | job_start | active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Inverse angle by magnitude
  assign magnitude = job_angle[6] ? 7'(-job_angle) : job_angle;

  always_comb begin
    case (magnitude)
      7'd1:    inverse_next = 15'd16384;
      7'd2:    inverse_next = 15'd8192;
      7'd3:    inverse_next = 15'd5461;
      7'd4:    inverse_next = 15'd4096;
      7'd6:    inverse_next = 15'd2731;
      7'd8:    inverse_next = 15'd2048;
      7'd10:   inverse_next = 15'd1638;
      7'd12:   inverse_next = 15'd1365;
      7'd14:   inverse_next = 15'd1170;
      7'd16:   inverse_next = 15'd1024;
      7'd18:   inverse_next = 15'd910;
      7'd20:   inverse_next = 15'd819;
      7'd23:   inverse_next = 15'd712;
      7'd26:   inverse_next = 15'd630;
      7'd29:   inverse_next = 15'd565;
      default: inverse_next = 15'd512;
    endcase
  end

  // Count the side samples the pass can reach, ceil(n2 * |a| / 32)
  assign reach = $signed({7'd0, job_side_size}) * $signed(job_angle);

  // Hold the job
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      active     <= 1'b0;
      walking    <= 1'b0;
      copy_ready <= 2'b00;
    end else if (job_start) begin
      active             <= 1'b1;
      walking            <= 1'b0;
      copy_ready[job_copy] <= 1'b0;
      vertical           <= job_vertical;
      copy               <= job_copy;
      inverse            <= inverse_next;
      last_index         <= job_last_index;
      if (job_angle[6]) begin
        needed    <= 7'(-(reach >>> 5));
        last_word <= 3'(7'(-(reach >>> 5)) >> 4);
      end else begin
        needed    <= 7'd0;
        last_word <= 3'd0;
      end
      word <= 3'd0;
    end else if (active) begin
      if (!walking) begin
        walking     <= 1'b1;
        window      <= first_window;
        window_last <= final_window;
      end else if (raw_ready) begin
        if (job_done) begin
          active           <= 1'b0;
          walking          <= 1'b0;
          copy_ready[copy] <= 1'b1;
        end else if (word_done) begin
          word        <= word + 3'd1;
          window      <= first_window;
          window_last <= final_window;
        end else begin
          window <= window + 4'd1;
        end
      end
    end
  end

  assign word_done      = walking & (window == window_last);
  assign job_done       = word_done & (word == last_word);
  assign idle           = ~active;
  assign available      = ~active | (walking & raw_ready & job_done);
  assign copy_finishing = {2{active & walking & raw_ready & job_done}} & {copy, ~copy};

  // Place each slot of the next word on the side line
  // Slot t of extension word c holds ref[-n] with n = 16c + 15 - t, read from
  // side[min((n * inv + 256) >> 9, E)], which is raw position idx - 1.
  assign compute_word = walking ? word + 3'd1 : 3'd0;

  always_comb begin
    logic [21:0] scaled;
    logic [12:0] index;
    logic [6:0]  distance;
    for (int t = 0; t < 16; t++) begin
      distance       = {compute_word, 4'(15 - t)};
      scaled         = 22'(distance) * 22'(inverse) + 22'd256;
      index          = scaled[21:9];
      if (index > 13'(last_index))
        index = 13'(last_index);
      position[t]    = 8'(index - 13'd1);
      slot_valid[t]  = (distance != 7'd0) && (distance <= needed);
      slot_corner[t] = (distance == 7'd0);
    end
  end

  // Find the side words that the valid slots span
  always_comb begin
    logic [6:0]  low_distance;
    logic [6:0]  high_distance;
    logic [21:0] low_scaled;
    logic [21:0] high_scaled;
    logic [12:0] low_index;
    logic [12:0] high_index;
    low_distance  = (compute_word == 3'd0) ? 7'd1 : {compute_word, 4'd0};
    high_distance = ({compute_word, 4'd15} < needed) ? {compute_word, 4'd15} : needed;
    if (high_distance < low_distance)
      high_distance = low_distance;
    low_scaled  = 22'(low_distance) * 22'(inverse) + 22'd256;
    high_scaled = 22'(high_distance) * 22'(inverse) + 22'd256;
    low_index   = (low_scaled[21:9] > 13'(last_index)) ? 13'(last_index) : low_scaled[21:9];
    high_index  = (high_scaled[21:9] > 13'(last_index)) ? 13'(last_index) : high_scaled[21:9];
    first_window = 4'((low_index - 13'd1) >> 4);
    final_window = 4'((high_index - 13'd1) >> 4);
  end

  always_ff @(posedge unit_clk) begin
    if (active && (!walking || (raw_ready && word_done))) begin
      slot_position <= position;
      slot_valid_q  <= slot_valid;
      slot_corner_q <= slot_corner;
    end
  end

  // Gather the slots that fall in the current side word
  assign side_word   = vertical ? raw_left[160*window +: 160] : raw_above[160*window +: 160];
  assign main_corner = vertical ? corner_above : corner_left;

  always_comb begin
    for (int t = 0; t < 16; t++)
      gathered[t] = slot_corner_q[t] ? main_corner : side_word[10*slot_position[t][3:0] +: 10];
  end

  always_ff @(posedge unit_clk) begin
    if (active && walking && raw_ready) begin
      for (int t = 0; t < 16; t++) begin
        if (slot_corner_q[t] || (slot_valid_q[t] && slot_position[t][7:4] == window))
          extension[copy][word][t] <= gathered[t];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int t = 0; t < 16; t++) begin
        extension_a[160*c + 10*t +: 10] = extension[0][c][t];
        extension_b[160*c + 10*t +: 10] = extension[1][c][t];
      end
    end
  end

endmodule
