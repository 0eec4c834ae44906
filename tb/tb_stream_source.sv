// Stream source

module tb_stream_source (
  input  logic clk,
  input  int   seed,
  input  int   limit,
  input  int   gap_percent,
  input  logic hold,
  input  logic restart,
  input  int   restart_index,
  input  logic ready,
  output logic valid,
  output int   index
);

  int unsigned state;

  function automatic int unsigned step(input int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    valid = 1'b0;
    index = 0;
    state = 32'h9e3779b9;
  end

  // Seed once the bench has set it
  logic seeded = 1'b0;
  logic held = 1'b0;

  always @(posedge clk) begin
    int unsigned draw;
    int next_index;
    logic fire;

    if (!seeded) begin
      state = 32'h9e3779b9 ^ seed;
      if (state == 0)
        state = 1;
      seeded <= 1'b1;
    end

    state = step(state);
    draw = state % 100;
    fire = valid && ready;

    // Hold mode offers the current beat and never advances, so any
    // transfer taken while the partner is in reset shows on the port.
    // Leaving hold presents the beat at the restart point at once.
    next_index = restart ? restart_index : (fire && !hold) ? index + 1 : index;
    index <= next_index;
    if (hold)
      valid <= 1'b1;
    else if (held || restart)
      valid <= next_index < limit;
    else if (valid && !fire)
      valid <= 1'b1;
    else
      valid <= (next_index < limit) && (int'(draw) >= gap_percent);
    held <= hold;
  end

endmodule
