// Tile reorder and prediction stream
module ciip_output (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         tile_valid,
  input  logic [159:0] tile,
  input  logic [1:0]   tile_path,
  input  logic [3:0]   tile_column,
  input  logic [1:0]   tile_row_code,
  input  logic         tile_row_end,
  input  logic         tile_cu_last,

  input  logic         reserve_queue,
  input  logic         reserve_memory,
  output logic [2:0]   queue_credits,
  output logic [1:0]   memory_credits,
  output logic         memory_idle,

  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  output logic         cu_done
);

  localparam logic [1:0] PATH_DIRECT = 2'd0;
  localparam logic [1:0] PATH_PAIR   = 2'd1;
  localparam logic [1:0] PATH_MEMORY = 2'd2;
  localparam int         DEPTH       = 4;

  logic         unit_clk;
  logic         unit_active;

  // beat queue, the port register with a ring behind it
  logic [159:0] ring_data [3];
  logic         ring_last [3];
  logic [1:0]   ring_write;
  logic [1:0]   ring_read;
  logic [1:0]   ring_count;
  logic [2:0]   ring_total;
  logic [159:0] ring_head_data;
  logic         ring_head_last;
  logic         ring_head;
  logic         take;
  logic         out_last;
  logic         pop;
  logic [1:0]   push_count;
  logic [159:0] push_data [2];
  logic         push_last [2];

  // pair buffer
  logic [159:0] pair_first;

  // tile write queue of the reorder memories
  logic [159:0] write_tile [2];
  logic [3:0]   write_column [2];
  logic [1:0]   write_row_code [2];
  logic         write_row_end [2];
  logic         write_cu_last [2];
  logic         write_head;
  logic         write_tail;
  logic [1:0]   write_entries;
  logic         write_phase;
  logic [3:0]   stripes_written;
  logic [3:0]   stripes_read;
  logic [1:0]   stripe_row_code [8];
  logic         stripe_cu_last [8];

  // stripe reader
  logic         read_phase;
  logic [1:0]   read_row;
  logic [1:0]   read_group;
  logic [2:0]   read_slot;
  logic         read_pending [2];
  logic         read_second [2];
  logic         read_last [2];
  logic         read_swap [2];
  logic         request_read;
  logic         request_write;
  logic         request_second;
  logic         request_last;
  logic         request_swap;
  logic [7:0]   request_address [2];
  logic [39:0]  request_data [2];
  logic [79:0]  read_word;
  logic [79:0]  read_first_half;
  logic         read_beat_last;

  logic         memory_write;
  logic         memory_read;
  logic         start_beat;
  logic         stripe_ready;
  logic         tile_accepted;
  logic [1:0]   groups_in_row;
  logic [7:0]   address [2];
  logic [39:0]  write_data [2];
  logic [39:0]  read_data [2];
  logic         read_request;

  assign pop = pred_valid & pred_ready;

  assign unit_active = core_reset | tile_valid | reserve_queue | reserve_memory | pred_valid | (ring_count != 2'd0)
                     | (write_entries != 2'd0) | (stripes_written != stripes_read)
                     | read_phase | request_read | request_write | read_pending[0] | read_pending[1];

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Form beats from direct tiles, tile pairs and memory reads
  // A tile 4 samples wide is already a beat. A tile pair 8 samples wide gives
  // two beats at once, so the queue takes up to two beats a cycle.
  always_comb begin
    push_count   = 2'd0;
    push_data[0] = tile;
    push_data[1] = {tile[159:120], pair_first[159:120], tile[119:80], pair_first[119:80]};
    push_last[0] = tile_cu_last;
    push_last[1] = tile_cu_last;
    if (tile_valid && tile_path == PATH_DIRECT) begin
      push_count = 2'd1;
    end else if (tile_valid && tile_path == PATH_PAIR && tile_column[0]) begin
      push_count   = 2'd2;
      push_data[0] = {tile[79:40], pair_first[79:40], tile[39:0], pair_first[39:0]};
      push_last[0] = 1'b0;
    end else if (read_pending[1] && read_second[1]) begin
      push_count   = 2'd1;
      push_data[0] = {read_word, read_first_half};
      push_last[0] = read_last[1];
    end
  end

  always_ff @(posedge unit_clk) begin
    if (tile_valid && tile_path == PATH_PAIR && !tile_column[0])
      pair_first <= tile;
  end

  // Queue the beats behind the port register
  // Every beat is written into the ring, and the port register takes the
  // oldest one from the ring or straight from the push when the ring is
  // empty. Only the port register and the ring's read side depend on
  // pred_ready, which arrives late from the port.
  function automatic logic [1:0] ring_next(input logic [1:0] index);
    ring_next = (index == 2'd2) ? 2'd0 : index + 2'd1;
  endfunction

  always_ff @(posedge unit_clk) begin
    if (push_count != 2'd0) begin
      ring_data[ring_write] <= push_data[0];
      ring_last[ring_write] <= push_last[0];
    end
    if (push_count == 2'd2) begin
      ring_data[ring_next(ring_write)] <= push_data[1];
      ring_last[ring_next(ring_write)] <= push_last[1];
    end
  end

  assign ring_head_data = (ring_count != 2'd0) ? ring_data[ring_read] : push_data[0];
  assign ring_head_last = (ring_count != 2'd0) ? ring_last[ring_read] : push_last[0];
  assign ring_head      = (ring_count != 2'd0) | (push_count != 2'd0);
  assign ring_total     = {1'b0, ring_count} + {1'b0, push_count};
  assign take           = ~pred_valid | pred_ready;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      ring_write <= 2'd0;
      ring_read  <= 2'd0;
      ring_count <= 2'd0;
      pred_valid <= 1'b0;
    end else begin
      if (push_count != 2'd0)
        ring_write <= (push_count == 2'd2) ? ring_next(ring_next(ring_write)) : ring_next(ring_write);
      if (take) begin
        pred_valid <= ring_head;
        if (ring_head) begin
          ring_read  <= ring_next(ring_read);
          ring_count <= 2'(ring_total - 3'd1);
        end else begin
          ring_count <= 2'(ring_total);
        end
      end else begin
        ring_count <= 2'(ring_total);
      end
    end
    if (take) begin
      pred_data <= ring_head_data;
      out_last  <= ring_head_last;
    end
  end

  assign cu_done = pop & out_last;

  // Count free queue places not yet promised to a tile or a memory beat
  always_ff @(posedge unit_clk) begin
    if (core_reset)
      queue_credits <= 3'(DEPTH);
    else
      queue_credits <= queue_credits + {2'd0, pop} - {2'd0, reserve_queue} - {2'd0, start_beat};
  end

  // Queue the tiles that reorder through the memories
  assign tile_accepted = tile_valid & (tile_path == PATH_MEMORY);

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      write_head    <= 1'b0;
      write_tail    <= 1'b0;
      write_entries <= 2'd0;
      write_phase   <= 1'b0;
    end else begin
      if (tile_accepted) begin
        write_tile[write_tail]     <= tile;
        write_column[write_tail]   <= tile_column;
        write_row_code[write_tail] <= tile_row_code;
        write_row_end[write_tail]  <= tile_row_end;
        write_cu_last[write_tail]  <= tile_cu_last;
        write_tail                 <= ~write_tail;
      end
      if (memory_write)
        write_phase <= ~write_phase;
      if (memory_write && write_phase)
        write_head <= ~write_head;
      write_entries <= write_entries + {1'b0, tile_accepted} - {1'b0, memory_write & write_phase};
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      memory_credits <= 2'd2;
    else
      memory_credits <= memory_credits + {1'b0, memory_write & write_phase} - {1'b0, reserve_memory};
  end

  // Close a stripe when its last tile is written
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      stripes_written <= 4'd0;
    end else if (memory_write && write_phase && write_row_end[write_head]) begin
      stripes_written                       <= stripes_written + 4'd1;
      stripe_row_code[stripes_written[2:0]] <= write_row_code[write_head];
      stripe_cu_last[stripes_written[2:0]]  <= write_cu_last[write_head];
    end
  end

  // Share the single ports, a started beat first, then a new beat, then writes
  assign stripe_ready  = stripes_written != stripes_read;
  assign start_beat    = ~read_phase & stripe_ready & (queue_credits != 3'd0);
  assign read_request  = read_phase | start_beat;
  assign memory_write  = ~read_request & (write_entries != 2'd0)
                       & ((stripes_written - stripes_read) != 4'd8);
  assign memory_read   = read_request;
  assign read_slot     = stripes_read[2:0];
  assign groups_in_row = stripe_row_code[read_slot];

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      read_phase   <= 1'b0;
      read_row     <= 2'd0;
      read_group   <= 2'd0;
      stripes_read <= 4'd0;
    end else if (read_phase) begin
      read_phase <= 1'b0;
      if (read_group == groups_in_row) begin
        read_group <= 2'd0;
        read_row   <= read_row + 2'd1;
        if (read_row == 2'd3)
          stripes_read <= stripes_read + 4'd1;
      end else begin
        read_group <= read_group + 2'd1;
      end
    end else if (start_beat) begin
      read_phase <= 1'b1;
    end
  end

  assign read_beat_last = stripe_cu_last[read_slot] & (read_row == 2'd3) & (read_group == groups_in_row);

  // Address the two memories
  // Row r of tile column x lives in memory (r + x) mod 2 at {slot, x, r[1]},
  // so a tile writes in two cycles and a beat reads in two.
  always_comb begin
    logic [3:0] column;
    logic [1:0] row;
    for (int m = 0; m < 2; m++) begin
      row = 2'd0;
      if (memory_read) begin
        column = {read_group, read_phase, 1'b0} + 4'(m[0] ^ read_row[0]);
        address[m] = {read_slot, column, read_row[1]};
        write_data[m] = 40'd0;
      end else begin
        column = write_column[write_head];
        row = {write_phase, m[0] ^ column[0]};
        address[m] = {stripes_written[2:0], column, write_phase};
        write_data[m] = write_tile[write_head][40*row +: 40];
      end
    end
  end

  // Register the memory requests
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      request_read  <= 1'b0;
      request_write <= 1'b0;
    end else begin
      request_read  <= memory_read;
      request_write <= memory_write;
    end
    request_second  <= read_phase;
    request_last    <= read_beat_last & read_phase;
    request_swap    <= read_row[0];
    request_address <= address;
    request_data    <= write_data;
  end

  for (genvar m = 0; m < 2; m++) begin : g_memory
    ciip_sram_256x64 #(.WIDTH(40)) u_reorder (
      .clk        (clk),
      .read       (request_read),
      .write      (request_write),
      .addr       (request_address[m]),
      .write_data (request_data[m]),
      .read_data  (read_data[m])
    );
  end

  // Follow the reads to their data
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      read_pending[0] <= 1'b0;
      read_pending[1] <= 1'b0;
    end else begin
      read_pending[0] <= request_read;
      read_pending[1] <= read_pending[0];
    end
    read_second[0] <= request_second;
    read_second[1] <= read_second[0];
    read_last[0]   <= request_last;
    read_last[1]   <= read_last[0];
    read_swap[0]   <= request_swap;
    read_swap[1]   <= read_swap[0];
    if (read_pending[1] && !read_second[1])
      read_first_half <= read_word;
  end

  // Put the column of the lower tile first
  assign read_word = read_swap[1] ? {read_data[0], read_data[1]} : {read_data[1], read_data[0]};

  assign memory_idle = (write_entries == 2'd0) & (memory_credits == 2'd2) & ~stripe_ready & ~read_phase
                     & ~request_read & ~read_pending[0] & ~read_pending[1];

endmodule
