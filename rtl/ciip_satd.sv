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
  logic signed [14:0] spectrum [16];
  logic signed [14:0] spectrum_q [16];
  logic [14:0]        flipped [16];
  logic [15:0]        pair [8];
  logic [15:0]        pair_q [8];
  logic [19:0]        total;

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

  // Finish the transforms and combine the two rows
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
    for (int c = 0; c < 8; c++) begin
      spectrum[c]     = 15'(stage_c[c]) + 15'(stage_c[c + 8]);
      spectrum[c + 8] = 15'(stage_c[c]) - 15'(stage_c[c + 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    tag_2 <= tag_1;
    if (valid_1)
      spectrum_q <= spectrum;
  end

  // Add the magnitudes in pairs
  // A magnitude is the ones' complement of a negative coefficient plus its
  // sign bit, and both go into the pair sum.
  always_comb begin
    for (int s = 0; s < 16; s++)
      flipped[s] = spectrum_q[s][14] ? ~spectrum_q[s] : spectrum_q[s];
    for (int p = 0; p < 8; p++)
      pair[p] = 16'(flipped[2*p]) + 16'(flipped[2*p+1]) + 16'(spectrum_q[2*p][14]) + 16'(spectrum_q[2*p+1][14]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_3 <= 1'b0;
    else
      valid_3 <= valid_2;
    tag_3 <= tag_2;
    if (valid_2)
      pair_q <= pair;
  end

  // Sum the magnitudes and round
  always_comb begin
    total = 20'd2;
    for (int p = 0; p < 8; p++)
      total = total + 20'(pair_q[p]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else
      out_valid <= valid_3;
    out_tag <= tag_3;
    if (valid_3)
      satd <= total[17:2];
  end

endmodule
