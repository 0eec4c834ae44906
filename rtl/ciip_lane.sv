// Intra interpolation lane
module ciip_lane #(
  parameter int INDEX = 0,
  parameter int LANES = 16
) (
  input  logic         clk,

  input  logic         shape,
  input  logic         swap,
  input  logic         half,
  input  logic [23:0]  offsets,
  input  logic [39:0]  fractions,
  input  logic         block_template_left,
  input  logic [6:0]   origin_x,
  input  logic [6:0]   origin_y,

  input  logic [1:0]   kind,
  input  logic         tap_half,
  input  logic         template_left,
  input  logic [2:0]   log_width,
  input  logic [2:0]   log_height,
  input  logic [1:0]   quarter_x,
  input  logic [1:0]   quarter_y,
  input  logic [3:0]   shift,
  input  logic [9:0]   top_right,
  input  logic [9:0]   bottom_left,
  input  logic [9:0]   dc_value,
  input  logic [19:0]  corner,

  input  logic [119:0] window,
  input  logic [159:0] first_word,
  input  logic [159:0] second_word,

  output logic [9:0]   sample
);

  localparam logic [1:0] KIND_ANGULAR      = 2'd0;
  localparam logic [1:0] KIND_PLANAR_BLOCK = 2'd1;
  localparam logic [1:0] KIND_PLANAR_TILE  = 2'd2;

  logic [3:0]         position;
  logic [2:0]         row;
  logic [2:0]         column;
  logic [2:0]         along;
  logic [2:0]         across;
  logic [2:0]         step_x;
  logic [2:0]         step_y;
  logic [3:0]         offset;
  logic [4:0]         fraction;
  logic [7:0]         x;
  logic [7:0]         y;

  logic [3:0]         tap_position;
  logic [31:0]        filter;
  logic [9:0]         window_tap [4];
  logic [9:0]         planar_top;
  logic [9:0]         planar_left;
  logic [2:0]         ratio_width;
  logic [2:0]         ratio_height;
  logic [7:0]         weight_top;
  logic [7:0]         weight_bottom;
  logic [7:0]         weight_left;
  logic [7:0]         weight_right;
  logic [9:0]         tap [4];
  logic [7:0]         coefficient [4];
  logic [9:0]         tap_q [4];
  logic [7:0]         coefficient_q [4];
  logic               planar_q;
  logic [3:0]         shift_t;
  logic signed [18:0] product [4];
  logic signed [18:0] product_q [4];
  logic               planar_m;
  logic [3:0]         shift_m;
  logic signed [21:0] total;
  logic signed [21:0] total_q;
  logic               planar_s;
  logic [3:0]         shift_s;
  logic [9:0]         planar_sample;

  // Cubic interpolation filter fC
  function automatic logic [31:0] cubic(input logic [4:0] f);
    case (f)
      5'd0:    cubic = {8'd0, 8'd64, 8'd0, 8'd0};
      5'd1:    cubic = {-8'sd1, 8'd63, 8'd2, 8'd0};
      5'd2:    cubic = {-8'sd2, 8'd62, 8'd4, 8'd0};
      5'd3:    cubic = {-8'sd2, 8'd60, 8'd7, -8'sd1};
      5'd4:    cubic = {-8'sd2, 8'd58, 8'd10, -8'sd2};
      5'd5:    cubic = {-8'sd3, 8'd57, 8'd12, -8'sd2};
      5'd6:    cubic = {-8'sd4, 8'd56, 8'd14, -8'sd2};
      5'd7:    cubic = {-8'sd4, 8'd55, 8'd15, -8'sd2};
      5'd8:    cubic = {-8'sd4, 8'd54, 8'd16, -8'sd2};
      5'd9:    cubic = {-8'sd5, 8'd53, 8'd18, -8'sd2};
      5'd10:   cubic = {-8'sd6, 8'd52, 8'd20, -8'sd2};
      5'd11:   cubic = {-8'sd6, 8'd49, 8'd24, -8'sd3};
      5'd12:   cubic = {-8'sd6, 8'd46, 8'd28, -8'sd4};
      5'd13:   cubic = {-8'sd5, 8'd44, 8'd29, -8'sd4};
      5'd14:   cubic = {-8'sd4, 8'd42, 8'd30, -8'sd4};
      5'd15:   cubic = {-8'sd4, 8'd39, 8'd33, -8'sd4};
      5'd16:   cubic = {-8'sd4, 8'd36, 8'd36, -8'sd4};
      5'd17:   cubic = {-8'sd4, 8'd33, 8'd39, -8'sd4};
      5'd18:   cubic = {-8'sd4, 8'd30, 8'd42, -8'sd4};
      5'd19:   cubic = {-8'sd4, 8'd29, 8'd44, -8'sd5};
      5'd20:   cubic = {-8'sd4, 8'd28, 8'd46, -8'sd6};
      5'd21:   cubic = {-8'sd3, 8'd24, 8'd49, -8'sd6};
      5'd22:   cubic = {-8'sd2, 8'd20, 8'd52, -8'sd6};
      5'd23:   cubic = {-8'sd2, 8'd18, 8'd53, -8'sd5};
      5'd24:   cubic = {-8'sd2, 8'd16, 8'd54, -8'sd4};
      5'd25:   cubic = {-8'sd2, 8'd15, 8'd55, -8'sd4};
      5'd26:   cubic = {-8'sd2, 8'd14, 8'd56, -8'sd4};
      5'd27:   cubic = {-8'sd2, 8'd12, 8'd57, -8'sd3};
      5'd28:   cubic = {-8'sd2, 8'd10, 8'd58, -8'sd2};
      5'd29:   cubic = {-8'sd1, 8'd7, 8'd60, -8'sd2};
      5'd30:   cubic = {8'd0, 8'd4, 8'd62, -8'sd2};
      default: cubic = {8'd0, 8'd2, 8'd63, -8'sd1};
    endcase
  endfunction

  // Place the lane in its block and register its position
  // Offsets and fractions are resolved one stage ahead of the taps, so the
  // tap select sees registers only.
  assign position = half ? 4'(INDEX + LANES) : 4'(INDEX);
  assign row      = shape ? {1'b0, position[3:2]} : {2'b00, position[3]};
  assign column   = shape ? {1'b0, position[1:0]} : position[2:0];
  assign along    = swap ? row : column;
  assign across   = swap ? column : row;

  always_comb begin
    if (shape) begin
      step_x = {1'b0, position[1:0]};
      step_y = {1'b0, position[3:2]};
    end else if (block_template_left) begin
      step_x = {2'b00, position[3]};
      step_y = position[2:0];
    end else begin
      step_x = position[2:0];
      step_y = {2'b00, position[3]};
    end
  end

  // The stage registers load on every clock of the unit, because an enable
  // on all lanes would fan out from one flop; values without a pass are unused.
  always_ff @(posedge clk) begin
    offset   <= {1'b0, along} + {1'b0, offsets[3*across +: 3]};
    fraction <= fractions[5*across +: 5];
    x        <= {1'b0, origin_x} + {5'd0, step_x};
    y        <= {1'b0, origin_y} + {5'd0, step_y};
  end

  // Select the angular taps from the window
  assign filter = cubic(fraction);

  always_comb begin
    for (int t = 0; t < 4; t++)
      window_tap[t] = window[10*(offset + 4'(t)) +: 10];
  end

  // Find the planar neighbors
  assign tap_position = tap_half ? 4'(INDEX + LANES) : 4'(INDEX);

  always_comb begin
    if (kind == KIND_PLANAR_TILE) begin
      planar_top  = first_word[10*{quarter_x, tap_position[1:0]} +: 10];
      planar_left = second_word[10*{quarter_y, tap_position[3:2]} +: 10];
    end else if (template_left) begin
      planar_top  = corner[10*tap_position[3] +: 10];
      planar_left = window_tap[0];
    end else begin
      planar_top  = window_tap[0];
      planar_left = corner[10*tap_position[3] +: 10];
    end
  end

  assign ratio_width   = (log_width > log_height) ? log_width - log_height : 3'd0;
  assign ratio_height  = (log_height > log_width) ? log_height - log_width : 3'd0;
  assign weight_top    = ((8'd1 << log_height) - 8'd1 - y) << ratio_width;
  assign weight_bottom = (y + 8'd1) << ratio_width;
  assign weight_left   = ((8'd1 << log_width) - 8'd1 - x) << ratio_height;
  assign weight_right  = (x + 8'd1) << ratio_height;

  // Choose taps and coefficients by prediction kind
  always_comb begin
    case (kind)
      KIND_ANGULAR: begin
        for (int t = 0; t < 4; t++) begin
          tap[t]         = window_tap[t];
          coefficient[t] = filter[8*(3-t) +: 8];
        end
      end
      KIND_PLANAR_BLOCK, KIND_PLANAR_TILE: begin
        tap[0]         = planar_top;
        tap[1]         = bottom_left;
        tap[2]         = planar_left;
        tap[3]         = top_right;
        coefficient[0] = weight_top;
        coefficient[1] = weight_bottom;
        coefficient[2] = weight_left;
        coefficient[3] = weight_right;
      end
      default: begin
        tap[0]         = 10'd0;
        tap[1]         = dc_value;
        tap[2]         = 10'd0;
        tap[3]         = 10'd0;
        coefficient[0] = 8'd0;
        coefficient[1] = 8'd64;
        coefficient[2] = 8'd0;
        coefficient[3] = 8'd0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    tap_q         <= tap;
    coefficient_q <= coefficient;
    planar_q      <= kind == KIND_PLANAR_BLOCK || kind == KIND_PLANAR_TILE;
    shift_t       <= shift;
  end

  // Multiply each tap
  // Every filter row and every planar weight set sums to twice the rounding
  // constant, so each tap enters as 2r + 1 and the result is shifted one bit
  // further, which rounds without an added constant.
  always_comb begin
    for (int t = 0; t < 4; t++)
      product[t] = 19'($signed(coefficient_q[t]) * $signed({1'b0, tap_q[t], 1'b1}));
  end

  always_ff @(posedge clk) begin
    product_q <= product;
    planar_m  <= planar_q;
    shift_m   <= shift_t;
  end

  // Add the four products
  assign total = 22'(product_q[0]) + 22'(product_q[1]) + 22'(product_q[2]) + 22'(product_q[3]);

  always_ff @(posedge clk) begin
    total_q  <= total;
    planar_s <= planar_m;
    shift_s  <= shift_m;
  end

  // Scale, and clip the angular and DC results
  // Planar weights sum to the divisor, so only the filter can leave the range.
  assign planar_sample = 10'(total_q >>> (shift_s + 4'd1));

  always_ff @(posedge clk) begin
    if (planar_s)
      sample <= planar_sample;
    else if (total_q[21])
      sample <= 10'd0;
    else if (total_q[20:17] != 4'd0)
      sample <= 10'd1023;
    else
      sample <= total_q[16:7];
  end

endmodule
