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

  input  logic [5:0]           fusion_weight,
  input  logic [2:0]           blend_weight,
  input  logic [479:0]         window_data,

  output logic                 tile_valid,
  output logic [TAG_WIDTH-1:0] tile_tag,
  output logic [159:0]         tile
);

  localparam logic [1:0] PASS_FIRST  = 2'd1;
  localparam logic [1:0] PASS_SECOND = 2'd2;

  logic                 unit_clk;
  logic [159:0]         first;
  logic [159:0]         intra;
  logic [159:0]         intra_q;
  logic                 intra_valid;
  logic [1:0]           slot_q;
  logic [TAG_WIDTH-1:0] tag_q;
  logic [159:0]         inter;
  logic [159:0]         blended;
  logic [6:0]           second_weight;
  logic [3:0]           inter_weight;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | block_valid | intra_valid | tile_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Fuse the two passes of a tile
  assign second_weight = 7'd64 - {1'b0, fusion_weight};

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [16:0] weighted;
      weighted = 17'(fusion_weight) * 17'(first[10*s +: 10])
               + 17'(second_weight) * 17'(block[10*s +: 10]) + 17'd32;
      intra[10*s +: 10] = (block_pass == PASS_SECOND) ? weighted[15:6] : block[10*s +: 10];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (block_valid && block_pass == PASS_FIRST)
      first <= block;
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      intra_valid <= 1'b0;
    else
      intra_valid <= block_valid & (block_pass != PASS_FIRST);
    if (block_valid) begin
      intra_q <= intra;
      slot_q  <= block_slot;
      tag_q   <= block_tag;
    end
  end

  // Blend with the inter tile
  assign inter        = window_data[160*slot_q +: 160];
  assign inter_weight = 4'd8 - {1'b0, blend_weight};

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic [13:0] mixed;
      mixed = 14'(blend_weight) * 14'(intra_q[10*s +: 10])
            + 14'(inter_weight) * 14'(inter[10*s +: 10]) + 14'd4;
      blended[10*s +: 10] = mixed[12:3];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      tile_valid <= 1'b0;
    else
      tile_valid <= intra_valid;
    if (intra_valid) begin
      tile     <= blended;
      tile_tag <= tag_q;
    end
  end

endmodule
