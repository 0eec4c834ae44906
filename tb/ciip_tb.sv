// Tuskegee-CIIP testbench

module ciip_tb;

  localparam int MAX_CUS = 64;
  localparam int MAX_BEATS = 16384;
  localparam int STALL_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 400000;
  localparam int RECONSTRUCTION_DELAY = 6;

  // Limits of the specification for 8x8 CUs at 16 lanes
  localparam int  LATENCY_LIMIT = 56;
  localparam real PERIOD_LIMIT = 72.0;

  // Sequences change inputs shortly after the clock edge
  localparam realtime DRIVE = 0.05;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CU_DONE = 12'h00c;
  localparam logic [11:0] SCRATCH = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h43494950;
  localparam logic [31:0] CONFIG_DEFAULT = 32'h00000001;

  // Clocks and resets
  logic clk = 1'b0;
  logic clk_run = 1'b1;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  real clk_period = 0.666;
  real hclk_period = 2.5;
  real hclk_phase = 0.137;

  // Hold clk low while clk_run is 0
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period))
      $display("clk period %0.3f ns", clk_period);
    forever begin
      #(clk_period / 2.0);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  initial begin
    #(hclk_phase);
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  int cycle = 0;
  string test = "";

  always @(posedge clk)
    cycle <= cycle + 1;

  // Design ports
  logic         inter_valid;
  logic         inter_ready;
  logic [159:0] inter_data;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [63:0]  cmd_data;
  logic         nbr_valid;
  logic         nbr_ready;
  logic [159:0] nbr_data;
  logic         pred_valid;
  logic         pred_ready;
  logic [159:0] pred_data;
  logic         hresetn;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         scan_en = 1'b0;
  logic [47:0]  scan_in = '0;
  logic [47:0]  scan_out;

  ciip_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .inter_valid (inter_valid),
    .inter_ready (inter_ready),
    .inter_data  (inter_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .nbr_valid   (nbr_valid),
    .nbr_ready   (nbr_ready),
    .nbr_data    (nbr_data),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .pred_data   (pred_data),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Case vectors
  logic [63:0]  cu_words [0:MAX_CUS];
  logic [63:0]  cmd_beats [0:2*MAX_CUS-1];
  logic [159:0] nbr_beats [0:MAX_BEATS-1];
  logic [159:0] inter_beats [0:MAX_BEATS-1];
  logic [159:0] pred_beats [0:MAX_BEATS-1];
  int           cu_of_beat [0:MAX_BEATS-1];
  int           nbr_offset [0:MAX_CUS];
  int           inter_offset [0:MAX_CUS];
  int           pred_offset [0:MAX_CUS];
  int           luma_last [0:MAX_CUS];
  int           cu_count = 0;
  string        case_name = "";

  // Stream control, changed just after clk edges
  int   seed = 1;
  int   cmd_limit = 0;
  int   nbr_limit = 0;
  int   inter_limit = 0;
  int   cmd_gap = 0;
  int   nbr_gap = 0;
  int   inter_gap = 0;
  int   pred_percent = 100;
  logic pred_force_low = 1'b0;
  logic hold = 1'b0;
  logic cmd_restart = 1'b0;
  logic nbr_restart = 1'b0;
  logic inter_restart = 1'b0;
  logic pred_restart = 1'b0;
  int   cmd_restart_index = 0;
  int   nbr_restart_index = 0;
  int   inter_restart_index = 0;
  int   pred_restart_index = 0;
  int   cmd_index;
  int   nbr_index;
  int   inter_index;
  int   pred_index;
  int   pred_allowed;
  logic cmd_source_valid;
  int   sink_errors;
  int   checker_errors;
  int   ahb_errors;
  int   first_nbr_edge;

  tb_stream_source u_cmd_source (
    .clk           (clk),
    .seed          (seed * 3 + 1),
    .limit         (cmd_limit),
    .gap_percent   (cmd_gap),
    .hold          (hold),
    .restart       (cmd_restart),
    .restart_index (cmd_restart_index),
    .ready         (cmd_ready),
    .valid         (cmd_valid),
    .index         (cmd_index)
  );

  tb_stream_source u_nbr_source (
    .clk           (clk),
    .seed          (seed * 5 + 2),
    .limit         (nbr_limit),
    .gap_percent   (nbr_gap),
    .hold          (hold),
    .restart       (nbr_restart),
    .restart_index (nbr_restart_index),
    .ready         (nbr_ready),
    .valid         (nbr_valid),
    .index         (nbr_index)
  );

  tb_stream_source u_inter_source (
    .clk           (clk),
    .seed          (seed * 7 + 3),
    .limit         (inter_limit),
    .gap_percent   (inter_gap),
    .hold          (hold),
    .restart       (inter_restart),
    .restart_index (inter_restart_index),
    .ready         (inter_ready),
    .valid         (inter_valid),
    .index         (inter_index)
  );

  // The engine counts the parts of a set itself, so a run may send every
  // header with a wrong part field
  logic header_beat [0:MAX_BEATS-1];
  logic wrong_parts = 1'b0;

  function automatic logic [159:0] neighbor_beat(input int index);
    logic [159:0] beat;
    beat = nbr_beats[index % MAX_BEATS];
    if (wrong_parts && header_beat[index % MAX_BEATS])
      beat[1:0] = beat[1:0] == 2'd2 ? 2'd0 : beat[1:0] + 2'd1;
    return beat;
  endfunction

  assign cmd_data = cmd_beats[cmd_index % (2 * MAX_CUS)];
  assign nbr_data = neighbor_beat(nbr_index);
  assign inter_data = inter_beats[inter_index % MAX_BEATS];

  // A command counts once its second beat is sent
  assign pred_allowed = pred_offset[cmd_index / 2 > cu_count ? cu_count : cmd_index / 2];

  tb_prediction_sink u_sink (
    .clk           (clk),
    .rst_n         (rst_n),
    .seed          (seed * 11 + 4),
    .ready_percent (pred_percent),
    .force_low     (pred_force_low),
    .restart       (pred_restart),
    .restart_index (pred_restart_index),
    .allowed       (pred_allowed),
    .valid         (pred_valid),
    .data          (pred_data),
    .expected      (pred_beats[pred_index % MAX_BEATS]),
    .expected_cu   (cu_of_beat[pred_index % MAX_BEATS]),
    .expected_beat (pred_index - pred_offset[cu_of_beat[pred_index % MAX_BEATS]]),
    .ready         (pred_ready),
    .index         (pred_index),
    .errors        (sink_errors)
  );

  tb_port_checker u_checker (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .inter_valid    (inter_valid),
    .inter_ready    (inter_ready),
    .nbr_valid      (nbr_valid),
    .nbr_ready      (nbr_ready),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .scan_out       (scan_out),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .errors         (checker_errors),
    .first_nbr_edge (first_nbr_edge)
  );

  tb_ahb_manager u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .errors    (ahb_errors)
  );

  // Errors of the test sequences
  int errors = 0;

  task automatic fail(input string reason);
    errors++;
    $display("BENCH FAIL at %0t ps: %s", $time, reason);
  endtask

  function automatic int total_errors();
    return errors + sink_errors + checker_errors + ahb_errors;
  endfunction

  task automatic finish_run();
    repeat (4)
      @(posedge clk);
    $display("FIGURE cycles %0d", cycle);
    if (total_errors() == 0) begin
      $display("%s: every check held", test);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", total_errors(), test);
    end
    $finish;
  endtask

  // Descriptor fields
  function automatic int nbr_beats_of(input int cu);
    return int'(cu_words[cu + 1][7:0]) + int'(cu_words[cu + 1][15:8]) + int'(cu_words[cu + 1][23:16]);
  endfunction

  function automatic int inter_template_beats(input int cu);
    return int'(cu_words[cu + 1][31:24]);
  endfunction

  function automatic int inter_beats_of(input int cu);
    return int'(cu_words[cu + 1][31:24]) + int'(cu_words[cu + 1][40:32]);
  endfunction

  function automatic int luma_beats(input int cu);
    return int'(cu_words[cu + 1][49:41]);
  endfunction

  function automatic int pred_beats_of(input int cu);
    return int'(cu_words[cu + 1][49:41]) + int'(cu_words[cu + 1][57:50]);
  endfunction

  function automatic logic [31:0] config_of(input int cu);
    return {25'd0, cu_words[cu + 1][61:59], 3'd0, cu_words[cu + 1][58]};
  endfunction

  // The model's fusion decision for the CU
  function automatic logic fused_of(input int cu);
    return cu_words[cu + 1][62];
  endfunction

  function automatic string size_of(input int cu);
    return $sformatf("%0dx%0d", 8 << cmd_beats[2 * cu][1:0], 8 << cmd_beats[2 * cu][3:2]);
  endfunction

  // Load one case and derive the stream offsets of each CU
  task automatic load_case(input string name);
    case_name = name;
    // Clear the vectors, so that a beat offered past the end of a stream
    // is defined
    for (int i = 0; i <= MAX_CUS; i++)
      cu_words[i] = '0;
    for (int i = 0; i < 2 * MAX_CUS; i++)
      cmd_beats[i] = '0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      nbr_beats[i] = '0;
      inter_beats[i] = '0;
      pred_beats[i] = '0;
    end
    $readmemh({"tests/cases/", name, ".cu.hex"}, cu_words);
    $readmemh({"tests/cases/", name, ".cmd.hex"}, cmd_beats);
    $readmemh({"tests/cases/", name, ".nbr.hex"}, nbr_beats);
    $readmemh({"tests/cases/", name, ".inter.hex"}, inter_beats);
    $readmemh({"tests/cases/", name, ".pred.hex"}, pred_beats);
    cu_count = int'(cu_words[0]);
    if (cu_count < 1 || cu_count > MAX_CUS) begin
      fail($sformatf("case %s holds %0d CUs, outside 1 to %0d", name, cu_count, MAX_CUS));
      finish_run();
    end
    nbr_offset[0] = 0;
    inter_offset[0] = 0;
    pred_offset[0] = 0;
    for (int cu = 0; cu < cu_count; cu++) begin
      nbr_offset[cu + 1] = nbr_offset[cu] + nbr_beats_of(cu);
      inter_offset[cu + 1] = inter_offset[cu] + inter_beats_of(cu);
      pred_offset[cu + 1] = pred_offset[cu] + pred_beats_of(cu);
      luma_last[cu] = pred_offset[cu] + luma_beats(cu) - 1;
      if (pred_beats_of(cu) == 0 || nbr_beats_of(cu) == 0 || inter_beats_of(cu) == 0)
        fail($sformatf("case %s: CU %0d has an empty stream in its descriptor", name, cu));
    end
    for (int cu = cu_count + 1; cu <= MAX_CUS; cu++) begin
      nbr_offset[cu] = nbr_offset[cu_count];
      inter_offset[cu] = inter_offset[cu_count];
      pred_offset[cu] = pred_offset[cu_count];
    end
    if (pred_offset[cu_count] > MAX_BEATS || inter_offset[cu_count] > MAX_BEATS ||
        nbr_offset[cu_count] > MAX_BEATS) begin
      fail($sformatf("case %s is larger than the bench's %0d beats a stream", name, MAX_BEATS));
      finish_run();
    end
    for (int cu = 0; cu < cu_count; cu++)
      for (int beat = pred_offset[cu]; beat < pred_offset[cu + 1]; beat++)
        cu_of_beat[beat] = cu;
    for (int beat = 0; beat < MAX_BEATS; beat++)
      header_beat[beat] = 1'b0;
    for (int cu = 0; cu < cu_count; cu++) begin
      header_beat[nbr_offset[cu]] = 1'b1;
      header_beat[nbr_offset[cu] + int'(cu_words[cu + 1][7:0])] = 1'b1;
      header_beat[nbr_offset[cu] + int'(cu_words[cu + 1][7:0]) + int'(cu_words[cu + 1][15:8])] = 1'b1;
    end
    for (int beat = pred_offset[cu_count]; beat < MAX_BEATS; beat++)
      cu_of_beat[beat] = cu_count;
    $display("case %s: %0d CUs, %0d neighbor, %0d inter and %0d prediction beats", name, cu_count,
             nbr_offset[cu_count], inter_offset[cu_count], pred_offset[cu_count]);
  endtask

  // Completion and timing of each CU
  int   first_beat_cycle [0:MAX_CUS];
  int   first_command_cycle = -1;
  int   completed_since_reset = 0;
  int   last_progress = 0;
  logic quiet_progress = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      completed_since_reset <= 0;
    end else if (pred_valid && pred_ready) begin
      if (pred_index < pred_offset[cu_count] && pred_index == pred_offset[cu_of_beat[pred_index]])
        first_beat_cycle[cu_of_beat[pred_index]] <= cycle;
      if (pred_index < pred_offset[cu_count] && pred_index == pred_offset[cu_of_beat[pred_index] + 1] - 1) begin
        completed_since_reset <= completed_since_reset + 1;
        if (!quiet_progress)
          $display("[%0d] CU %0d (%s) complete", cycle, cu_of_beat[pred_index], size_of(cu_of_beat[pred_index]));
      end
    end
    if (rst_n && cmd_valid && cmd_ready && cmd_index == 0 && first_command_cycle < 0)
      first_command_cycle <= cycle;
    if ((cmd_valid && cmd_ready) || (nbr_valid && nbr_ready) || (inter_valid && inter_ready) ||
        (pred_valid && pred_ready) || pred_force_low)
      last_progress <= cycle;
  end

  // Watchdogs

  always @(posedge clk) begin
    if (cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("watchdog: no stream moved for %0d cycles (cmd beat %0d, neighbor beat %0d, inter beat %0d, prediction beat %0d)",
                     STALL_LIMIT, cmd_index, nbr_index, inter_index, pred_index));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
      finish_run();
    end
    if (total_errors() > 20) begin
      $display("stopping after %0d errors", total_errors());
      finish_run();
    end
  end

  // Reconstruction loop of the workload: the next CU's neighbor set is
  // released so that its header can transfer RECONSTRUCTION_DELAY cycles
  // after this CU's last luma beat. The limit takes one edge to reach the
  // source and the source one more to raise valid, hence the two cycles.
  logic loop_enable = 1'b0;
  int   loop_end = MAX_CUS;
  int   release_cycle = -1;
  int   release_cu = 0;

  always @(posedge clk) begin
    if (loop_enable && rst_n && pred_valid && pred_ready) begin
      if (pred_index < pred_offset[cu_count] && pred_index == luma_last[cu_of_beat[pred_index]] &&
          cu_of_beat[pred_index] + 1 < cu_count && cu_of_beat[pred_index] + 1 < loop_end) begin
        release_cycle <= cycle + RECONSTRUCTION_DELAY - 2;
        release_cu <= cu_of_beat[pred_index] + 1;
      end
    end
    if (loop_enable && cycle == release_cycle)
      nbr_limit <= nbr_offset[release_cu + 1];
  end

  // Sequence helpers
  task automatic wait_cycles(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic release_cus(input int last);
    cmd_limit <= #DRIVE 2 * last;
    nbr_limit <= #DRIVE nbr_offset[last];
    inter_limit <= #DRIVE inter_offset[last];
  endtask

  task automatic wait_pred(input int beat);
    while (pred_index < beat)
      @(posedge clk);
  endtask

  // Place every stream at a CU boundary while nothing flows
  task automatic start_at(input int cu);
    @(posedge clk);
    cmd_restart <= #DRIVE 1'b1;
    nbr_restart <= #DRIVE 1'b1;
    inter_restart <= #DRIVE 1'b1;
    pred_restart <= #DRIVE 1'b1;
    cmd_restart_index <= #DRIVE 2 * cu;
    nbr_restart_index <= #DRIVE nbr_offset[cu];
    inter_restart_index <= #DRIVE inter_offset[cu];
    pred_restart_index <= #DRIVE pred_offset[cu];
    @(posedge clk);
    cmd_restart <= #DRIVE 1'b0;
    nbr_restart <= #DRIVE 1'b0;
    inter_restart <= #DRIVE 1'b0;
    pred_restart <= #DRIVE 1'b0;

    // Return once the sources and the sink hold their new index, so that a
    // following wait on pred_index does not see the old one
    #(DRIVE);
  endtask

  logic [31:0] core_config = CONFIG_DEFAULT;

  // Wait until the core has its configuration
  task automatic wait_config(input string why);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
    end while (status[1:0] != 2'b00 && polls < 100);
    if (status[1:0] != 2'b00)
      fail($sformatf("%s: STATUS still 0x%08h after %0d reads", why, status, polls));
  endtask

  task automatic write_config(input logic [31:0] value);
    u_ahb.write(CONFIG, value);
    wait_config($sformatf("CONFIG write 0x%08h", value));
    core_config = value;
    $display("[%0d] CONFIG 0x%08h written and taken by the core", cycle, value);
  endtask

  // Power-on reset of both domains
  task automatic reset_both();
    rst_n = 1'b0;
    hold = 1'b0;
    wait_cycles(8);
    u_ahb.reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    wait_config("power-on reset");
    core_config = CONFIG_DEFAULT;
    $display("[%0d] out of reset", cycle);
  endtask

  // rst_n alone. It falls and rises in mid-cycle, asynchronously to both
  // clocks. The sources hold a beat on every stream while it is low, so
  // that any transfer shows, and restart at the unit boundary of
  // restart_cu. A stray restart begins with the previous command's
  // second beat.
  task automatic core_reset(input int low_cycles, input int restart_cu, input logic stray,
                            input int cmd_last, input int nbr_last, input int inter_last,
                            input string why);
    @(negedge clk);
    rst_n = 1'b0;
    hold = 1'b1;
    $display("[%0d] rst_n low for %0d cycles: %s", cycle, low_cycles, why);
    restart_streams(low_cycles, restart_cu, stray, cmd_last, nbr_last, inter_last);
  endtask

  // Restart every stream at a unit boundary while rst_n is low, then
  // release it after low_cycles edges of clk
  task automatic restart_streams(input int low_cycles, input int restart_cu, input logic stray,
                                 input int cmd_last, input int nbr_last, input int inter_last);
    @(posedge clk);
    cmd_restart <= #DRIVE 1'b1;
    nbr_restart <= #DRIVE 1'b1;
    inter_restart <= #DRIVE 1'b1;
    pred_restart <= #DRIVE 1'b1;
    cmd_restart_index <= #DRIVE stray ? 2 * restart_cu - 1 : 2 * restart_cu;
    nbr_restart_index <= #DRIVE nbr_offset[restart_cu];
    inter_restart_index <= #DRIVE inter_offset[restart_cu];
    pred_restart_index <= #DRIVE pred_offset[restart_cu];
    cmd_limit <= #DRIVE cmd_last;
    nbr_limit <= #DRIVE nbr_last;
    inter_limit <= #DRIVE inter_last;
    @(posedge clk);
    cmd_restart <= #DRIVE 1'b0;
    nbr_restart <= #DRIVE 1'b0;
    inter_restart <= #DRIVE 1'b0;
    pred_restart <= #DRIVE 1'b0;
    wait_cycles(low_cycles - 2);
    @(negedge clk);
    rst_n = 1'b1;
    hold = 1'b0;
    if (stray)
      $display("[%0d] rst_n high, streams restart at CU %0d behind a stray second command beat", cycle, restart_cu);
    else
      $display("[%0d] rst_n high, streams restart at CU %0d", cycle, restart_cu);
  endtask

  function automatic logic [163:0] stream_outputs();
    return {cmd_ready, inter_ready, nbr_ready, pred_valid, pred_data};
  endfunction

  // rst_n alone, falling while clk is stopped. The core's reset is
  // synchronous, so no stream output may move until clk runs again, and the
  // port checker then wants the readies and pred_valid cleared within three
  // edges of the restart.
  task automatic core_reset_stopped_clock(input realtime stopped_ns, input int low_cycles, input int restart_cu,
                                          input int cmd_last, input int nbr_last, input int inter_last,
                                          input string why);
    logic [163:0] at_stop;
    logic [3:0]   fallen;
    realtime      waited;

    // Stop clk low after a falling edge, then drop rst_n
    @(negedge clk);
    clk_run = 1'b0;
    at_stop = stream_outputs();
    $display("[%0d] clk stopped with cmd_ready %b inter_ready %b nbr_ready %b pred_valid %b", cycle,
             cmd_ready, inter_ready, nbr_ready, pred_valid);
    if ({cmd_ready, inter_ready, nbr_ready, pred_valid} !== 4'b1111)
      fail("clk stopped with a ready or pred_valid at 0, so its clear would not show");
    #(clk_period);
    rst_n = 1'b0;
    hold = 1'b1;
    $display("[%0d] rst_n low with clk stopped for %0.1f ns: %s", cycle, stopped_ns, why);

    // Watch the outputs while clk is stopped
    waited = 0.0;
    while (waited < stopped_ns) begin
      #(0.1);
      waited += 0.1;
      if (stream_outputs() !== at_stop) begin
        fail($sformatf("stream outputs moved within %0.1f ns of rst_n falling with clk stopped: cmd_ready %b inter_ready %b nbr_ready %b pred_valid %b",
                       waited, cmd_ready, inter_ready, nbr_ready, pred_valid));
        break;
      end
    end
    $display("[%0d] clk runs again %0.1f ns after rst_n fell", cycle, waited);

    // Run clk again with rst_n low and report the edge at which each output fell
    fallen = ~{cmd_ready, inter_ready, nbr_ready, pred_valid};
    clk_run = 1'b1;
    fork
      restart_streams(low_cycles, restart_cu, 1'b0, cmd_last, nbr_last, inter_last);
      for (int edge_count = 1; edge_count <= 3; edge_count++) begin
        @(posedge clk);
        #(DRIVE);
        if (!fallen[3] && cmd_ready === 1'b0)
          $display("  cmd_ready fell at edge %0d of clk", edge_count);
        if (!fallen[2] && inter_ready === 1'b0)
          $display("  inter_ready fell at edge %0d of clk", edge_count);
        if (!fallen[1] && nbr_ready === 1'b0)
          $display("  nbr_ready fell at edge %0d of clk", edge_count);
        if (!fallen[0] && pred_valid === 1'b0)
          $display("  pred_valid fell at edge %0d of clk", edge_count);
        fallen = fallen | ~{cmd_ready, inter_ready, nbr_ready, pred_valid};
      end
    join
  endtask

  // CU_DONE read whose value may move while it waits for the core
  task automatic check_cu_done_range(input string why);
    logic [31:0] value;
    int low;
    low = completed_since_reset;
    u_ahb.read(CU_DONE, value);
    if (int'(value) < low || int'(value) > completed_since_reset)
      fail($sformatf("%s: CU_DONE read %0d, expected %0d to %0d", why, value, low, completed_since_reset));
  endtask

  task automatic check_cu_done(input string why);
    u_ahb.check(CU_DONE, completed_since_reset, why);
  endtask

  // Run CUs first to last - 1 with their configuration, changing it only
  // while the engine is idle
  task automatic run_cus(input int first, input int last);
    for (int cu = first; cu < last; cu++) begin
      if (config_of(cu) != core_config) begin
        wait_pred(pred_offset[cu]);
        write_config(config_of(cu));
      end
      release_cus(cu + 1);
      @(posedge clk);
    end
    wait_pred(pred_offset[last]);
  endtask

  task automatic set_traffic(input int gap, input int ready);
    cmd_gap <= #DRIVE gap;
    nbr_gap <= #DRIVE gap;
    inter_gap <= #DRIVE gap;
    pred_percent <= #DRIVE ready;
  endtask

  // Workload: closed reconstruction loop of 8x8 CUs

  // Run CUs first to last - 1 in the loop, the first one sent to an idle
  // engine with its neighbor set already taken, and return the mean
  // interval between first prediction beats
  task automatic run_loop(input int first, input int last, output real period);
    int shortest;
    int longest;
    loop_end = last;
    nbr_limit <= #DRIVE nbr_offset[first + 1];
    while (nbr_index < nbr_offset[first + 1])
      @(posedge clk);
    wait_cycles(20);
    loop_enable = 1'b1;
    inter_limit <= #DRIVE inter_offset[last];
    cmd_limit <= #DRIVE 2 * last;
    for (int cu = first; cu < last; cu++) begin
      wait_pred(pred_offset[cu + 1]);
      if ((cu - first) % 16 == 15)
        $display("[%0d] %0d of CUs %0d to %0d complete", cycle, cu - first + 1, first, last - 1);
    end
    loop_enable = 1'b0;

    shortest = 1 << 30;
    longest = 0;
    for (int cu = first + 1; cu < last; cu++) begin
      int interval;
      interval = first_beat_cycle[cu] - first_beat_cycle[cu - 1];
      shortest = interval < shortest ? interval : shortest;
      longest = interval > longest ? interval : longest;
    end
    period = real'(first_beat_cycle[last - 1] - first_beat_cycle[first]) / real'(last - 1 - first);
    $display("CUs %0d to %0d: start-to-start intervals from %0d to %0d cycles, mean %0.2f", first, last - 1,
             shortest, longest, period);
  endtask

  task automatic run_workload();
    real period;
    real single_period;
    int latency;
    int fused_count;
    load_case("workload");

    // The period is taken over the leading CUs with FUSE_EN set, every one
    // of which the model must fuse
    fused_count = 0;
    while (fused_count < cu_count && config_of(fused_count) == CONFIG_DEFAULT)
      fused_count++;
    for (int cu = 0; cu < cu_count; cu++) begin
      if (cu < fused_count && !fused_of(cu))
        fail($sformatf("workload CU %0d does not fuse in the model, so the period is not the worst case", cu));
      if (cmd_beats[2 * cu][3:0] != 4'd0 || cmd_beats[2 * cu][6:4] != 3'd7)
        fail($sformatf("workload CU %0d is not an 8x8 CU with eight modes", cu));
    end
    if (fused_count < 16)
      fail($sformatf("workload has only %0d fused CUs", fused_count));
    $display("workload: %0d fused 8x8 CUs with eight modes, then %0d with FUSE_EN 0", fused_count,
             cu_count - fused_count);

    reset_both();
    set_traffic(0, 100);
    quiet_progress = 1'b1;

    // Latency of the first CU, then the period of the fused stream
    run_loop(0, fused_count, period);
    latency = first_beat_cycle[0] - first_command_cycle;
    $display("CU 0: command at cycle %0d, first prediction beat at cycle %0d", first_command_cycle,
             first_beat_cycle[0]);
    $display("FIGURE block_period_cycles %0.2f", period);
    $display("FIGURE latency_cycles %0d", latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("latency of %0d cycles is above the limit of %0d", latency, LATENCY_LIMIT));
    if (period > PERIOD_LIMIT)
      fail($sformatf("block period of %0.2f cycles with every CU fused is above the limit of %0.0f", period,
                     PERIOD_LIMIT));
    wait_cycles(20);
    check_cu_done("CU_DONE after the fused CUs");

    // The same loop without fusion
    if (fused_count < cu_count) begin
      write_config(config_of(fused_count));
      run_loop(fused_count, cu_count, single_period);
      $display("block period without fusion: %0.2f cycles", single_period);
      if (single_period > PERIOD_LIMIT)
        fail($sformatf("block period of %0.2f cycles without fusion is above the limit of %0.0f", single_period,
                       PERIOD_LIMIT));
      wait_cycles(20);
      check_cu_done("CU_DONE after the workload");
    end
  endtask

  // Neighbor lines that arrive late, part-way through a packet
  function automatic int chroma_line_beats(input int samples);
    return (samples + 15) / 16;
  endfunction

  task automatic release_neighbors(input int last, input int cycles, input string why);
    nbr_limit <= #DRIVE last;
    while (nbr_index < last)
      @(posedge clk);
    $display("[%0d] neighbor stream held at beat %0d: %s", cycle, last, why);
    wait_cycles(cycles);
  endtask

  task automatic run_late_lines();
    load_case("short");
    reset_both();
    set_traffic(0, 100);
    for (int cu = 0; cu < cu_count; cu++) begin
      int template_end;
      int luma_line_beats;
      int chroma_above;
      int chroma_left;
      int last_line_start;
      template_end = nbr_offset[cu] + int'(cu_words[cu + 1][7:0]);
      luma_line_beats = (int'(cu_words[cu + 1][15:8]) - 1) / 2;
      chroma_above = chroma_line_beats((4 << cmd_beats[2 * cu][1:0]) + 2);
      chroma_left = chroma_line_beats((4 << cmd_beats[2 * cu][3:2]) + 2);
      last_line_start = nbr_offset[cu + 1] - chroma_left;
      if (last_line_start != template_end + int'(cu_words[cu + 1][15:8]) + 1 + 2 * chroma_above + chroma_left)
        fail($sformatf("CU %0d: chroma line beats do not match its descriptor", cu));
      $display("[%0d] CU %0d (%s) with its neighbor lines late", cycle, cu, size_of(cu));

      // Command, inter data and template part, so the search runs and waits
      cmd_limit <= #DRIVE 2 * (cu + 1);
      inter_limit <= #DRIVE inter_offset[cu + 1];
      release_neighbors(template_end, 250, "template part only");

      // The luma part stops inside A, then inside L
      release_neighbors(template_end + 2, 80, "first beat of A");
      release_neighbors(template_end + 1 + luma_line_beats + 1, 80, "first beat of L");
      if (pred_index != pred_offset[cu])
        fail($sformatf("CU %0d: luma beats left before its L line was sent", cu));

      // The chroma part stops before Cr Lc until the luma beats have left
      release_neighbors(last_line_start, 0, "chroma part up to Cr Lc");
      wait_pred(luma_last[cu] + 1);
      wait_cycles(40);
      if (pred_index != luma_last[cu] + 1)
        fail($sformatf("CU %0d: chroma beats left before Cr Lc was sent", cu));
      release_neighbors(nbr_offset[cu + 1], 0, "whole set");
      wait_pred(pred_offset[cu + 1]);
    end
    wait_cycles(20);
    check_cu_done("CU_DONE at the end");
  endtask

  // Beats of each CU that differ from the model
  int differing [0:MAX_CUS];

  always @(posedge clk) begin
    if (rst_n && pred_valid && pred_ready && pred_index < pred_offset[cu_count] &&
        pred_data !== pred_beats[pred_index % MAX_BEATS])
      differing[cu_of_beat[pred_index]] <= differing[cu_of_beat[pred_index]] + 1;
  end

  task automatic report_cu(input int cu, input string how);
    wait_pred(pred_offset[cu + 1]);
    if (differing[cu] != 0)
      fail($sformatf("CU %0d (%s, %s): %0d of %0d beats differ from the model", cu, size_of(cu), how,
                     differing[cu], pred_beats_of(cu)));
    else
      $display("[%0d] CU %0d (%s, %s) matches the model", cycle, cu, size_of(cu), how);
  endtask

  // Inter template blocks that arrive after the CU has been taken
  task automatic run_late_inter();
    int held;
    int sweep_hold [0:5];
    load_case("late_inter");
    for (int cu = 0; cu <= MAX_CUS; cu++)
      differing[cu] = 0;
    reset_both();
    set_traffic(0, 100);

    // Whole neighbor set and command first, inter stream held 100 to 400 cycles
    held = 100 + (seed * 7919) % 301;
    cmd_limit <= #DRIVE 2;
    nbr_limit <= #DRIVE nbr_offset[1];
    while (nbr_index < nbr_offset[1] || cmd_index < 2)
      @(posedge clk);
    wait_cycles(held);
    if (pred_index != pred_offset[0])
      fail("CU 0 sent prediction beats before its inter data");
    inter_limit <= #DRIVE inter_offset[1];
    report_cu(0, $sformatf("inter held %0d cycles after the neighbor set", held));

    // Neighbor set resident, then the command with its inter data behind it
    for (int cu = 1; cu < 10; cu++) begin
      nbr_limit <= #DRIVE nbr_offset[cu + 1];
      while (nbr_index < nbr_offset[cu + 1])
        @(posedge clk);
      wait_cycles(20);
      cmd_limit <= #DRIVE 2 * (cu + 1);
      inter_limit <= #DRIVE inter_offset[cu + 1];
      report_cu(cu, "neighbor set resident before the command");
    end

    // One CU at a time, inter stream held after the template part
    sweep_hold = '{32, 40, 60, 90, 120, 240};
    for (int cu = 10; cu < cu_count; cu++) begin
      int template_end;
      template_end = nbr_offset[cu] + int'(cu_words[cu + 1][7:0]);
      cmd_limit <= #DRIVE 2 * (cu + 1);
      nbr_limit <= #DRIVE nbr_offset[cu + 1];
      while (nbr_index < template_end)
        @(posedge clk);
      wait_cycles(sweep_hold[(cu - 10) % 6]);
      inter_limit <= #DRIVE inter_offset[cu + 1];
      report_cu(cu, $sformatf("inter held %0d cycles after the template part", sweep_hold[(cu - 10) % 6]));
    end
    wait_cycles(20);
    check_cu_done("CU_DONE at the end");
  endtask

  // First command after a core reset, taken in the first cycle that
  // cmd_ready is 1
  logic watch_first_take = 1'b0;
  int   ready_cycle = -1;
  int   take_cycle = -1;

  always @(posedge clk) begin
    if (watch_first_take && rst_n) begin
      if (cmd_ready === 1'b1 && ready_cycle < 0)
        ready_cycle <= cycle;
      if (cmd_valid && cmd_ready === 1'b1 && take_cycle < 0)
        take_cycle <= cycle;
    end
  end

  task automatic check_first_take(input string why);
    for (int waited = 0; take_cycle < 0 && waited < 400; waited++)
      @(posedge clk);
    #(DRIVE);
    if (ready_cycle < 0 || take_cycle != ready_cycle)
      fail($sformatf("%s: cmd_ready first 1 at cycle %0d, first command taken at cycle %0d", why,
                     ready_cycle, take_cycle));
    else
      $display("[%0d] first command taken at cycle %0d, the first cycle of cmd_ready", cycle, take_cycle);
    watch_first_take = 1'b0;
  endtask

  // Wait until STATUS shows the core in reset
  task automatic wait_core_in_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ahb.read(STATUS, status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS 0x%08h after rst_n fell, CORE_RESET is not 1", status));
  endtask

  // CONFIG written while rst_n is low, and the two CUs behind it
  realtime written_at;
  realtime released_at;

  task automatic write_in_reset(input logic [31:0] value);
    u_ahb.write(CONFIG, value);
    written_at = $realtime;
    $display("[%0d] CONFIG 0x%08h written with the core in reset", cycle, value);
  endtask

  task automatic check_config_in_reset(input int cu, input string why);
    int margin;
    margin = int'((released_at - written_at) / hclk_period);
    $display("CONFIG data phase ended %0d hclk cycles before rst_n rose", margin);
    if (margin <= 16)
      fail($sformatf("%s: CONFIG written only %0d hclk cycles before rst_n rose", why, margin));
    u_ahb.check(CONFIG, config_of(cu), $sformatf("CONFIG after %s", why));
    check_first_take(why);
    wait_config(why);
    core_config = config_of(cu);
    report_cu(cu, why);
    report_cu(cu + 1, why);
    wait_cycles(20);
    check_cu_done($sformatf("CU_DONE after %s", why));
  endtask

  // First ERROR cycle of a waiting read and first cmd_ready after a short pulse
  logic    watch_pulse = 1'b0;
  realtime error_at = -1.0;
  realtime ready_at = -1.0;

  always @(posedge hresp)
    if (watch_pulse && error_at < 0.0)
      error_at = $realtime;

  always @(posedge cmd_ready)
    if (watch_pulse && rst_n && ready_at < 0.0)
      ready_at = $realtime;

  // Watch for the first command from the fall of rst_n, and note its rise
  task automatic watch_release();
    @(negedge rst_n);
    ready_cycle = -1;
    take_cycle = -1;
    watch_first_take = 1'b1;
    @(posedge rst_n);
    released_at = $realtime;
  endtask

  task automatic run_config_in_reset();
    logic [31:0] done_count;
    logic        done_error;
    logic        done_abandoned;
    int          done_waits;

    load_case("config_in_reset");
    for (int cu = 0; cu <= MAX_CUS; cu++)
      differing[cu] = 0;
    if (cu_count != 8) begin
      fail("case config_in_reset needs eight CUs");
      finish_run();
    end
    set_traffic(0, 100);

    // Power-on, CONFIG written between the release of hresetn and that of rst_n
    rst_n = 1'b0;
    hold = 1'b0;
    start_at(6);
    wait_cycles(8);
    u_ahb.reset_release();
    release_cus(8);
    write_in_reset(config_of(6));
    u_ahb.check(STATUS, 32'h00000003, "STATUS at power-on after a CONFIG write");
    watch_first_take = 1'b1;
    ready_cycle = -1;
    take_cycle = -1;
    wait_cycles(90);
    @(negedge clk);
    rst_n = 1'b1;
    released_at = $realtime;
    $display("[%0d] rst_n high", cycle);
    check_config_in_reset(6, "CONFIG written before rst_n rose at power-on");

    // Idle block with the reset value, then rst_n low for 180 cycles
    write_config(CONFIG_DEFAULT);
    fork
      core_reset(180, 0, 1'b0, 4, nbr_offset[2], inter_offset[2],
                 $sformatf("idle block, CONFIG 0x%08h written while low", config_of(0)));
      watch_release();
      begin
        wait_core_in_reset();
        repeat (2)
          @(posedge hclk);
        write_in_reset(config_of(0));
        u_ahb.check(STATUS, 32'h00000003, "STATUS after a CONFIG write with the core in reset");
      end
    join
    check_config_in_reset(0, "CONFIG written during a core reset");

    // hresetn pulsed during the core reset, then CONFIG written
    fork
      core_reset(240, 2, 1'b0, 8, nbr_offset[4], inter_offset[4],
                 $sformatf("hresetn pulsed, then CONFIG 0x%08h written", config_of(2)));
      watch_release();
      begin
        wait_core_in_reset();
        fabric_reset("core in reset");
        u_ahb.reset_release();
        u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG after hresetn with the core in reset");
        u_ahb.check(STATUS, 32'h00000003, "STATUS after hresetn with the core in reset");
        write_in_reset(config_of(2));
      end
    join
    check_config_in_reset(2, "hresetn and a CONFIG write during a core reset");

    // Two writes during the core reset, the second one wins
    fork
      core_reset(240, 4, 1'b0, 12, nbr_offset[6], inter_offset[6],
                 $sformatf("CONFIG 0x00000011, then 0x%08h written", config_of(4)));
      watch_release();
      begin
        wait_core_in_reset();
        repeat (2)
          @(posedge hclk);
        u_ahb.write(CONFIG, 32'h00000011);
        write_in_reset(config_of(4));
      end
    join
    check_config_in_reset(4, "two CONFIG writes during a core reset");

    // Restore the written value after a core reset
    fork
      core_reset(20, 4, 1'b0, 10, nbr_offset[5], inter_offset[5],
                 $sformatf("idle block, CONFIG 0x%08h restored after it", config_of(4)));
      watch_release();
    join
    check_first_take("CONFIG restored after a core reset");
    wait_config("CONFIG restored after a core reset");
    report_cu(4, "CONFIG restored after a core reset");
    wait_cycles(20);
    check_cu_done("CU_DONE after the restored CONFIG");

    // Pulse rst_n in the first wait cycle of a CU_DONE read, with CU 5 offered
    // on every stream. That is more than five hclk cycles before the read can
    // end, so it must end with ERROR. The pulse is over before the register
    // block has seen it, and the read keeps the core's status logic clocked.
    error_at = -1.0;
    ready_at = -1.0;
    watch_pulse = 1'b1;
    fork
      begin
        u_ahb.transfer(1'b0, CU_DONE, '0, 3'b010, done_count, done_error, done_abandoned, done_waits,
                       "CU_DONE read across a short core reset");
        if (!done_error)
          fail($sformatf("CU_DONE read across a short core reset ended with OKAY (%0d), expected ERROR",
                         done_count));
        else
          $display("[%0d] CU_DONE read across the short reset ended with ERROR", cycle);
      end
      begin
        @(posedge hclk);
        while (hreadyout !== 1'b0)
          @(posedge hclk);
        core_reset(3, 5, 1'b0, 12, nbr_offset[6], inter_offset[6],
                   "CU_DONE read waiting, CU 5 offered on every stream");
      end
      watch_release();
    join
    check_first_take("short core reset during a CU_DONE read");
    watch_pulse = 1'b0;

    // The register block sends the restore only once it has seen the reset,
    // which is when it ends the waiting read with ERROR. A cmd_ready ahead of
    // the ERROR means that the core stopped waiting for its configuration.
    if (error_at < 0.0 || ready_at < 0.0)
      fail("short core reset during a CU_DONE read: no ERROR response or no cmd_ready seen");
    else if (ready_at <= error_at)
      fail($sformatf("short core reset during a CU_DONE read: cmd_ready rose %0.3f ns before the read's ERROR, ahead of any restore of CONFIG",
                     error_at - ready_at));
    else
      $display("cmd_ready rose %0.3f ns after the read's ERROR", ready_at - error_at);
    wait_config("short core reset during a CU_DONE read");
    u_ahb.check(CONFIG, config_of(5), "CONFIG after a short core reset");
    report_cu(5, "short core reset during a CU_DONE read");
    wait_cycles(20);
    check_cu_done("CU_DONE after a short core reset");
  endtask

  // rst_n while the chroma lines of CU cu load, at each offset from 0 to
  // last_offset cycles after the set's last beat is taken, restarting at
  // CU next, which must match its vectors. The set's last line is held
  // until the CU's luma beats have left, so the load begins a fixed time
  // after that beat, and the reset acts before, during and after it.
  task automatic chroma_load_resets(input int cu, input int next, input int last_offset);
    int last_line_start;
    last_line_start = nbr_offset[cu + 1] - chroma_line_beats((4 << cmd_beats[2 * cu][3:2]) + 2);
    for (int offset = 0; offset <= last_offset; offset++) begin
      int differing_before;
      start_at(cu);
      cmd_limit <= #DRIVE 2 * (cu + 1);
      inter_limit <= #DRIVE inter_offset[cu + 1];
      nbr_limit <= #DRIVE last_line_start;
      wait_pred(luma_last[cu] + 1);
      wait_cycles(40);
      if (pred_index != luma_last[cu] + 1)
        fail($sformatf("CU %0d: chroma beats left before Cr Lc was sent", cu));
      nbr_limit <= #DRIVE nbr_offset[cu + 1];
      while (nbr_index < nbr_offset[cu + 1])
        @(posedge clk);
      wait_cycles(offset);
      differing_before = differing[next];
      core_reset(4, next, 1'b0, 2 * (next + 1), nbr_offset[next + 1], inter_offset[next + 1],
                 $sformatf("chroma lines of CU %0d (%s) loading, %0d cycles after its set's last beat", cu,
                           size_of(cu), offset));
      wait_config("core reset in a chroma line load");
      wait_pred(pred_offset[next + 1]);
      if (differing[next] != differing_before)
        fail($sformatf("CU %0d (%s) after rst_n in the chroma line load of CU %0d, offset %0d: %0d of %0d beats differ from the model",
                       next, size_of(next), cu, offset, differing[next] - differing_before, pred_beats_of(next)));
      wait_cycles(20);
      check_cu_done("CU_DONE after a reset in a chroma line load");
    end
  endtask

  // Random, intra and weight cases, with their configuration per CU
  task automatic run_case(input string name, input int gap, input int ready, input logic sample_cu_done,
                          input logic scramble);
    load_case(name);
    wrong_parts = scramble;
    reset_both();
    set_traffic(gap, ready);
    if (sample_cu_done) begin
      fork
        run_cus(0, cu_count);
        while (pred_index < pred_offset[cu_count]) begin
          wait_cycles(300);
          check_cu_done_range("CU_DONE during traffic");
        end
      join
    end else begin
      run_cus(0, cu_count);
    end
    wait_cycles(20);
    check_cu_done("CU_DONE at the end");
  endtask

  // rst_n alone in mid-traffic on every stream
  task automatic run_core_reset();
    load_case("short");
    if (cu_count < 6) begin
      fail("case short needs six CUs");
      finish_run();
    end
    reset_both();
    set_traffic(20, 80);

    // Mid-prediction with every stream running
    release_cus(cu_count);
    wait_pred(pred_offset[1] + 2);
    core_reset(20, 1, 1'b0, 7, nbr_offset[3] + 2, inter_offset[3] + 1,
               "prediction of CU 1 part-way, every stream running");

    // Command, neighbor packet and inter stream each stopped part-way
    wait_pred(pred_offset[3]);
    while (cmd_index < 7 || nbr_index < nbr_offset[3] + 2)
      @(posedge clk);
    wait_cycles(30);
    if (!inter_valid)
      fail("inter source holds no beat before the three-cycle reset");
    core_reset(3, 3, 1'b1, 10, nbr_offset[5], inter_offset[4] + inter_template_beats(4) + 1,
               "three-cycle pulse with a command, a neighbor packet and an inter CU part-way");
    if (first_nbr_edge != 0)
      $display("  neighbor header taken at edge %0d after rst_n rose", first_nbr_edge);

    // Inter tiles part-way, restart one CU later
    wait_pred(pred_offset[4]);
    while (inter_index < inter_limit)
      @(posedge clk);
    wait_cycles(40);
    check_cu_done("CU_DONE before the third reset");
    core_reset(20, 5, 1'b0, 2 * cu_count, nbr_offset[cu_count], inter_offset[cu_count],
               "inter tiles of CU 4 part-way");
    wait_config("core reset");
    check_cu_done_range("CU_DONE after the third reset");
    wait_pred(pred_offset[cu_count]);
    wait_cycles(20);
    check_cu_done("CU_DONE after the short case");

    // CU 1 again with a beat waiting and CU 2 queued with part of its inter
    // data, then rst_n falls with clk stopped
    start_at(1);
    release_cus(3);
    inter_limit <= #DRIVE inter_offset[2] + inter_template_beats(2) + 1;
    wait_pred(pred_offset[1] + 2);
    pred_force_low <= #DRIVE 1'b1;
    wait_cycles(40);
    core_reset_stopped_clock(20.0, 8, 2, 6, nbr_offset[3], inter_offset[3],
                             "beat of CU 1 waiting, CU 2 queued with part of its inter data");
    wait_cycles(30);
    pred_force_low <= #DRIVE 1'b0;
    wait_config("core reset with clk stopped");
    wait_pred(pred_offset[3]);
    wait_cycles(20);
    check_cu_done("CU_DONE after the reset with clk stopped");

    // rst_n while the chroma lines of a tall and of a wide CU load
    chroma_load_resets(2, 5, 9);
    chroma_load_resets(3, 5, 9);

    // Continue on CUs of random_b that need a written configuration
    release_cus(0);
    wait_cycles(4);
    run_core_reset_config();
  endtask

  // Choose CUs of random_b whose configuration differs from the default
  int forced_cu;
  int other_cu;

  task automatic choose_configured_cus();
    forced_cu = -1;
    other_cu = -1;
    for (int cu = 0; cu < cu_count; cu++) begin
      logic [31:0] value;
      value = config_of(cu);
      if (forced_cu < 0 && value[6:4] != 0)
        forced_cu = cu;
    end
    for (int cu = 0; cu < cu_count; cu++) begin
      logic [31:0] value;
      value = config_of(cu);
      if (other_cu < 0 && cu != forced_cu && value[6:4] != 0 && value != config_of(forced_cu))
        other_cu = cu;
    end
    for (int cu = 0; cu < cu_count; cu++)
      if (other_cu < 0 && cu != forced_cu && config_of(cu) != CONFIG_DEFAULT &&
          config_of(cu) != config_of(forced_cu))
        other_cu = cu;
    for (int cu = 0; cu < cu_count; cu++)
      if (other_cu < 0 && cu != forced_cu)
        other_cu = cu;
    if (forced_cu < 0)
      fail("case random_b has no CU with W_FORCE set");
  endtask

  // rst_n alone with a written configuration, with pred_ready held low,
  // and during a CU_DONE read
  task automatic run_core_reset_config();
    logic done;
    load_case("random_b");
    choose_configured_cus();
    if (forced_cu < 0)
      finish_run();
    $display("CU %0d (%s, CONFIG 0x%08h) and CU %0d (%s, CONFIG 0x%08h)", forced_cu, size_of(forced_cu),
             config_of(forced_cu), other_cu, size_of(other_cu), config_of(other_cu));
    write_config(config_of(forced_cu));
    start_at(forced_cu);
    release_cus(forced_cu + 1);

    // Stall the output part-way, then reset the core under the stall
    wait_pred(pred_offset[forced_cu] + 2);
    pred_force_low <= #DRIVE 1'b1;
    wait_cycles(40);
    if (pred_valid !== 1'b1)
      fail("pred_valid is not 1 after 40 cycles of stall part-way through a CU");
    core_reset(20, forced_cu, 1'b0, 2 * forced_cu, nbr_offset[forced_cu + 1], inter_offset[forced_cu + 1],
               "pred_ready held low with a beat waiting");
    wait_cycles(30);
    pred_force_low <= #DRIVE 1'b0;
    wait_cycles(50);
    if (pred_index != pred_offset[forced_cu])
      fail("prediction beats left after the reset before any command");

    // The core must have the written configuration again
    wait_config("core reset");
    u_ahb.check(CONFIG, config_of(forced_cu), "CONFIG after the core reset");
    cmd_limit <= #DRIVE 2 * (forced_cu + 1);
    wait_pred(pred_offset[forced_cu + 1]);
    wait_cycles(20);
    check_cu_done("CU_DONE after the forced CU");

    // rst_n falls while a CU_DONE read waits for the core
    done = 1'b0;
    fork
      begin
        u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n falling");
        wait_cycles(10);
        u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
        u_ahb.check(ID, ID_VALUE, "ID during core reset");
        u_ahb.write(SCRATCH, 32'h5ca1ab1e);
        u_ahb.check(SCRATCH, 32'h5ca1ab1e, "SCRATCH during core reset");
        u_ahb.check(STATUS, 32'h00000003, "STATUS during core reset");
        u_ahb.write(CONFIG, config_of(other_cu));
        u_ahb.check(CONFIG, config_of(other_cu), "CONFIG written during core reset");
        done = 1'b1;
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        core_reset(250, other_cu, 1'b0, 2 * (other_cu + 1), nbr_offset[other_cu + 1],
                   inter_offset[other_cu + 1], "during a CU_DONE read, CONFIG written while low");
      end
    join
    if (!done)
      fail("register accesses during the core reset had not finished before it ended");
    wait_config("core reset with a CONFIG write");
    core_config = config_of(other_cu);
    check_cu_done_range("CU_DONE after the core reset");
    wait_pred(pred_offset[other_cu + 1]);
    wait_cycles(20);
    check_cu_done("CU_DONE after the last CU");
  endtask

  // Register block reset alone
  task automatic fabric_reset(input string why);
    $display("[%0d] hresetn low: %s", cycle, why);
    u_ahb.reset_assert();
    for (int i = 0; i < 4; i++) begin
      @(posedge hclk);
      if (i > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'd0))
        fail($sformatf("during hresetn: hreadyout %b hresp %b hrdata 0x%08h", hreadyout, hresp, hrdata));
    end
  endtask

  task automatic fabric_release(input logic [31:0] value);
    logic [31:0] data;
    u_ahb.write_then_read(SCRATCH, value, SCRATCH, data, 1'b1);
    if (data !== value)
      fail($sformatf("SCRATCH written in the first cycle after hresetn read 0x%08h, expected 0x%08h", data, value));
    $display("[%0d] hresetn high, write and read in its first cycle", cycle);
    u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG after hresetn");
  endtask

  task automatic run_fabric_reset();
    load_case("short");
    reset_both();
    set_traffic(20, 80);

    // The core must return to the default configuration
    write_config(32'h00000030);
    u_ahb.write(SCRATCH, 32'h12345678);
    fabric_reset("with CONFIG written");
    fabric_release(32'hcafef00d);
    wait_config("hresetn");
    core_config = CONFIG_DEFAULT;

    // Mid-traffic, abandoning a CU_DONE read
    release_cus(cu_count);
    wait_pred(pred_offset[2] + 1);
    fork
      u_ahb.read_abandoned(CU_DONE, "CU_DONE read during hresetn");
      begin
        @(posedge hclk);
        @(posedge hclk);
        fabric_reset("CU_DONE read waiting, streams running");
      end
    join
    fabric_release(32'h0badcafe);
    check_cu_done_range("CU_DONE after hresetn");

    wait_pred(pred_offset[4] + 1);
    fabric_reset("streams running, bus idle");
    begin
      logic [31:0] data;
      u_ahb.release_then_read(ID, data);
      if (data !== ID_VALUE)
        fail($sformatf("ID read in the first cycle after hresetn returned 0x%08h", data));
      $display("[%0d] hresetn high, read in its first cycle", cycle);
    end
    u_ahb.check(SCRATCH, 32'd0, "SCRATCH after hresetn");
    fabric_reset("streams running, bus idle");
    fabric_release(32'h600dd00d);
    wait_pred(pred_offset[cu_count]);
    wait_cycles(20);
    check_cu_done("CU_DONE at the end");
    u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG at the end");
  endtask

  // Long back-pressure on the prediction stream
  task automatic run_backpressure();
    load_case("short");
    reset_both();
    set_traffic(0, 100);
    pred_force_low <= #DRIVE 1'b1;
    release_cus(cu_count);
    wait_cycles(3000);
    $display("[%0d] after 3000 cycles of stall: command beat %0d of %0d, neighbor beat %0d of %0d, inter beat %0d of %0d",
             cycle, cmd_index, 2 * cu_count, nbr_index, nbr_offset[cu_count], inter_index, inter_offset[cu_count]);
    if (pred_valid !== 1'b1)
      fail("pred_valid is not 1 after 3000 cycles with every input offered");
    if (pred_index != 0)
      fail("prediction beats left while pred_ready was 0");
    if (cmd_index >= 2 * cu_count || inter_index >= inter_offset[cu_count])
      fail("command and inter streams did not back up behind the stall");

    // Sparse ready: long stalls with short bursts
    pred_force_low <= #DRIVE 1'b0;
    pred_percent <= #DRIVE 30;
    while (pred_index < pred_offset[cu_count]) begin
      wait_cycles(40);
      pred_force_low <= #DRIVE 1'b1;
      wait_cycles(400);
      pred_force_low <= #DRIVE 1'b0;
    end
    wait_cycles(20);
    check_cu_done("CU_DONE at the end");
  endtask

  // Register accesses
  task automatic run_registers();
    logic [31:0] data;
    logic [11:0] unused [0:9];
    load_case("short");

    // Register block out of reset with the core still in reset
    rst_n = 1'b0;
    wait_cycles(8);
    u_ahb.reset_release();
    u_ahb.check(ID, ID_VALUE, "ID with the core in reset");
    u_ahb.check(STATUS, 32'h00000003, "STATUS with the core in reset");
    u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
    @(negedge clk);
    rst_n = 1'b1;
    wait_config("core reset");
    $display("[%0d] out of reset", cycle);

    // Reset values
    u_ahb.check(ID, ID_VALUE, "ID");
    u_ahb.check(CONFIG, CONFIG_DEFAULT, "CONFIG");
    u_ahb.check(STATUS, 32'd0, "STATUS");
    u_ahb.check(CU_DONE, 32'd0, "CU_DONE");
    u_ahb.check(SCRATCH, 32'd0, "SCRATCH");

    // Writable bits
    u_ahb.write(ID, 32'hffffffff);
    u_ahb.check(ID, ID_VALUE, "ID after a write");
    u_ahb.write(CONFIG, 32'hffffffff);
    u_ahb.read(STATUS, data);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h just after a CONFIG write, CONFIG_PENDING is not 1", data));
    wait_config("CONFIG write");
    u_ahb.check(CONFIG, 32'h00000071, "CONFIG after writing ones");
    u_ahb.write(STATUS, 32'hffffffff);
    u_ahb.check(STATUS, 32'd0, "STATUS after a write");
    u_ahb.write(CU_DONE, 32'hffffffff);
    u_ahb.check(CU_DONE, 32'd0, "CU_DONE after a write");
    u_ahb.write(SCRATCH, 32'hffffffff);
    u_ahb.check(SCRATCH, 32'hffffffff, "SCRATCH after writing ones");
    u_ahb.write(SCRATCH, 32'h5a5aa5a5);
    u_ahb.check(SCRATCH, 32'h5a5aa5a5, "SCRATCH");
    u_ahb.write_then_read(CONFIG, 32'h00000000, STATUS, data, 1'b0);
    if (data[1] !== 1'b1)
      fail($sformatf("STATUS 0x%08h in the cycle after a CONFIG write, CONFIG_PENDING is not 1", data));
    wait_config("CONFIG write");
    u_ahb.check(CONFIG, 32'd0, "CONFIG after writing zero");
    $display("[%0d] register reset values and writable bits checked", cycle);

    // Unused offsets read zero and ignore writes, including aliases
    for (int offset = 12'h014; offset < 12'h100; offset += 4) begin
      u_ahb.write(offset[11:0], 32'hffffffff);
      u_ahb.check(offset[11:0], 32'd0, $sformatf("unused offset 0x%03h", offset));
    end
    unused = '{12'h100, 12'h200, 12'h400, 12'h404, 12'h410, 12'h800, 12'h804, 12'h810, 12'hc00, 12'hffc};
    foreach (unused[i]) begin
      u_ahb.write(unused[i], 32'hffffffff);
      u_ahb.check(unused[i], 32'd0, $sformatf("unused offset 0x%03h", unused[i]));
    end
    u_ahb.check(CONFIG, 32'd0, "CONFIG after the unused offsets");
    u_ahb.check(SCRATCH, 32'h5a5aa5a5, "SCRATCH after the unused offsets");
    u_ahb.check(ID, ID_VALUE, "ID after the unused offsets");
    $display("[%0d] unused offsets checked", cycle);

    // hsize and the byte address are ignored
    u_ahb.write_sized(SCRATCH + 12'd3, 32'ha1b2c3d4, 3'b000);
    u_ahb.read_sized(SCRATCH + 12'd2, 3'b001, data);
    if (data !== 32'ha1b2c3d4)
      fail($sformatf("SCRATCH by byte and halfword accesses read 0x%08h, expected 0xa1b2c3d4", data));
    u_ahb.write_sized(CONFIG + 12'd1, 32'h00000051, 3'b000);
    wait_config("CONFIG byte write");
    u_ahb.check(CONFIG, 32'h00000051, "CONFIG after a byte write");

    // Transfers that are not taken
    u_ahb.not_taken(SCRATCH, 32'h11111111, 2'b00, 1'b1);
    u_ahb.not_taken(SCRATCH, 32'h22222222, 2'b01, 1'b1);
    u_ahb.not_taken(SCRATCH, 32'h33333333, 2'b10, 1'b0);
    u_ahb.check(SCRATCH, 32'ha1b2c3d4, "SCRATCH after IDLE, BUSY and unselected transfers");
    u_ahb.write_behind_wait(SCRATCH, 32'h600df00d, 32'hbad0bad0, 3);
    u_ahb.check(SCRATCH, 32'h600df00d, "SCRATCH written behind another subordinate's wait");
    u_ahb.write_then_read(SCRATCH, 32'h13579bdf, SCRATCH, data, 1'b0);
    if (data !== 32'h13579bdf)
      fail($sformatf("SCRATCH read in the cycle after its write returned 0x%08h", data));
    write_config(CONFIG_DEFAULT);
    $display("[%0d] transfer types, sizes and pipelining checked", cycle);

    // CU_DONE counts each CU once its last beat has left
    set_traffic(20, 80);
    for (int cu = 0; cu < cu_count - 2; cu++) begin
      release_cus(cu + 1);
      wait_pred(pred_offset[cu + 1]);
      wait_cycles(20);
      check_cu_done($sformatf("CU_DONE after CU %0d", cu));
    end
    fork
      release_cus(cu_count);
      while (pred_index < pred_offset[cu_count]) begin
        wait_cycles(17);
        check_cu_done_range("CU_DONE while CUs complete");
      end
    join
    wait_cycles(20);
    check_cu_done("CU_DONE after the last CU");

    // ERROR while the core is in reset, and CU_DONE back to 0
    fork
      core_reset(200, cu_count, 1'b0, 2 * cu_count, nbr_offset[cu_count], inter_offset[cu_count],
                 "idle engine");
      begin
        wait_cycles(10);
        u_ahb.check_error(CU_DONE, "CU_DONE read with rst_n low");
        u_ahb.check(SCRATCH, 32'h13579bdf, "SCRATCH during core reset");
        u_ahb.check(STATUS, 32'h00000003, "STATUS during core reset");
      end
    join
    wait_config("core reset");
    u_ahb.check(CU_DONE, 32'd0, "CU_DONE after the core reset");
  endtask

  // Run selection
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    void'($value$plusargs("seed=%d", seed));
    hold = 1'b0;
    $display("run %s, seed %0d", test, seed);
    case (test)
      "workload": run_workload();
      "random_a": run_case("random_a", 25, 75, 1'b1, 1'b0);
      "random_b": run_case("random_b", 25, 75, 1'b0, 1'b1);
      "intra": run_case("intra", 10, 90, 1'b0, 1'b0);
      "weights": run_case("weights", 10, 90, 1'b0, 1'b0);
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "late_lines": run_late_lines();
      "registers": run_registers();
      "late_inter": run_late_inter();
      "config_in_reset": run_config_in_reset();
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
