// Template block SATD
module ciip_satd #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [159:0]         predicted,
  input  logic [159:0]         reconstructed,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          satd
);

  logic                 valid_1;
  logic                 valid_2;
  logic                 valid_3;
  logic [TAG_WIDTH-1:0] tag_1;
  logic [TAG_WIDTH-1:0] tag_2;
  logic [TAG_WIDTH-1:0] tag_3;

  logic signed [10:0] difference [16];
  logic signed [11:0] stage_a [16];
  logic signed [11:0] stage_a_q [16];
  logic signed [12:0] stage_b [16];
  logic signed [13:0] stage_c [16];
  logic signed [13:0] stage_c_q [16];
  logic [12:0]        magnitude [16];
  logic [13:0]        larger [8];
  logic [13:0]        larger_q [8];
  logic [16:0]        total;

  // Subtract and take the first butterfly of each row
  always_comb begin
    for (int s = 0; s < 16; s++)
      difference[s] = $signed({1'b0, predicted[10*s +: 10]}) - $signed({1'b0, reconstructed[10*s +: 10]});
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        stage_a[8*r + k]     = 12'(difference[8*r + k]) + 12'(difference[8*r + k + 4]);
        stage_a[8*r + k + 4] = 12'(difference[8*r + k]) - 12'(difference[8*r + k + 4]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_1 <= 1'b0;
    else
      valid_1 <= in_valid;
    tag_1 <= in_tag;
    if (in_valid)
      stage_a_q <= stage_a;
  end

  // Finish the transform of each row
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 2; k++) begin
        stage_b[8*r + k]     = 13'(stage_a_q[8*r + k]) + 13'(stage_a_q[8*r + k + 2]);
        stage_b[8*r + k + 2] = 13'(stage_a_q[8*r + k]) - 13'(stage_a_q[8*r + k + 2]);
        stage_b[8*r + k + 4] = 13'(stage_a_q[8*r + k + 4]) + 13'(stage_a_q[8*r + k + 6]);
        stage_b[8*r + k + 6] = 13'(stage_a_q[8*r + k + 4]) - 13'(stage_a_q[8*r + k + 6]);
      end
      for (int k = 0; k < 8; k += 2) begin
        stage_c[8*r + k]     = 14'(stage_b[8*r + k]) + 14'(stage_b[8*r + k + 1]);
        stage_c[8*r + k + 1] = 14'(stage_b[8*r + k]) - 14'(stage_b[8*r + k + 1]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    tag_2 <= tag_1;
    if (valid_1)
      stage_c_q <= stage_c;
  end

  // Take the larger magnitude of each column pair
  // The rows combine as x + y and x - y, and |x + y| + |x - y| = 2 max(|x|, |y|),
  // so the last butterfly is replaced by a compare. A magnitude is the ones'
  // complement of a negative coefficient plus its sign bit, and on equal
  // complements the larger magnitude is the one with a sign bit set.
  always_comb begin
    for (int s = 0; s < 16; s++)
      magnitude[s] = stage_c_q[s][13] ? ~stage_c_q[s][12:0] : stage_c_q[s][12:0];
    for (int c = 0; c < 8; c++) begin
      if (magnitude[c] > magnitude[c + 8])
        larger[c] = {magnitude[c], stage_c_q[c][13]};
      else if (magnitude[c] < magnitude[c + 8])
        larger[c] = {magnitude[c + 8], stage_c_q[c + 8][13]};
      else
        larger[c] = {magnitude[c], stage_c_q[c][13] | stage_c_q[c + 8][13]};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
    tag_3 <= tag_2;
    if (valid_2)
      larger_q <= larger;
  end

  // Sum the magnitudes and round, (2 * sum + 2) >> 2
  always_comb begin
    total = 17'd1;
    for (int c = 0; c < 8; c++)
      total = total + 17'(larger_q[c][13:1]) + 17'(larger_q[c][0]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else
      out_valid <= valid_3;
    out_tag <= tag_3;
    if (valid_3)
      satd <= total[16:1];
  end

endmodule
