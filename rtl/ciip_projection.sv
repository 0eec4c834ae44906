// Projected reference line builder
module ciip_projection (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,

  input  logic          job_start,
  input  logic [14:0]   job_inverse,
  input  logic [6:0]    job_reach,
  input  logic          job_vertical,
  input  logic          job_copy,
  input  logic [7:0]    job_last_index,

  input  logic          raw_ready,
  input  logic [1439:0] raw_above,
  input  logic [1439:0] raw_left,
  input  logic [9:0]    corner_above,
  input  logic [9:0]    corner_left,

  output logic          idle,
  output logic          available,
  output logic [1:0]    copy_ready,
  output logic [1:0]    copy_finishing,
  output logic [799:0]  extension_a,
  output logic [799:0]  extension_b
);

  logic        unit_clk;
  logic        active;
  logic        vertical;
  logic        copy;
  logic [14:0] inverse;
  logic [6:0]  needed;
  logic [7:0]  last_index;
  logic [2:0]  word;
  logic [3:0]  window;
  logic [3:0]  window_last;

  logic        pending;
  logic        pending_vertical;
  logic        pending_copy;
  logic [14:0] pending_inverse;
  logic [6:0]  pending_reach;
  logic [7:0]  pending_last_index;

  logic        free;
  logic        take_start;
  logic        take_pending;
  logic        next_word;
  logic [2:0]  compute_word;
  logic [14:0] compute_inverse;
  logic [6:0]  compute_needed;
  logic [7:0]  compute_last_index;
  logic [7:0]  position [16];
  logic [15:0] slot_valid;
  logic [15:0] slot_corner;
  logic [3:0]  first_window;
  logic [3:0]  final_window;
  logic [7:0]  slot_position [16];
  logic [15:0] slot_valid_q;
  logic [15:0] slot_corner_q;

  logic [159:0] side_word;
  logic [9:0]  main_corner;
  logic [9:0]  gathered [16];
  logic        step;
  logic        word_done;
  logic        job_done;

  logic [9:0]  extension [2][5][16];

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | job_start | active | pending),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Walk the side words of each extension word
  // A job that arrives while another one walks waits in the pending
  // register, and its first word is placed as the other one ends.
  assign step         = active & raw_ready;
  assign word_done    = window == window_last;
  assign job_done     = word_done & (word == 3'(needed >> 4));
  assign free         = ~active | (step & job_done);
  assign take_pending = pending & free;
  assign take_start   = job_start & free & ~pending;
  assign next_word    = step & word_done & ~job_done;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      active     <= 1'b0;
      pending    <= 1'b0;
      copy_ready <= 2'b00;
    end else begin
      if (step && job_done)
        copy_ready[copy] <= 1'b1;
      if (job_start)
        copy_ready[job_copy] <= 1'b0;
      if (job_start && !take_start) begin
        pending            <= 1'b1;
        pending_vertical   <= job_vertical;
        pending_copy       <= job_copy;
        pending_inverse    <= job_inverse;
        pending_reach      <= job_reach;
        pending_last_index <= job_last_index;
      end else if (take_pending) begin
        pending <= 1'b0;
      end
      if (take_start || take_pending) begin
        active      <= 1'b1;
        vertical    <= take_pending ? pending_vertical : job_vertical;
        copy        <= take_pending ? pending_copy : job_copy;
        inverse     <= compute_inverse;
        needed      <= compute_needed;
        last_index  <= compute_last_index;
        word        <= 3'd0;
        window      <= first_window;
        window_last <= final_window;
      end else if (step) begin
        if (job_done) begin
          active <= 1'b0;
        end else if (word_done) begin
          word        <= word + 3'd1;
          window      <= first_window;
          window_last <= final_window;
        end else begin
          window <= window + 4'd1;
        end
      end
    end
  end

  assign idle           = ~active & ~pending;
  assign available      = ~pending & ~(job_start & ~free);
  assign copy_finishing = {2{step & job_done}} & {copy, ~copy};

  // Place each slot of the next word on the side line
  // Slot t of extension word c holds ref[-n] with n = 16c + 15 - t, read from
  // side[min((n * inv + 256) >> 9, E)], which is raw position idx - 1.
  // Place the first word of a new job, or the next word of the current one
  always_comb begin
    if (take_pending) begin
      compute_word       = 3'd0;
      compute_inverse    = pending_inverse;
      compute_needed     = pending_reach;
      compute_last_index = pending_last_index;
    end else if (take_start) begin
      compute_word       = 3'd0;
      compute_inverse    = job_inverse;
      compute_needed     = job_reach;
      compute_last_index = job_last_index;
    end else begin
      compute_word       = word + 3'd1;
      compute_inverse    = inverse;
      compute_needed     = needed;
      compute_last_index = last_index;
    end
  end

  always_comb begin
    logic [21:0] scaled;
    logic [12:0] index;
    logic [6:0]  distance;
    for (int t = 0; t < 16; t++) begin
      distance       = {compute_word, 4'(15 - t)};
      scaled         = 22'(distance) * 22'(compute_inverse) + 22'd256;
      index          = scaled[21:9];
      if (index > 13'(compute_last_index))
        index = 13'(compute_last_index);
      position[t]    = 8'(index - 13'd1);
      slot_valid[t]  = (distance != 7'd0) && (distance <= compute_needed);
      slot_corner[t] = (distance == 7'd0);
    end
  end

  // Find the side words that the valid slots span
  always_comb begin
    logic [6:0]  low_distance;
    logic [6:0]  high_distance;
    logic [21:0] low_scaled;
    logic [21:0] high_scaled;
    logic [12:0] low_index;
    logic [12:0] high_index;
    low_distance  = (compute_word == 3'd0) ? 7'd1 : {compute_word, 4'd0};
    high_distance = ({compute_word, 4'd15} < compute_needed) ? {compute_word, 4'd15} : compute_needed;
    if (high_distance < low_distance)
      high_distance = low_distance;
    low_scaled  = 22'(low_distance) * 22'(compute_inverse) + 22'd256;
    high_scaled = 22'(high_distance) * 22'(compute_inverse) + 22'd256;
    low_index   = (low_scaled[21:9] > 13'(compute_last_index)) ? 13'(compute_last_index) : low_scaled[21:9];
    high_index  = (high_scaled[21:9] > 13'(compute_last_index)) ? 13'(compute_last_index) : high_scaled[21:9];
    first_window = 4'((low_index - 13'd1) >> 4);
    final_window = 4'((high_index - 13'd1) >> 4);
  end

  always_ff @(posedge unit_clk) begin
    if (take_start || take_pending || next_word) begin
      slot_position <= position;
      slot_valid_q  <= slot_valid;
      slot_corner_q <= slot_corner;
    end
  end

  // Gather the slots that fall in the current side word
  assign side_word   = vertical ? raw_left[160*window +: 160] : raw_above[160*window +: 160];
  assign main_corner = vertical ? corner_above : corner_left;

  always_comb begin
    for (int t = 0; t < 16; t++)
      gathered[t] = slot_corner_q[t] ? main_corner : side_word[10*slot_position[t][3:0] +: 10];
  end

  always_ff @(posedge unit_clk) begin
    if (step) begin
      for (int t = 0; t < 16; t++) begin
        if (slot_corner_q[t] || (slot_valid_q[t] && slot_position[t][7:4] == window))
          extension[copy][word][t] <= gathered[t];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 5; c++) begin
      for (int t = 0; t < 16; t++) begin
        extension_a[160*c + 10*t +: 10] = extension[0][c][t];
        extension_b[160*c + 10*t +: 10] = extension[1][c][t];
      end
    end
  end

endmodule
