// Reference word fetch and tap window
module ciip_tap_crossbar (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          block_valid,
  input  logic [1:0]    word_source,
  input  logic          word_left,
  input  logic          word_copy,
  input  logic [4:0]    word_index,
  input  logic [4:0]    above_word,
  input  logic [4:0]    left_word,
  input  logic [3:0]    window_shift,

  input  logic [1439:0] raw_above,
  input  logic [1439:0] raw_left,
  input  logic [799:0]  extension_a,
  input  logic [799:0]  extension_b,

  output logic [159:0]  first_word,
  output logic [159:0]  second_word,
  output logic [119:0]  window
);

  logic         unit_clk;
  logic [159:0] even_source [18];
  logic [159:0] odd_source [19];
  logic [159:0] even_next;
  logic [159:0] odd_next;
  logic [17:0]  even_select;
  logic [18:0]  odd_select;
  logic signed [4:0] even_index;
  logic signed [4:0] odd_index;
  logic         window_swap;
  logic [3:0]   shift_q [12];
  logic [319:0] pair;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | block_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // List the sources of each bank
  always_comb begin
    for (int w = 0; w < 9; w++) begin
      even_source[w] = raw_above[160*w +: 160];
      odd_source[w]  = raw_left[160*w +: 160];
    end
    for (int w = 0; w < 5; w++)
      even_source[9 + w] = raw_left[320*w +: 160];
    for (int w = 0; w < 4; w++)
      odd_source[9 + w] = raw_above[320*w + 160 +: 160];
    even_source[14] = extension_a[160 +: 160];
    even_source[15] = extension_a[480 +: 160];
    even_source[16] = extension_b[160 +: 160];
    even_source[17] = extension_b[480 +: 160];
    odd_source[13]  = extension_a[0 +: 160];
    odd_source[14]  = extension_a[320 +: 160];
    odd_source[15]  = extension_a[640 +: 160];
    odd_source[16]  = extension_b[0 +: 160];
    odd_source[17]  = extension_b[320 +: 160];
    odd_source[18]  = extension_b[640 +: 160];
  end

  // Decode the two words of the window into bank selects
  // Even and odd virtual words come from separate source sets. Virtual word k
  // is word k of the main line for k >= 0 and word -k-1 of the projected
  // extension otherwise. A planar tile takes one above and one left word.
  assign window_swap = (word_source == 2'd1) & word_index[0];
  assign even_index  = word_index[0] ? word_index + 5'sd1 : word_index;
  assign odd_index   = word_index[0] ? word_index : word_index + 5'sd1;

  always_comb begin
    even_select = 18'd0;
    odd_select  = 19'd0;
    if (word_source == 2'd2) begin
      even_select[above_word] = 1'b1;
      odd_select[left_word]   = 1'b1;
    end else if (word_source == 2'd1) begin
      if (!even_index[4]) begin
        if (word_left)
          even_select[9 + even_index[3:1]] = 1'b1;
        else
          even_select[{1'b0, even_index[3:0]}] = 1'b1;
      end else begin
        even_select[5'd14 + {3'd0, word_copy, even_index == -5'sd4}] = 1'b1;
      end
      if (!odd_index[4]) begin
        if (odd_index == 5'sd9)
          odd_select = 19'd0;
        else if (word_left)
          odd_select[{1'b0, odd_index[3:0]}] = 1'b1;
        else
          odd_select[9 + odd_index[3:1]] = 1'b1;
      end else begin
        case (odd_index)
          -5'sd1:  odd_select[word_copy ? 16 : 13] = 1'b1;
          -5'sd3:  odd_select[word_copy ? 17 : 14] = 1'b1;
          default: odd_select[word_copy ? 18 : 15] = 1'b1;
        endcase
      end
    end
  end

  // Select one word of each bank with one-hot selects
  always_comb begin
    even_next = 160'd0;
    for (int s = 0; s < 18; s++)
      even_next = even_next | (even_source[s] & {160{even_select[s]}});
    odd_next = 160'd0;
    for (int s = 0; s < 19; s++)
      odd_next = odd_next | (odd_source[s] & {160{odd_select[s]}});
  end

  // Put the word of the lower index first and register both
  always_ff @(posedge unit_clk) begin
    if (block_valid) begin
      first_word  <= window_swap ? odd_next : even_next;
      second_word <= window_swap ? even_next : odd_next;
      for (int i = 0; i < 12; i++)
        shift_q[i] <= window_shift;
    end
  end

  // Form the twelve-sample window from the two registered words
  // Each window sample has its own copy of the shift, so no select register
  // drives the whole window.
  assign pair = {second_word, first_word};

  always_comb begin
    for (int i = 0; i < 12; i++)
      window[10*i +: 10] = pair[10*(shift_q[i] + 5'(i)) +: 10];
  end

endmodule
