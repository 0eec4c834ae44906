// Reference line loader
module ciip_reference_loader (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic [1:0]    width_code,
  input  logic [1:0]    height_code,

  input  logic          above_valid,
  input  logic [1:0]    above_kind,
  input  logic          above_plane,
  input  logic [5:0]    above_word,
  input  logic          above_last,
  input  logic [39:0]   above_data,

  input  logic          left_valid,
  input  logic [1:0]    left_kind,
  input  logic          left_plane,
  input  logic [5:0]    left_word,
  input  logic          left_last,
  input  logic [39:0]   left_data,

  output logic [1439:0] raw_above,
  output logic [1439:0] raw_left,
  output logic [9:0]    corner_above,
  output logic [9:0]    corner_left,
  output logic [19:0]   above_start,
  output logic [19:0]   left_start,
  output logic [9:0]    end_above,
  output logic [9:0]    end_left,
  output logic [19:0]   top_right,
  output logic [19:0]   bottom_left,
  output logic [9:0]    dc_value
);

  localparam logic [1:0] KIND_TEMPLATE = 2'd0;
  localparam logic [1:0] KIND_LUMA     = 2'd1;

  logic        unit_clk;
  logic        above_flush;
  logic        left_flush;
  logic        settle;
  logic [7:0]  width;
  logic [7:0]  height;
  logic [7:0]  above_target;
  logic [7:0]  left_target;
  logic [16:0] above_sum;
  logic [16:0] left_sum;
  logic [17:0] dc_total;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | above_valid | left_valid | above_flush | left_flush | settle),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  assign width  = 8'd8 << width_code;
  assign height = 8'd8 << height_code;

  // Index of the corner sample that planar reads at the far end of each line
  always_comb begin
    case (above_kind)
      KIND_TEMPLATE: above_target = ({width[6:0], 1'b0} + 8'd1 < width + height + 8'd4) ? {width[6:0], 1'b0} + 8'd1
                                                                                  : width + height + 8'd4;
      KIND_LUMA:     above_target = width + 8'd1;
      default:       above_target = {1'b0, width[7:1]} + 8'd1;
    endcase
    case (left_kind)
      KIND_TEMPLATE: left_target = ({height[6:0], 1'b0} + 8'd1 < width + height + 8'd4) ? {height[6:0], 1'b0} + 8'd1
                                                                                  : width + height + 8'd4;
      KIND_LUMA:     left_target = height + 8'd1;
      default:       left_target = {1'b0, height[7:1]} + 8'd1;
    endcase
  end

  ciip_line_capture u_above (
    .clk          (unit_clk),
    .core_reset   (core_reset),
    .valid        (above_valid),
    .kind         (above_kind),
    .plane        (above_plane),
    .word         (above_word),
    .last         (above_last),
    .data         (above_data),
    .dc_length    (width),
    .corner_index (above_target),
    .flush        (above_flush),
    .raw          (raw_above),
    .corner       (corner_above),
    .start        (above_start),
    .far_corner   (top_right),
    .end_sample   (end_above),
    .sum          (above_sum)
  );

  ciip_line_capture u_left (
    .clk          (unit_clk),
    .core_reset   (core_reset),
    .valid        (left_valid),
    .kind         (left_kind),
    .plane        (left_plane),
    .word         (left_word),
    .last         (left_last),
    .data         (left_data),
    .dc_length    (height),
    .corner_index (left_target),
    .flush        (left_flush),
    .raw          (raw_left),
    .corner       (corner_left),
    .start        (left_start),
    .far_corner   (bottom_left),
    .end_sample   (end_left),
    .sum          (left_sum)
  );

  // Divide the DC sums by the block size
  always_comb begin
    if (width_code == height_code)
      dc_total = (18'(above_sum) + 18'(left_sum) + 18'(width)) >> (width_code + 2'd1 + 3'd3);
    else if (width_code > height_code)
      dc_total = (18'(above_sum) + 18'(width[7:1])) >> (width_code + 3'd3);
    else
      dc_total = (18'(left_sum) + 18'(height[7:1])) >> (height_code + 3'd3);
  end

  // Keep the clock for one cycle after a word so that the DC value settles
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      settle <= 1'b0;
    else
      settle <= above_valid | left_valid;
    dc_value <= dc_total[9:0];
  end

endmodule
