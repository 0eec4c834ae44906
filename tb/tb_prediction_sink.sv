// Prediction sink and checker

module tb_prediction_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  int           seed,
  input  int           ready_percent,
  input  logic         force_low,
  input  logic         restart,
  input  int           restart_index,
  input  int           allowed,
  input  logic         valid,
  input  logic [159:0] data,
  input  logic [159:0] expected,
  input  int           expected_cu,
  input  int           expected_beat,
  output logic         ready,
  output int           index,
  output int           errors
);

  localparam int REPORTED = 8;

  int unsigned state;
  logic seeded = 1'b0;
  logic stalled = 1'b0;
  logic [159:0] stalled_data = '0;

  function automatic int unsigned step(input int unsigned value);
    int unsigned next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  initial begin
    ready = 1'b0;
    index = 0;
    errors = 0;
    state = 32'h7f4a7c15;
  end

  task automatic fail(input string reason);
    errors++;
    if (errors <= REPORTED)
      $display("BENCH FAIL at %0t ps: %s", $time, reason);
  endtask

  always @(posedge clk) begin
    int unsigned draw;
    logic fire;

    if (!seeded) begin
      state = 32'h7f4a7c15 ^ seed;
      if (state == 0)
        state = 1;
      seeded <= 1'b1;
    end
    state = step(state);
    draw = state % 100;
    fire = valid && ready;

    // Compare each beat taken outside reset
    if (fire && rst_n) begin
      if (index >= allowed)
        fail($sformatf("prediction beat %0d left before its command was sent", index));
      else if (data !== expected)
        fail($sformatf("prediction beat %0d (CU %0d, beat %0d): got %h, expected %h",
                       index, expected_cu, expected_beat, data, expected));
    end

    // Check that a stalled beat holds
    if (stalled && rst_n) begin
      if (valid !== 1'b1)
        fail($sformatf("pred_valid fell before prediction beat %0d transferred", index));
      else if (data !== stalled_data)
        fail($sformatf("pred_data changed while prediction beat %0d was stalled", index));
    end
    stalled <= valid && !ready && rst_n;
    stalled_data <= data;

    if (restart)
      index <= restart_index;
    else if (fire && rst_n)
      index <= index + 1;

    ready <= !force_low && (int'(draw) < ready_percent);
  end

endmodule
