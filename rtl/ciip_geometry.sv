// Block geometry of a lane pass
module ciip_geometry #(
  parameter int GROUPS = 4
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  logic [1:0]  issue_kind,
  input  logic        issue_shape,
  input  logic        issue_swap,
  input  logic        issue_half,
  input  logic [6:0]  issue_i0,
  input  logic [6:0]  issue_j0,
  input  logic [6:0]  issue_angle,
  input  logic        issue_main_left,
  input  logic        issue_copy,
  input  logic [6:0]  issue_x0,
  input  logic [6:0]  issue_y0,
  input  logic [2:0]  issue_log_width,
  input  logic [2:0]  issue_log_height,
  input  logic        issue_template_left,
  input  logic        issue_plane,

  input  logic [19:0] loader_top_right,
  input  logic [19:0] loader_bottom_left,
  input  logic [9:0]  loader_dc,
  input  logic [19:0] loader_above_start,
  input  logic [19:0] loader_left_start,

  output logic        block_valid,
  output logic        block_half,
  output logic [1:0]  kind,
  output logic [GROUPS-1:0]       group_shape,
  output logic [GROUPS-1:0]       group_swap,
  output logic [GROUPS-1:0]       group_half,
  output logic [GROUPS-1:0][23:0] group_offsets,
  output logic [GROUPS-1:0][39:0] group_fractions,
  output logic [GROUPS-1:0]       group_template_left,
  output logic [GROUPS-1:0][6:0]  group_origin_x,
  output logic [GROUPS-1:0][6:0]  group_origin_y,
  output logic        template_left,
  output logic [1:0]  quarter_x,
  output logic [1:0]  quarter_y,
  output logic [2:0]  log_width,
  output logic [2:0]  log_height,
  output logic [3:0]  shift,
  output logic [9:0]  top_right,
  output logic [9:0]  bottom_left,
  output logic [9:0]  dc_value,
  output logic [19:0] corner,
  output logic [1:0]  word_source,
  output logic        word_left,
  output logic        word_copy,
  output logic [4:0]  word_index,
  output logic [4:0]  above_word,
  output logic [4:0]  left_word,
  output logic [3:0]  window_shift
);

  localparam logic [1:0] KIND_PLANAR_BLOCK = 2'd1;
  localparam logic [1:0] KIND_PLANAR_TILE  = 2'd2;
  localparam logic [1:0] KIND_DC           = 2'd3;

  logic               unit_clk;
  logic [4:0]         phase;
  logic signed [10:0] position [8];
  logic [2:0]         last_step;
  logic signed [5:0]  base;
  logic signed [13:0] start;
  logic [23:0]        offsets_next;
  logic [39:0]        fractions_next;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | issue_valid | block_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Project each row or column of the pass onto the main line
  // Row j0 + 1 + d lands at (j0 + 1) * a + d * a in 1/32 samples. Offsets are
  // taken from the first row, so only the fraction of (j0 + 1) * a matters,
  // and that is the low five bits of a five-bit product.
  assign phase = 5'((issue_j0[4:0] + 5'd1) * issue_angle[4:0]);

  always_comb begin
    for (int d = 0; d < 8; d++)
      position[d] = $signed({6'd0, phase}) + $signed(11'(d)) * $signed(issue_angle);
  end

  // Anchor the window at the lowest reference index of the pass
  // Each candidate anchor is one product and sum, 32 * (i0 - 1) + (j0 + 1 + d) * a,
  // and the sign of the angle picks the first or the last row of the pass.
  assign last_step = issue_shape ? 3'd3 : (issue_swap ? 3'd7 : 3'd1);
  assign base      = issue_angle[6] ? 6'(position[last_step] >>> 5) : 6'sd0;

  // The first or last row is j0 + 1 + d with d in 0, 1, 3 and 7, so its
  // product is j0 * a plus a shifted by 0 to 3 bits, all in one sum.
  always_comb begin
    logic [1:0]         step_shift;
    logic signed [13:0] step_product;
    if (!issue_angle[6])
      step_shift = 2'd0;
    else if (issue_shape)
      step_shift = 2'd2;
    else if (issue_swap)
      step_shift = 2'd3;
    else
      step_shift = 2'd1;
    step_product = 14'($signed(issue_angle)) <<< step_shift;
    start = $signed({7'd0, issue_j0}) * $signed(issue_angle) + step_product
          + $signed({2'd0, issue_i0, 5'd0}) - 14'sd32;
  end

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      offsets_next[3*d +: 3]   = 3'(6'(position[d] >>> 5) - base);
      fractions_next[5*d +: 5] = position[d][4:0];
    end
  end

  // Register the pass parameters
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      block_valid <= 1'b0;
    else
      block_valid <= issue_valid;
    if (issue_valid) begin
      block_half    <= issue_half;
      kind          <= issue_kind;
      template_left <= issue_template_left;
      for (int g = 0; g < GROUPS; g++) begin
        group_shape[g]         <= issue_shape;
        group_swap[g]          <= issue_swap;
        group_half[g]          <= issue_half;
        group_offsets[g]       <= offsets_next;
        group_fractions[g]     <= fractions_next;
        group_template_left[g] <= issue_template_left;
        group_origin_x[g]      <= issue_x0;
        group_origin_y[g]      <= issue_y0;
      end
      quarter_x     <= issue_x0[3:2];
      quarter_y     <= issue_y0[3:2];
      log_width     <= issue_log_width;
      log_height    <= issue_log_height;
      top_right     <= issue_plane ? loader_top_right[19:10] : loader_top_right[9:0];
      bottom_left   <= issue_plane ? loader_bottom_left[19:10] : loader_bottom_left[9:0];
      dc_value      <= loader_dc;
      corner        <= issue_template_left ? loader_above_start : loader_left_start;
      word_source   <= (issue_kind == KIND_PLANAR_TILE) ? 2'd2 : (issue_kind == KIND_DC) ? 2'd0 : 2'd1;
      word_left     <= issue_main_left;
      word_copy     <= issue_copy;
      word_index    <= 5'(start >>> 9);
      above_word    <= {4'd0, issue_plane} * 5'd3 + {2'b00, issue_x0[6:4]};
      left_word     <= {4'd0, issue_plane} * 5'd3 + {2'b00, issue_y0[6:4]};
      window_shift  <= start[8:5];
      if (issue_kind == KIND_PLANAR_TILE || issue_kind == KIND_PLANAR_BLOCK)
        shift <= {1'b0, (issue_log_width > issue_log_height) ? issue_log_width : issue_log_height} + 4'd1;
      else
        shift <= 4'd6;
    end
  end

endmodule
