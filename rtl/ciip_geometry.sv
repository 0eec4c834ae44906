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
  output logic [6:0]  origin_x,
  output logic [6:0]  origin_y,
  output logic [2:0]  log_width,
  output logic [2:0]  log_height,
  output logic [3:0]  shift,
  output logic [9:0]  top_right,
  output logic [9:0]  bottom_left,
  output logic [9:0]  dc_value,
  output logic [19:0] corner,
  output logic [17:0] even_select,
  output logic [18:0] odd_select,
  output logic        window_swap,
  output logic [3:0]  window_shift
);

  localparam logic [1:0] KIND_PLANAR_BLOCK = 2'd1;
  localparam logic [1:0] KIND_PLANAR_TILE  = 2'd2;
  localparam logic [1:0] KIND_DC           = 2'd3;

  logic               unit_clk;
  logic signed [13:0] projection [8];
  logic signed [8:0]  integer_part [8];
  logic [2:0]         last_step;
  logic signed [8:0]  base;
  logic signed [8:0]  start;
  logic signed [4:0]  first_word;
  logic signed [4:0]  even_word_index;
  logic signed [4:0]  odd_word_index;
  logic [23:0]        offsets_next;
  logic [39:0]        fractions_next;
  logic [17:0]        even_next;
  logic [18:0]        odd_next;
  logic [4:0]         above_word;
  logic [4:0]         left_word;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | issue_valid | block_valid),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Project each row or column of the pass onto the main line
  always_comb begin
    for (int d = 0; d < 8; d++) begin
      projection[d]   = $signed({7'd0, issue_j0} + 14'd1 + 14'(d)) * $signed(issue_angle);
      integer_part[d] = 9'(projection[d] >>> 5);
    end
  end

  // Anchor the window at the lowest reference index of the pass
  assign last_step = issue_shape ? 3'd3 : (issue_swap ? 3'd7 : 3'd1);
  assign base      = issue_angle[6] ? integer_part[last_step] : integer_part[0];
  assign start     = $signed({2'b00, issue_i0}) + base - 9'sd1;

  always_comb begin
    for (int d = 0; d < 8; d++) begin
      offsets_next[3*d +: 3]   = 3'(integer_part[d] - base);
      fractions_next[5*d +: 5] = projection[d][4:0];
    end
  end

  // Pick the two words that hold the window
  // Even and odd virtual words come from separate source sets. Virtual word k
  // is word k of the main line for k >= 0 and word -k-1 of the projected
  // extension otherwise.
  assign first_word      = 5'(start >>> 4);
  assign even_word_index = first_word[0] ? first_word + 5'sd1 : first_word;
  assign odd_word_index  = first_word[0] ? first_word : first_word + 5'sd1;
  assign above_word      = {4'd0, issue_plane} * 5'd3 + {2'b00, issue_x0[6:4]};
  assign left_word       = {4'd0, issue_plane} * 5'd3 + {2'b00, issue_y0[6:4]};

  always_comb begin
    even_next = 18'd0;
    odd_next  = 19'd0;
    if (issue_kind == KIND_PLANAR_TILE) begin
      even_next[above_word] = 1'b1;
      odd_next[left_word]   = 1'b1;
    end else if (issue_kind != KIND_DC) begin
      if (!even_word_index[4]) begin
        if (issue_main_left)
          even_next[9 + even_word_index[3:1]] = 1'b1;
        else
          even_next[{1'b0, even_word_index[3:0]}] = 1'b1;
      end else begin
        even_next[5'd14 + {3'd0, issue_copy, even_word_index == -5'sd4}] = 1'b1;
      end
      if (!odd_word_index[4]) begin
        if (odd_word_index == 5'sd9)
          odd_next = 19'd0;
        else if (issue_main_left)
          odd_next[{1'b0, odd_word_index[3:0]}] = 1'b1;
        else
          odd_next[9 + odd_word_index[3:1]] = 1'b1;
      end else begin
        case (odd_word_index)
          -5'sd1:  odd_next[issue_copy ? 16 : 13] = 1'b1;
          -5'sd3:  odd_next[issue_copy ? 17 : 14] = 1'b1;
          default: odd_next[issue_copy ? 18 : 15] = 1'b1;
        endcase
      end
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
      origin_x      <= issue_x0;
      origin_y      <= issue_y0;
      log_width     <= issue_log_width;
      log_height    <= issue_log_height;
      top_right     <= issue_plane ? loader_top_right[19:10] : loader_top_right[9:0];
      bottom_left   <= issue_plane ? loader_bottom_left[19:10] : loader_bottom_left[9:0];
      dc_value      <= loader_dc;
      corner        <= issue_template_left ? loader_above_start : loader_left_start;
      even_select   <= even_next;
      odd_select    <= odd_next;
      window_swap   <= (issue_kind == KIND_PLANAR_TILE) ? 1'b0 : first_word[0];
      window_shift  <= start[3:0];
      if (issue_kind == KIND_PLANAR_TILE || issue_kind == KIND_PLANAR_BLOCK)
        shift <= ((issue_log_width > issue_log_height) ? issue_log_width : issue_log_height) + 4'd1;
      else
        shift <= 4'd6;
    end
  end

endmodule
