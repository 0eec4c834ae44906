// Reference line capture
module ciip_line_capture (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          valid,
  input  logic [1:0]    kind,
  input  logic          plane,
  input  logic [5:0]    word,
  input  logic          last,
  input  logic [39:0]   data,
  input  logic [7:0]    dc_length,
  input  logic [7:0]    corner_index,

  output logic          flush,
  output logic [1439:0] raw,
  output logic [9:0]    corner,
  output logic [19:0]   start,
  output logic [19:0]   far_corner,
  output logic [9:0]    end_sample,
  output logic [16:0]   sum
);

  localparam logic [1:0] KIND_CHROMA = 2'd2;

  logic [39:0] word_data;
  logic [39:0] previous;
  logic [5:0]  flush_group;
  logic [5:0]  group;
  logic [39:0] group_data;
  logic        group_write;
  logic [16:0] word_sum;
  logic [7:0]  index;

  // Replicate the last sample past the end of a luma or template line
  assign word_data = (last && kind != KIND_CHROMA) ? {4{data[9:0]}} : data;

  // Shift the line by one sample so that raw position p holds sample p + 1
  always_comb begin
    group_write = 1'b0;
    group       = 6'd0;
    group_data  = {word_data[9:0], previous[39:10]};
    if (flush) begin
      group_write = 1'b1;
      group       = flush_group;
      group_data  = {4{previous[9:0]}};
    end else if (valid && word != 6'd0) begin
      group_write = 1'b1;
      group       = (plane ? 6'd12 : 6'd0) + word - 6'd1;
    end
  end

  // Decode the group instead of indexing by it. A variable part-select write
  // becomes a shift by a negative amount in emitted netlists, which Verilator
  // evaluates wrongly.
  always_ff @(posedge clk) begin
    for (int g = 0; g < 36; g++)
      if (group_write && group == 6'(g))
        raw[40*g +: 40] <= group_data;
    if (valid)
      previous <= word_data;
  end

  // Write the group past the last word on the next cycle
  always_ff @(posedge clk) begin
    if (core_reset) begin
      flush <= 1'b0;
    end else begin
      flush <= valid & last & (kind != KIND_CHROMA);
      if (valid)
        flush_group <= word;
    end
  end

  // Keep the line's first samples and its far corner
  always_ff @(posedge clk) begin
    if (valid && word == 6'd0) begin
      corner <= data[9:0];
      start  <= data[29:10];
    end
    if (valid && last)
      end_sample <= data[9:0];
    if (valid && word == 6'(corner_index >> 2)) begin
      if (plane)
        far_corner[19:10] <= data[10*corner_index[1:0] +: 10];
      else
        far_corner[9:0] <= data[10*corner_index[1:0] +: 10];
    end
  end

  // Sum samples 1 to the block size for DC
  always_comb begin
    word_sum = sum;
    if (word == 6'd0)
      word_sum = 17'd0;
    for (int s = 0; s < 4; s++) begin
      index = {word, 2'(s)};
      if (index >= 8'd1 && index <= dc_length)
        word_sum = word_sum + 17'(data[10*s +: 10]);
    end
  end

  always_ff @(posedge clk) begin
    if (valid && kind != KIND_CHROMA)
      sum <= word_sum;
  end

endmodule
