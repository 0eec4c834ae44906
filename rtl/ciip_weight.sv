// Cost accumulation and weight derivation
module ciip_weight (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        cu_start,
  input  logic        cfg_fuse_en,
  input  logic [2:0]  cfg_w_force,

  input  logic        intra_valid,
  input  logic [15:0] intra_satd,
  input  logic [6:0]  intra_mode,
  input  logic        intra_first_mode,
  input  logic        intra_first_block,
  input  logic        intra_last_block,
  input  logic        intra_last_mode,

  input  logic        inter_valid,
  input  logic [15:0] inter_satd,
  input  logic        inter_first_block,
  input  logic        inter_last_block,

  output logic        best_valid,
  output logic [6:0]  best_mode,
  output logic [6:0]  second_mode,
  output logic        decision_valid,
  output logic        fused,
  output logic        inter_done,
  output logic [15:0][3:0] fusion_quotient,
  output logic [15:0][2:0] blend_weight,
  output logic [7:0][2:0] inter_weight
);

  localparam logic [19:0] COST_INITIAL = 20'hFFFFF;

  logic [19:0] intra_sum;
  logic [19:0] cost;
  logic [19:0] best_in;
  logic [19:0] second_in;
  logic [6:0]  best_mode_in;
  logic [6:0]  second_mode_in;
  logic [19:0] best_cost;
  logic [19:0] second_cost;
  logic        finish;
  logic        second_valid;

  logic [19:0] inter_cost;
  logic [19:0] inter_sum;
  logic        inter_finish;
  logic        inter_scaled;
  logic [24:0] inter_multiple [6];

  logic        stage_1;
  logic        stage_2;
  logic        stage_3;
  logic        stage_4;
  logic        stage_5;
  logic        stage_6;
  logic        stage_7;
  logic        stage_8;
  logic [3:0]  quotient_q;
  logic [10:0] above_multiple;
  logic [20:0] pair_sum;
  logic signed [20:0] cost_gap;
  logic signed [27:0] remainder;
  logic [24:0] pair_multiple [6];
  logic [3:0]  quotient;
  logic signed [26:0] fused_total;
  logic [19:0] cost_intra;
  logic [24:0] intra_multiple [6];
  logic [5:0]  threshold;
  logic [5:0]  threshold_q;
  logic        total_zero;
  logic        total_zero_q;
  logic [2:0]  derived_weight;
  logic [2:0]  final_weight;

  // Accumulate the mode cost block by block
  assign intra_sum = (intra_first_block ? 20'd0 : cost) + 20'(intra_satd);

  always_ff @(posedge clk) begin
    if (intra_valid)
      cost <= intra_sum;
  end

  // Keep the two lowest costs, the earlier mode winning ties
  // This compare and update is one cycle per mode by design, so the sum of the
  // last block feeds the compares directly.
  assign best_in        = intra_first_mode ? COST_INITIAL : best_cost;
  assign second_in      = intra_first_mode ? COST_INITIAL : second_cost;
  assign best_mode_in   = intra_first_mode ? 7'd0 : best_mode;
  assign second_mode_in = intra_first_mode ? 7'd0 : second_mode;

  always_ff @(posedge clk) begin
    if (intra_valid && intra_last_block) begin
      if (intra_sum < best_in) begin
        best_cost   <= intra_sum;
        best_mode   <= intra_mode;
        second_cost <= best_in;
        second_mode <= best_mode_in;
      end else if (intra_sum < second_in) begin
        best_cost   <= best_in;
        best_mode   <= best_mode_in;
        second_cost <= intra_sum;
        second_mode <= intra_mode;
      end else begin
        best_cost   <= best_in;
        best_mode   <= best_mode_in;
        second_cost <= second_in;
        second_mode <= second_mode_in;
      end
      second_valid <= ~intra_first_mode;
    end
  end

  assign finish = intra_valid & intra_last_block & intra_last_mode;

  // Accumulate the inter template cost
  assign inter_sum = (inter_first_block ? 20'd0 : inter_cost) + 20'(inter_satd);

  always_ff @(posedge clk) begin
    if (inter_valid)
      inter_cost <= inter_sum;
  end

  always_ff @(posedge clk) begin
    if (core_reset || cu_start) begin
      inter_finish <= 1'b0;
      inter_scaled <= 1'b0;
    end else begin
      inter_finish <= inter_valid & inter_last_block;
      inter_scaled <= inter_finish;
    end
  end

  // Scale the inter cost for the blend thresholds, (15 - 2k) * ci for k = 1..6
  // The two largest multiples are 8 ci plus 5 ci and 3 ci, taken a cycle
  // later, because the intra search leaves many cycles before the compare.
  always_ff @(posedge clk) begin
    if (inter_finish) begin
      inter_multiple[2] <= {2'd0, inter_cost, 3'd0} + 25'(inter_cost);
      inter_multiple[3] <= {2'd0, inter_cost, 3'd0} - 25'(inter_cost);
      inter_multiple[4] <= {3'd0, inter_cost, 2'd0} + 25'(inter_cost);
      inter_multiple[5] <= {4'd0, inter_cost, 1'd0} + 25'(inter_cost);
    end
    if (inter_scaled) begin
      inter_multiple[0] <= {2'd0, inter_cost, 3'd0} + inter_multiple[4];
      inter_multiple[1] <= {2'd0, inter_cost, 3'd0} + inter_multiple[5];
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || cu_start)
      inter_done <= 1'b0;
    else if (inter_finish)
      inter_done <= 1'b1;
  end

  // Step the decision pipeline
  always_ff @(posedge clk) begin
    if (core_reset || cu_start) begin
      best_valid     <= 1'b0;
      decision_valid <= 1'b0;
      stage_1        <= 1'b0;
      stage_2        <= 1'b0;
      stage_3        <= 1'b0;
      stage_4        <= 1'b0;
      stage_5        <= 1'b0;
      stage_6        <= 1'b0;
      stage_7        <= 1'b0;
      stage_8        <= 1'b0;
    end else begin
      if (finish)
        best_valid <= 1'b1;
      stage_1 <= finish;
      stage_2 <= stage_1;
      stage_3 <= stage_2;
      stage_4 <= stage_3;
      stage_5 <= stage_4;
      stage_6 <= stage_5 | (stage_6 & ~inter_done);
      stage_7 <= stage_6 & inter_done;
      stage_8 <= stage_7;
      if (stage_1)
        decision_valid <= 1'b1;
    end
  end

  // Decide on fusion and form the divisor
  always_ff @(posedge clk) begin
    if (stage_1) begin
      fused    <= cfg_fuse_en & second_valid & ({1'b0, second_cost} < {best_cost, 1'b0});
      pair_sum <= 21'(best_cost) + 21'(second_cost);
      cost_gap <= $signed({1'b0, best_cost}) - $signed({1'b0, second_cost});
    end
  end

  // Remainder above 32 * (c1 + c2) and the odd multiples of the divisor
  always_ff @(posedge clk) begin
    if (stage_2) begin
      remainder <= $signed({2'b00, second_cost, 6'd0}) + $signed({8'd0, pair_sum[20:1]})
                 - $signed({2'b00, pair_sum, 5'd0});
      pair_multiple[0] <= 25'(pair_sum);
      pair_multiple[1] <= 25'(pair_sum) * 25'd3;
      pair_multiple[2] <= 25'(pair_sum) * 25'd5;
      pair_multiple[3] <= 25'(pair_sum) * 25'd7;
      pair_multiple[4] <= 25'(pair_sum) * 25'd9;
      pair_multiple[5] <= 25'(pair_sum) * 25'd11;
    end
  end

  // Compare the remainder with the multiples of the divisor, w1 = 32 + count
  always_comb begin
    quotient = 4'd0;
    for (int k = 0; k < 11; k++)
      if (above_multiple[k])
        quotient = quotient + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (stage_3) begin
      for (int k = 1; k <= 11; k++) begin
        logic [27:0] multiple;
        case (k)
          1:       multiple = 28'(pair_multiple[0]);
          2:       multiple = {2'd0, pair_multiple[0], 1'b0};
          3:       multiple = 28'(pair_multiple[1]);
          4:       multiple = {1'd0, pair_multiple[0], 2'b0};
          5:       multiple = 28'(pair_multiple[2]);
          6:       multiple = {2'd0, pair_multiple[1], 1'b0};
          7:       multiple = 28'(pair_multiple[3]);
          8:       multiple = {pair_multiple[0], 3'b0};
          9:       multiple = 28'(pair_multiple[4]);
          10:      multiple = {2'd0, pair_multiple[2], 1'b0};
          default: multiple = 28'(pair_multiple[5]);
        endcase
        above_multiple[k-1] <= !remainder[27] && remainder[26:0] >= multiple[26:0];
      end
    end
  end

  // Copy the quotient once per sample of the blend, w1 = 32 + q and w2 = 32 - q
  always_ff @(posedge clk) begin
    if (stage_4) begin
      quotient_q <= quotient;
      for (int s = 0; s < 16; s++)
        fusion_quotient[s] <= quotient;
    end
  end

  // Intra cost of the fused pair, c2 + (w1 * (c1 - c2) + 32) >> 6
  // With w1 = 32 + q this is (32 * (c1 + c2) + q * (c1 - c2) + 32) >> 6,
  // one sum over the registered pair sum and gap.
  assign fused_total = $signed({1'b0, pair_sum, 5'd0}) + $signed({1'b0, quotient_q}) * cost_gap + 27'sd32;

  always_ff @(posedge clk) begin
    if (stage_5) begin
      if (fused)
        cost_intra <= 20'(fused_total >>> 6);
      else
        cost_intra <= best_cost;
    end
  end

  // Scale the intra cost, (2k + 1) * cost_intra for k = 1..6
  // stage_6 waits here until this CU's inter cost and its multiples are
  // loaded, because the inter template can arrive after the intra search.
  always_ff @(posedge clk) begin
    if (stage_6 && inter_done) begin
      total_zero        <= (cost_intra == 20'd0) && (inter_cost == 20'd0);
      intra_multiple[0] <= 25'(cost_intra) * 25'd3;
      intra_multiple[1] <= 25'(cost_intra) * 25'd5;
      intra_multiple[2] <= 25'(cost_intra) * 25'd7;
      intra_multiple[3] <= 25'(cost_intra) * 25'd9;
      intra_multiple[4] <= 25'(cost_intra) * 25'd11;
      intra_multiple[5] <= 25'(cost_intra) * 25'd13;
    end
  end

  // Compare against the thresholds in parallel
  always_comb begin
    for (int k = 0; k < 6; k++)
      threshold[k] = intra_multiple[k] <= inter_multiple[k];
  end

  always_ff @(posedge clk) begin
    if (stage_7) begin
      threshold_q  <= threshold;
      total_zero_q <= total_zero;
    end
  end

  // The compares form a thermometer code, so the weight is the position of
  // its first zero.
  always_comb begin
    if (!threshold_q[0])
      derived_weight = 3'd1;
    else if (!threshold_q[1])
      derived_weight = 3'd2;
    else if (!threshold_q[2])
      derived_weight = 3'd3;
    else if (!threshold_q[3])
      derived_weight = 3'd4;
    else if (!threshold_q[4])
      derived_weight = 3'd5;
    else if (!threshold_q[5])
      derived_weight = 3'd6;
    else
      derived_weight = 3'd7;
  end

  // Copy the blend weight once per sample and the inter weight once per pair of samples
  always_comb begin
    if (cfg_w_force != 3'd0)
      final_weight = cfg_w_force;
    else if (total_zero_q)
      final_weight = 3'd4;
    else
      final_weight = derived_weight;
  end

  always_ff @(posedge clk) begin
    if (stage_8) begin
      for (int s = 0; s < 16; s++)
        blend_weight[s] <= final_weight;
      for (int g = 0; g < 8; g++)
        inter_weight[g] <= 3'(4'd8 - {1'b0, final_weight});
    end
  end

endmodule
