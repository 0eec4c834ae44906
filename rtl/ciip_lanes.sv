// Interpolation lane array
module ciip_lanes #(
  parameter int LANES  = 16,
  parameter int GROUPS = LANES / 4
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         block_valid,
  input  logic         block_half,
  input  logic [1:0]   kind,
  input  logic [GROUPS-1:0]        group_shape,
  input  logic [GROUPS-1:0]        group_swap,
  input  logic [GROUPS-1:0]        group_half,
  input  logic [GROUPS-1:0][23:0]  group_offsets,
  input  logic [GROUPS-1:0][39:0]  group_fractions,
  input  logic [GROUPS-1:0]        group_template_left,
  input  logic [GROUPS-1:0][6:0]   group_origin_x,
  input  logic [GROUPS-1:0][6:0]   group_origin_y,
  input  logic         template_left,
  input  logic [1:0]   quarter_x,
  input  logic [1:0]   quarter_y,
  input  logic [2:0]   log_width,
  input  logic [2:0]   log_height,
  input  logic [3:0]   shift,
  input  logic [9:0]   top_right,
  input  logic [9:0]   bottom_left,
  input  logic [9:0]   dc_value,
  input  logic [19:0]  corner,

  input  logic [119:0] window,
  input  logic [159:0] first_word,
  input  logic [159:0] second_word,

  output logic [159:0] result
);

  logic        unit_clk;
  logic        unit_active;
  logic        tap_valid;
  logic        product_valid;
  logic        sum_valid;
  logic        total_valid;
  logic        output_valid;
  logic [4:0]  half_pipe;

  // Pass parameters, one register set per group of four lanes
  logic [1:0]  tap_kind [GROUPS];
  logic        tap_half [GROUPS];
  logic        tap_template_left [GROUPS];
  logic [2:0]  tap_log_width [GROUPS];
  logic [2:0]  tap_log_height [GROUPS];
  logic [1:0]  tap_quarter_x [GROUPS];
  logic [1:0]  tap_quarter_y [GROUPS];
  logic [3:0]  tap_shift [GROUPS];
  logic [9:0]  tap_top_right [GROUPS];
  logic [9:0]  tap_bottom_left [GROUPS];
  logic [9:0]  tap_dc_value [GROUPS];
  logic [19:0] tap_corner [GROUPS];

  logic [10*LANES-1:0] lane_sample;

  assign unit_active = core_reset | block_valid | tap_valid | product_valid | sum_valid | total_valid
                     | output_valid;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Track the stages
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      tap_valid     <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
      total_valid   <= 1'b0;
      output_valid  <= 1'b0;
    end else begin
      tap_valid     <= block_valid;
      product_valid <= tap_valid;
      sum_valid     <= product_valid;
      total_valid   <= sum_valid;
      output_valid  <= total_valid;
    end
    half_pipe <= {half_pipe[3:0], block_half};
  end

  // Replicate the pass parameters near each group
  always_ff @(posedge unit_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (block_valid) begin
        tap_kind[g]          <= kind;
        tap_half[g]          <= block_half;
        tap_template_left[g] <= template_left;
        tap_log_width[g]     <= log_width;
        tap_log_height[g]    <= log_height;
        tap_quarter_x[g]     <= quarter_x;
        tap_quarter_y[g]     <= quarter_y;
        tap_shift[g]         <= shift;
        tap_top_right[g]     <= top_right;
        tap_bottom_left[g]   <= bottom_left;
        tap_dc_value[g]      <= dc_value;
        tap_corner[g]        <= corner;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ciip_lane #(
      .INDEX (l),
      .LANES (LANES)
    ) u_lane (
      .clk                 (unit_clk),
      .shape               (group_shape[l/4]),
      .swap                (group_swap[l/4]),
      .half                (group_half[l/4]),
      .offsets             (group_offsets[l/4]),
      .fractions           (group_fractions[l/4]),
      .block_template_left (group_template_left[l/4]),
      .origin_x            (group_origin_x[l/4]),
      .origin_y            (group_origin_y[l/4]),
      .kind                (tap_kind[l/4]),
      .tap_half            (tap_half[l/4]),
      .template_left       (tap_template_left[l/4]),
      .log_width           (tap_log_width[l/4]),
      .log_height          (tap_log_height[l/4]),
      .quarter_x           (tap_quarter_x[l/4]),
      .quarter_y           (tap_quarter_y[l/4]),
      .shift               (tap_shift[l/4]),
      .top_right           (tap_top_right[l/4]),
      .bottom_left         (tap_bottom_left[l/4]),
      .dc_value            (tap_dc_value[l/4]),
      .corner              (tap_corner[l/4]),
      .window              (window),
      .first_word          (first_word),
      .second_word         (second_word),
      .sample              (lane_sample[10*l +: 10])
    );
  end

  // Assemble a block from two halves when the array is narrower than a block
  if (LANES == 16) begin : g_full
    assign result = lane_sample;
  end else begin : g_halves
    logic [10*LANES-1:0] first_half;

    always_ff @(posedge unit_clk) begin
      if (output_valid && !half_pipe[4])
        first_half <= lane_sample;
    end

    assign result = {lane_sample, first_half};
  end

endmodule
