// Inter stream writer
module ciip_inter_writer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         inter_valid,
  output logic         inter_ready,
  input  logic [159:0] inter_data,

  input  logic         size_push,
  input  logic [1:0]   size_wcode,
  input  logic [1:0]   size_hcode,
  output logic         size_pop,

  output logic         inter_head_valid,
  output logic [4:0]   inter_tmpl_count,
  output logic [8:0]   inter_tile_count,
  output logic [5:0]   inter_tmpl_base,
  output logic [7:0]   inter_window_base,
  input  logic         inter_release,
  input  logic         inter_tmpl_read,
  input  logic [5:0]   inter_tmpl_addr,
  output logic [159:0] inter_tmpl_data,
  input  logic         window_read,
  input  logic [7:0]   window_addr,
  output logic [479:0] window_data
);

  logic         unit_clk;
  logic         unit_active;

  // size queue
  logic [3:0]   size_slot [4];
  logic [1:0]   size_write_index;
  logic [1:0]   size_read_index;
  logic [2:0]   size_entries;
  logic [1:0]   next_wcode;
  logic [1:0]   next_hcode;

  // CU contexts, one per window half and template slot
  logic [1:0]   half_busy;
  logic [4:0]   tmpl_count [2];
  logic [8:0]   tile_count [2];
  logic         head_half;
  logic         alloc_half;

  // receive state
  logic         receive_active;
  logic         receive_half;
  logic [4:0]   blocks_left;
  logic [3:0]   block_index;
  logic [7:0]   words_left;
  logic [6:0]   word_index;
  logic [1:0]   tile_phase;

  // write registers
  logic         tmpl_pending;
  logic         tmpl_half;
  logic [5:0]   tmpl_addr;
  logic [159:0] tmpl_write_data;
  logic [3:0]   window_pending;
  logic [7:0]   window_write_addr [3];
  logic [127:0] window_write_data [3];
  logic [95:0]  window_write_last;
  logic         window_last_half;
  logic [31:0]  tile0_high;
  logic [63:0]  tile1_high;

  logic         beat_taken;
  logic         beat_is_tmpl;
  logic         start;
  logic         tmpl_written;
  logic         window_granted;
  logic [3:0]   window_written;
  logic [3:0]   phase_macros;
  logic         tmpl_capture;
  logic [2:0]   window_capture;
  logic [3:0]   window_pending_next;
  logic         tmpl_pending_next;
  logic         receive_active_next;
  logic         tmpl_beat_next;
  logic [1:0]   tile_phase_next;
  logic [3:0]   phase_macros_next;
  logic         ready_next;
  logic [511:0] window_read_data;

  assign beat_taken     = inter_valid & inter_ready;
  assign beat_is_tmpl   = blocks_left != 5'd0;
  assign tmpl_written   = tmpl_pending & ~inter_tmpl_read;
  assign window_granted = ~window_read;
  assign window_written = window_pending & {4{window_granted}};

  assign next_wcode = size_slot[size_read_index][3:2];
  assign next_hcode = size_slot[size_read_index][1:0];
  assign start      = ~receive_active & (size_entries != 3'd0) & ~half_busy[alloc_half];
  assign size_pop   = start;

  // Select the macros that a tile completes
  always_comb begin
    case (tile_phase)
      2'd0:    phase_macros = 4'b0001;
      2'd1:    phase_macros = 4'b0010;
      default: phase_macros = 4'b1100;
    endcase
  end

  // Predict the next beat's needs for the registered ready
  always_comb begin
    receive_active_next = receive_active;
    tmpl_beat_next      = beat_is_tmpl;
    tile_phase_next     = tile_phase;
    if (start) begin
      receive_active_next = 1'b1;
      tmpl_beat_next      = 1'b1;
      tile_phase_next     = 2'd0;
    end else if (beat_taken) begin
      if (beat_is_tmpl) begin
        tmpl_beat_next = blocks_left != 5'd1;
      end else begin
        tile_phase_next = (tile_phase == 2'd2) ? 2'd0 : tile_phase + 2'd1;
        if (tile_phase == 2'd2 && words_left == 8'd1)
          receive_active_next = 1'b0;
      end
    end
  end

  always_comb begin
    case (tile_phase_next)
      2'd0:    phase_macros_next = 4'b0001;
      2'd1:    phase_macros_next = 4'b0010;
      default: phase_macros_next = 4'b1100;
    endcase
  end

  assign tmpl_pending_next   = (beat_taken & beat_is_tmpl) | (tmpl_pending & ~tmpl_written);
  assign window_pending_next = ({4{beat_taken & ~beat_is_tmpl}} & phase_macros)
                             | (window_pending & ~window_written);

  assign ready_next = ~core_reset
                    & receive_active_next
                    & (tmpl_beat_next ? ~tmpl_pending_next
                                      : ((window_pending_next & phase_macros_next) == 4'd0));

  assign unit_active = core_reset
                     | inter_valid
                     | size_push
                     | start
                     | inter_release
                     | tmpl_pending
                     | (window_pending != 4'd0);

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Queue the sizes of commands in command order
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      size_write_index <= 2'd0;
      size_read_index  <= 2'd0;
      size_entries     <= 3'd0;
    end else begin
      if (size_push) begin
        size_slot[size_write_index] <= {size_wcode, size_hcode};
        size_write_index            <= size_write_index + 2'd1;
      end
      if (start)
        size_read_index <= size_read_index + 2'd1;
      size_entries <= size_entries + {2'd0, size_push} - {2'd0, start};
    end
  end

  // Assign a window half and slot to each CU and release them in order
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      half_busy  <= 2'b00;
      head_half  <= 1'b0;
      alloc_half <= 1'b0;
    end else begin
      if (inter_release & half_busy[head_half]) begin
        half_busy[head_half] <= 1'b0;
        head_half            <= ~head_half;
      end
      if (start) begin
        half_busy[alloc_half] <= 1'b1;
        alloc_half            <= ~alloc_half;
      end
    end
  end

  // Count the template blocks and tiles written to each half
  always_ff @(posedge unit_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (core_reset || (start && alloc_half == h[0])) begin
        tmpl_count[h] <= 5'd0;
        tile_count[h] <= 9'd0;
      end else begin
        if (tmpl_written && tmpl_half == h[0])
          tmpl_count[h] <= tmpl_count[h] + 5'd1;
        if (window_written[3] && window_last_half == h[0])
          tile_count[h] <= tile_count[h] + 9'd3;
      end
    end
  end

  // Walk through the beats of the CU being received
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      receive_active <= 1'b0;
      blocks_left    <= 5'd0;
      tile_phase     <= 2'd0;
    end else if (start) begin
      receive_active <= 1'b1;
      receive_half   <= alloc_half;
      blocks_left    <= (5'd1 << next_wcode) + (5'd1 << next_hcode);
      block_index    <= 4'd0;
      words_left     <= 8'd2 << ({1'b0, next_wcode} + {1'b0, next_hcode});
      word_index     <= 7'd0;
      tile_phase     <= 2'd0;
    end else if (beat_taken) begin
      if (beat_is_tmpl) begin
        blocks_left <= blocks_left - 5'd1;
        block_index <= block_index + 4'd1;
      end else if (tile_phase == 2'd2) begin
        tile_phase <= 2'd0;
        words_left <= words_left - 8'd1;
        word_index <= word_index + 7'd1;
        if (words_left == 8'd1)
          receive_active <= 1'b0;
      end else begin
        tile_phase <= tile_phase + 2'd1;
      end
    end
  end

  // Load the write registers from the port whether or not the beat is valid
  // Only the pending flags follow the handshake, which keeps the stream's
  // valid out of the enables of the wide registers.
  assign tmpl_capture   = receive_active & beat_is_tmpl & ~tmpl_pending;
  assign window_capture = {3{receive_active & ~beat_is_tmpl}} & phase_macros[2:0] & ~window_pending[2:0];

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      tmpl_pending <= 1'b0;
    else if (beat_taken & beat_is_tmpl)
      tmpl_pending <= 1'b1;
    else if (tmpl_written)
      tmpl_pending <= 1'b0;
  end

  always_ff @(posedge unit_clk) begin
    if (tmpl_capture) begin
      tmpl_half       <= receive_half;
      tmpl_addr       <= {1'b0, receive_half, block_index};
      tmpl_write_data <= inter_data;
    end
  end

  // Pack tiles three to a window word, one macro at a time
  // Each macro is written once its 128 bits are complete, so a tile is held
  // only in the part that spills into the next macro.
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      window_pending <= 4'd0;
    else
      window_pending <= (window_pending & ~window_written) | ({4{beat_taken & ~beat_is_tmpl}} & phase_macros);
  end

  always_ff @(posedge unit_clk) begin
    if (window_capture[0]) begin
      window_write_addr[0] <= {receive_half, word_index};
      window_write_data[0] <= inter_data[127:0];
      tile0_high           <= inter_data[159:128];
    end
    if (window_capture[1]) begin
      window_write_addr[1] <= {receive_half, word_index};
      window_write_data[1] <= {inter_data[95:0], tile0_high};
      tile1_high           <= inter_data[159:96];
    end
    if (window_capture[2]) begin
      window_write_addr[2] <= {receive_half, word_index};
      window_write_data[2] <= {inter_data[63:0], tile1_high};
      window_write_last    <= inter_data[159:64];
      window_last_half     <= receive_half;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      inter_ready <= 1'b0;
    else
      inter_ready <= ready_next;
  end

  // Present the head CU
  assign inter_head_valid  = half_busy[head_half];
  assign inter_tmpl_count  = tmpl_count[head_half];
  assign inter_tile_count  = tile_count[head_half];
  assign inter_tmpl_base   = {1'b0, head_half, 4'd0};
  assign inter_window_base = {head_half, 7'd0};

  // Inter template store
  ciip_sram_64x256 #(.WIDTH(160)) u_tmpl_store (
    .clk        (clk),
    .read       (inter_tmpl_read),
    .write      (tmpl_pending),
    .addr       (inter_tmpl_read ? inter_tmpl_addr : tmpl_addr),
    .write_data (tmpl_write_data),
    .read_data  (inter_tmpl_data)
  );

  // Inter window, four macros side by side
  for (genvar m = 0; m < 3; m++) begin : g_window
    ciip_sram_256x128 u_window (
      .clk        (clk),
      .read       (window_read),
      .write      (window_pending[m]),
      .addr       (window_read ? window_addr : window_write_addr[m]),
      .write_data (window_write_data[m]),
      .read_data  (window_read_data[128*m +: 128])
    );
  end

  // The last macro shares its address with the third and holds 96 bits
  ciip_sram_256x128 u_window_last (
    .clk        (clk),
    .read       (window_read),
    .write      (window_pending[3]),
    .addr       (window_read ? window_addr : window_write_addr[2]),
    .write_data ({32'd0, window_write_last}),
    .read_data  (window_read_data[511:384])
  );

  logic [31:0] unused_window_bits;
  assign unused_window_bits = window_read_data[511:480];
  assign window_data        = window_read_data[479:0];

endmodule
