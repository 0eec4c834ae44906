// Fusion and blend of a tile
module ciip_blend #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  input  logic                 block_valid,
  input  logic [1:0]           block_pass,
  input  logic [1:0]           block_slot,
  input  logic [TAG_WIDTH-1:0] block_tag,
  input  logic [159:0]         block,

  input  logic [15:0][3:0]     fusion_quotient,
  input  logic [15:0][2:0]     blend_weight,
  input  logic [7:0][2:0]      inter_weight,
  input  logic [479:0]         window_data,

  output logic                 tile_valid,
  output logic [TAG_WIDTH-1:0] tile_tag,
  output logic [159:0]         tile
);

  localparam logic [1:0] PASS_FIRST  = 2'd1;
  localparam logic [1:0] PASS_SECOND = 2'd2;

  typedef struct packed {
    logic high_double;
    logic middle_negate;
    logic middle_double;
    logic middle_single;
    logic low_negate;
    logic low_double;
    logic low_single;
  } weight_digits_t;

  logic                 unit_clk;
  logic [15:0]          first [16];
  weight_digits_t       digits_next [16];
  weight_digits_t       digits [16];
  logic [1:0]           correction [16];
  logic [159:0]         intra;
  logic [159:0]         intra_q;
  logic [12:0]          inter_part [16];
  logic                 intra_valid;
  logic [TAG_WIDTH-1:0] tag_q;
  logic [159:0]         blended;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | block_valid | intra_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Recode the second pass weight 32 - q into digits of 16, 4 and 1
  // The digits are 2 - q[3], 2q[3] - q[2] - q[1] and 2q[1] - q[0], each in
  // -2..2, so the second pass adds three rows of its sample to the first
  // instead of the sample times 32 and four rows of q. A negative row is
  // added inverted, and its missing 1 is carried in the first pass's sum.
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [3:0] q;
      q                            = fusion_quotient[s];
      digits_next[s].high_double   = ~q[3];
      digits_next[s].middle_negate = ~q[3] & (q[2] | q[1]);
      digits_next[s].middle_double = q[3] ? ~(q[2] | q[1]) : q[2] & q[1];
      digits_next[s].middle_single = q[2] ^ q[1];
      digits_next[s].low_negate    = q[0] & ~q[1];
      digits_next[s].low_double    = q[1] & ~q[0];
      digits_next[s].low_single    = q[0];
      correction[s]                = 2'(digits_next[s].middle_negate) + 2'(digits_next[s].low_negate);
    end
  end

  // Weigh the first pass of a fused pair as it arrives
  // The weights are w1 = 32 + q and w2 = 32 - q, so the first pass adds its
  // sample times 32 plus q times the sample, and keeps the digits of w2.
  always_ff @(posedge unit_clk) begin
    if (block_valid && block_pass == PASS_FIRST) begin
      for (int s = 0; s < 16; s++) begin
        first[s]  <= {block[10*s +: 10], 5'd0} + 16'(fusion_quotient[s]) * 16'(block[10*s +: 10])
                   + {10'd0, 1'b1, 3'd0, correction[s]};
        digits[s] <= digits_next[s];
      end
    end
  end

  // Fuse with the second pass, (w1 * P1 + w2 * P2 + 32) >> 6
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [16:0] high_row;
      logic [16:0] middle_row;
      logic [16:0] low_row;
      logic [16:0] weighted;
      high_row   = digits[s].high_double ? {2'd0, block[10*s +: 10], 5'd0} : {3'd0, block[10*s +: 10], 4'd0};
      middle_row = digits[s].middle_double ? {4'd0, block[10*s +: 10], 3'd0}
                 : digits[s].middle_single ? {5'd0, block[10*s +: 10], 2'd0} : 17'd0;
      low_row    = digits[s].low_double ? {6'd0, block[10*s +: 10], 1'd0}
                 : digits[s].low_single ? {7'd0, block[10*s +: 10]} : 17'd0;
      weighted   = 17'(first[s]) + high_row + (digits[s].middle_negate ? ~middle_row : middle_row)
                 + (digits[s].low_negate ? ~low_row : low_row);
      intra[10*s +: 10] = (block_pass == PASS_SECOND) ? weighted[15:6] : block[10*s +: 10];
    end
  end

  // Take the inter tile from its window word in the same cycle, weighted
  // with its rounding constant
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      intra_valid <= 1'b0;
    else
      intra_valid <= block_valid & (block_pass != PASS_FIRST);
    if (block_valid) begin
      intra_q <= intra;
      for (int s = 0; s < 16; s++)
        inter_part[s] <= 13'(inter_weight[s/2]) * 13'(window_data[160*block_slot + 10*s +: 10]) + 13'd4;
      tag_q   <= block_tag;
    end
  end

  // Blend with the inter tile
  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [13:0] mixed;
      mixed = 14'(blend_weight[s]) * 14'(intra_q[10*s +: 10]) + 14'(inter_part[s]);
      blended[10*s +: 10] = mixed[12:3];
    end
  end

  // The output stage registers the blended tile in its queue or buffers
  assign tile_valid = intra_valid;
  assign tile_tag   = tag_q;
  assign tile       = blended;

endmodule
