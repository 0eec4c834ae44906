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
  logic [TAG_WIDTH-1:0] tag_1;
  logic [TAG_WIDTH-1:0] tag_2;

  logic signed [10:0] difference [16];
  logic signed [11:0] stage_a [16];
  logic signed [12:0] stage_b [16];
  logic signed [12:0] stage_b_q [16];
  logic signed [13:0] stage_c [16];
  logic signed [14:0] spectrum [16];
  logic [14:0]        flipped [16];
  logic [14:0]        flipped_q [16];
  logic [15:0]        negative_q;
  logic [19:0]        total;

  // Subtract and take the first two butterflies of each row
  always_comb begin
    for (int s = 0; s < 16; s++)
      difference[s] = $signed({1'b0, predicted[10*s +: 10]}) - $signed({1'b0, reconstructed[10*s +: 10]});
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 4; k++) begin
        stage_a[8*r + k]     = 12'(difference[8*r + k]) + 12'(difference[8*r + k + 4]);
        stage_a[8*r + k + 4] = 12'(difference[8*r + k]) - 12'(difference[8*r + k + 4]);
      end
      for (int k = 0; k < 2; k++) begin
        stage_b[8*r + k]     = 13'(stage_a[8*r + k]) + 13'(stage_a[8*r + k + 2]);
        stage_b[8*r + k + 2] = 13'(stage_a[8*r + k]) - 13'(stage_a[8*r + k + 2]);
        stage_b[8*r + k + 4] = 13'(stage_a[8*r + k + 4]) + 13'(stage_a[8*r + k + 6]);
        stage_b[8*r + k + 6] = 13'(stage_a[8*r + k + 4]) - 13'(stage_a[8*r + k + 6]);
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
      stage_b_q <= stage_b;
  end

  // Finish the transforms, combine the rows and fold the sign
  // The magnitude is taken as the ones' complement here, and the missing
  // ones of the negative coefficients are added into the final sum.
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < 8; k += 2) begin
        stage_c[8*r + k]     = 14'(stage_b_q[8*r + k]) + 14'(stage_b_q[8*r + k + 1]);
        stage_c[8*r + k + 1] = 14'(stage_b_q[8*r + k]) - 14'(stage_b_q[8*r + k + 1]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      spectrum[c]     = 15'(stage_c[c]) + 15'(stage_c[c + 8]);
      spectrum[c + 8] = 15'(stage_c[c]) - 15'(stage_c[c + 8]);
    end
    for (int s = 0; s < 16; s++)
      flipped[s] = spectrum[s][14] ? ~spectrum[s] : spectrum[s];
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    tag_2 <= tag_1;
    if (valid_1) begin
      flipped_q <= flipped;
      for (int s = 0; s < 16; s++)
        negative_q[s] <= spectrum[s][14];
    end
  end

  // Sum the magnitudes and round
  always_comb begin
    total = 20'd2;
    for (int s = 0; s < 16; s++)
      total = total + 20'(flipped_q[s]) + 20'(negative_q[s]);
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      out_valid <= 1'b0;
    else
      out_valid <= valid_2;
    out_tag <= tag_2;
    if (valid_2)
      satd <= total[17:2];
  end

endmodule
