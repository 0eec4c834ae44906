// Reference word fetch and tap window
module ciip_tap_crossbar (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          block_valid,
  input  logic [17:0]   even_select,
  input  logic [18:0]   odd_select,
  input  logic          window_swap,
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
