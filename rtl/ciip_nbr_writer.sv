// Neighbor stream writer
module ciip_nbr_writer (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [159:0] nbr_data,

  output logic         set_valid,
  output logic [2:0]   set_parts,
  output logic [7:0]   set_above_base,
  output logic [7:0]   set_left_base,
  output logic [5:0]   set_tmpl_base,
  input  logic         set_release,

  input  logic         nbr_above_read,
  input  logic [7:0]   nbr_above_addr,
  output logic [39:0]  nbr_above_data,
  input  logic         nbr_left_read,
  input  logic [7:0]   nbr_left_addr,
  output logic [39:0]  nbr_left_data,
  input  logic         recon_tmpl_read,
  input  logic [5:0]   recon_tmpl_addr,
  output logic [159:0] recon_tmpl_data
);

  // Largest set, 64x64, in words of each store
  localparam logic [8:0] LARGEST_SET_WORDS = 9'd85;

  // First line words by header size codes {height, width}, entry 15 first
  localparam logic [15:0][5:0] TEMPLATE_FIRST_WORDS = {
    6'd34, 6'd26, 6'd22, 6'd20, 6'd26, 6'd18, 6'd14, 6'd12,
    6'd22, 6'd14, 6'd10, 6'd8,  6'd20, 6'd12, 6'd8,  6'd6
  };
  localparam logic [15:0][5:0] LUMA_FIRST_WORDS = {
    6'd33, 6'd25, 6'd21, 6'd19, 6'd25, 6'd17, 6'd13, 6'd11,
    6'd21, 6'd13, 6'd9,  6'd7,  6'd19, 6'd11, 6'd7,  6'd5
  };
  localparam logic [3:0][5:0]  CHROMA_FIRST_WORDS = {6'd9, 6'd5, 6'd3, 6'd2};

  logic         unit_clk;
  logic         unit_active;

  // packet parser
  logic         expect_header;
  logic [1:0]   part;
  logic [1:0]   line;
  logic [1:0]   header_wcode;
  logic [1:0]   header_hcode;
  logic [5:0]   words_left;
  logic         line_from_header;
  logic         line_last_beat;
  logic [3:0]   block_index;
  logic         blocks_last;
  logic [7:0]   above_pointer;
  logic [7:0]   left_pointer;
  logic [1:0]   current_set;
  logic         sizing;
  logic         alloc_pending;
  logic         admitted;

  // line sizes
  logic [4:0]   width_blocks;
  logic [4:0]   height_blocks;
  logic [4:0]   template_blocks;
  logic [5:0]   first_line_words;
  logic         first_line_short;
  logic [5:0]   line_words;
  logic [5:0]   next_line_words;
  logic [5:0]   words_after_beat;
  logic [2:0]   beat_words;
  logic         line_is_blocks;
  logic         line_to_left;
  logic         line_ends_part;
  logic         next_line_is_blocks;
  logic         above_part_end;
  logic         left_part_end;
  logic [6:0]   set_above_words;
  logic [6:0]   set_left_words;

  // set table, one entry per template slot
  logic [3:0]   entry_valid;
  logic [7:0]   entry_above_base [4];
  logic [7:0]   entry_left_base [4];
  logic [6:0]   entry_above_words [4];
  logic [6:0]   entry_left_words [4];
  logic [2:0]   entry_above_done [4];
  logic [2:0]   entry_left_done [4];
  logic [3:0]   entry_blocks_done;
  logic [1:0]   table_head;
  logic [1:0]   table_tail;
  logic [7:0]   above_tail;
  logic [7:0]   left_tail;
  logic [8:0]   above_free;
  logic [8:0]   left_free;
  logic         table_full;
  logic [6:0]   alloc_above_words;
  logic [6:0]   alloc_left_words;
  logic         set_fits;
  logic         largest_fits;
  logic         allocate;
  logic         release_set;
  logic [1:0]   next_head;

  // line buffers and write registers for the two neighbor stores
  logic [159:0] above_beat [2];
  logic [7:0]   above_beat_addr [2];
  logic [1:0]   above_beat_last_word [2];
  logic [1:0]   above_beat_set [2];
  logic [1:0]   above_beat_part [2];
  logic [1:0]   above_beat_marks;
  logic         above_write_index;
  logic         above_read_index;
  logic [1:0]   above_entries;
  logic [1:0]   above_word;
  logic         above_pending;
  logic [7:0]   above_write_addr;
  logic [39:0]  above_write_data;
  logic         above_write_mark;
  logic [1:0]   above_write_set;
  logic [1:0]   above_write_part;

  logic [159:0] left_beat [2];
  logic [7:0]   left_beat_addr [2];
  logic [1:0]   left_beat_last_word [2];
  logic [1:0]   left_beat_set [2];
  logic [1:0]   left_beat_part [2];
  logic [1:0]   left_beat_marks;
  logic         left_write_index;
  logic         left_read_index;
  logic [1:0]   left_entries;
  logic [1:0]   left_word;
  logic         left_pending;
  logic [7:0]   left_write_addr;
  logic [39:0]  left_write_data;
  logic         left_write_mark;
  logic [1:0]   left_write_set;
  logic [1:0]   left_write_part;

  // block buffer and write register for the reconstructed template store
  logic [159:0] block_beat [2];
  logic [5:0]   block_beat_addr [2];
  logic [1:0]   block_beat_marks;
  logic         block_write_index;
  logic         block_read_index;
  logic [1:0]   block_entries;
  logic         block_pending;
  logic [5:0]   block_write_addr;
  logic [159:0] block_write_data;
  logic         block_write_mark;
  logic [1:0]   block_write_set;

  logic         beat_taken;
  logic         data_taken;
  logic         push_above;
  logic         push_left;
  logic         push_block;
  logic         above_capture;
  logic         left_capture;
  logic         block_capture;
  logic         pop_above;
  logic         pop_left;
  logic         pop_block;
  logic         above_written;
  logic         left_written;
  logic         block_written;
  logic         above_load;
  logic         left_load;
  logic         block_load;
  logic [1:0]   above_entries_next;
  logic [1:0]   left_entries_next;
  logic [1:0]   block_entries_next;
  logic         expect_header_after;
  logic [1:0]   part_after;
  logic [1:0]   line_after;
  logic [1:0]   header_wcode_after;
  logic [1:0]   header_hcode_after;
  logic [5:0]   words_left_after;
  logic         line_last_beat_after;
  logic [3:0]   block_index_after;
  logic         blocks_last_after;
  logic [7:0]   above_pointer_after;
  logic [7:0]   left_pointer_after;
  logic [1:0]   current_set_after;
  logic         blocked;
  logic         above_room_idle;
  logic         left_room_idle;
  logic         block_room_idle;
  logic         above_room_taken;
  logic         left_room_taken;
  logic         block_room_taken;
  logic         ready_idle;
  logic         ready_taken;
  logic         ready_next;

  assign beat_taken = nbr_valid & nbr_ready;
  assign data_taken = beat_taken & ~expect_header;

  // Size the lines
  // In words of four samples, a template line is 2*NB + 2, a luma line
  // 2*NB + 1 and a chroma line W/8 + 1 or H/8 + 1, with NB = W/8 + H/8.
  // All lines are sized from the registered header.
  assign width_blocks    = 5'd1 << header_wcode;
  assign height_blocks   = 5'd1 << header_hcode;
  assign template_blocks = width_blocks + height_blocks;

  // Look up the first line in the beat after the header
  // The header arrives late in the cycle, so the first line's word count is
  // taken from the registered size codes in the next beat instead of being
  // loaded into words_left from the port. Only its last-beat flag comes from
  // the port, because only a chroma line of a CU 8 or 16 wide fits in one beat.
  always_comb begin
    case (part)
      2'd0:    first_line_words = TEMPLATE_FIRST_WORDS[{header_hcode, header_wcode}];
      2'd1:    first_line_words = LUMA_FIRST_WORDS[{header_hcode, header_wcode}];
      default: first_line_words = CHROMA_FIRST_WORDS[header_wcode];
    endcase
  end

  assign first_line_short = part[1] & ~nbr_data[3];
  assign line_words       = line_from_header ? first_line_words : words_left;

  always_comb begin
    next_line_is_blocks = (part == 2'd0) & (line == 2'd1);
    case (part)
      2'd0:    next_line_words = {template_blocks, 1'b0} + 6'd2;
      2'd1:    next_line_words = {template_blocks, 1'b0} + 6'd1;
      default: next_line_words = line[0] ? {1'b0, width_blocks} + 6'd1 : {1'b0, height_blocks} + 6'd1;
    endcase
  end

  always_comb begin
    line_is_blocks = 1'b0;
    line_ends_part = 1'b0;
    case (part)
      2'd0: begin
        line_is_blocks = line == 2'd2;
        line_ends_part = line == 2'd2;
      end
      2'd1:    line_ends_part = line == 2'd1;
      default: line_ends_part = line == 2'd3;
    endcase
  end

  assign line_to_left     = line[0];
  assign above_part_end   = (part == 2'd2) ? (line == 2'd2) : (line == 2'd0);
  assign left_part_end    = (part == 2'd2) ? (line == 2'd3) : (line == 2'd1);
  assign beat_words       = line_last_beat ? line_words[2:0] : 3'd4;
  assign words_after_beat = line_words - 6'd4;
  assign set_above_words  = {template_blocks, 2'b00} + {1'b0, width_blocks, 1'b0} + 7'd5;
  assign set_left_words   = {template_blocks, 2'b00} + {1'b0, height_blocks, 1'b0} + 7'd5;

  assign push_block = data_taken & line_is_blocks;
  assign push_above = data_taken & ~line_is_blocks & ~line_to_left;
  assign push_left  = data_taken & ~line_is_blocks & line_to_left;

  // Load the beat into a free buffer entry whether or not it is valid
  // Only the entry count follows the handshake, which keeps the stream's
  // valid out of the enables of the wide buffer registers.
  assign above_capture = ~expect_header & ~line_is_blocks & ~line_to_left & (above_entries != 2'd2);
  assign left_capture  = ~expect_header & ~line_is_blocks & line_to_left & (left_entries != 2'd2);
  assign block_capture = ~expect_header & line_is_blocks & (block_entries != 2'd2);

  // Space in the stores for a new set
  // A set is sized in the cycle after its header and allocated in the next,
  // and never in a cycle that releases one, so each free count takes one add.
  assign table_full   = entry_valid[table_tail];
  assign largest_fits = ~table_full & (above_free >= LARGEST_SET_WORDS) & (left_free >= LARGEST_SET_WORDS);
  assign set_fits     = ~table_full
                      & (above_free >= {2'd0, alloc_above_words})
                      & (left_free >= {2'd0, alloc_left_words});
  assign release_set  = set_release & entry_valid[table_head];
  assign allocate     = alloc_pending & set_fits & ~release_set;

  // Work out the parser state after a beat
  // Every parser register loads its after-beat value when a beat is taken,
  // so the stream's valid is only the last select on these paths.
  always_comb begin
    expect_header_after  = expect_header;
    part_after           = part;
    line_after           = line;
    header_wcode_after   = header_wcode;
    header_hcode_after   = header_hcode;
    words_left_after     = words_left;
    line_last_beat_after = line_last_beat;
    block_index_after    = block_index;
    blocks_last_after    = blocks_last;
    above_pointer_after  = above_pointer;
    left_pointer_after   = left_pointer;
    current_set_after    = current_set;
    if (expect_header) begin
      expect_header_after  = 1'b0;
      line_after           = 2'd0;
      header_wcode_after   = nbr_data[3:2];
      header_hcode_after   = nbr_data[5:4];
      line_last_beat_after = first_line_short;
      block_index_after    = 4'd0;
      blocks_last_after    = 1'b0;
      if (part == 2'd0) begin
        current_set_after   = table_tail;
        above_pointer_after = above_tail;
        left_pointer_after  = left_tail;
      end
    end else if (line_is_blocks) begin
      block_index_after = block_index + 4'd1;
      blocks_last_after = {1'b0, block_index} + 5'd2 == template_blocks;
    end else begin
      if (line_last_beat) begin
        words_left_after     = next_line_words;
        line_last_beat_after = next_line_is_blocks | (next_line_words <= 6'd4);
      end else begin
        words_left_after     = words_after_beat;
        line_last_beat_after = line_words <= 6'd8;
      end
      if (line_to_left)
        left_pointer_after = left_pointer + {5'd0, beat_words};
      else
        above_pointer_after = above_pointer + {5'd0, beat_words};
    end
    if (~expect_header & (line_is_blocks ? blocks_last : line_last_beat)) begin
      line_after = line + 2'd1;
      if (line_ends_part) begin
        expect_header_after = 1'b1;
        part_after          = (part == 2'd2) ? 2'd0 : part + 2'd1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      expect_header    <= 1'b1;
      line_from_header <= 1'b0;
      part             <= 2'd0;
      line             <= 2'd0;
    end else if (beat_taken) begin
      expect_header    <= expect_header_after;
      line_from_header <= expect_header;
      part             <= part_after;
      line             <= line_after;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (beat_taken) begin
      header_wcode   <= header_wcode_after;
      header_hcode   <= header_hcode_after;
      words_left     <= words_left_after;
      line_last_beat <= line_last_beat_after;
      block_index    <= block_index_after;
      blocks_last    <= blocks_last_after;
      above_pointer  <= above_pointer_after;
      left_pointer   <= left_pointer_after;
      current_set    <= current_set_after;
    end
  end

  // Size and allocate each set, and release sets in order
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      sizing        <= 1'b0;
      alloc_pending <= 1'b0;
      admitted      <= 1'b0;
    end else begin
      if (beat_taken & expect_header & (part == 2'd0)) begin
        sizing   <= 1'b1;
        admitted <= largest_fits;
      end
      if (sizing) begin
        sizing            <= 1'b0;
        alloc_pending     <= 1'b1;
        alloc_above_words <= set_above_words;
        alloc_left_words  <= set_left_words;
      end
      if (allocate)
        alloc_pending <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      entry_valid <= 4'd0;
      table_head  <= 2'd0;
      table_tail  <= 2'd0;
      above_tail  <= 8'd0;
      left_tail   <= 8'd0;
      above_free  <= 9'd256;
      left_free   <= 9'd256;
    end else begin
      if (release_set) begin
        entry_valid[table_head] <= 1'b0;
        table_head              <= table_head + 2'd1;
        above_free              <= above_free + {2'd0, entry_above_words[table_head]};
        left_free               <= left_free + {2'd0, entry_left_words[table_head]};
      end
      if (allocate) begin
        entry_valid[table_tail]       <= 1'b1;
        entry_above_base[table_tail]  <= above_tail;
        entry_left_base[table_tail]   <= left_tail;
        entry_above_words[table_tail] <= alloc_above_words;
        entry_left_words[table_tail]  <= alloc_left_words;
        table_tail                    <= table_tail + 2'd1;
        above_tail                    <= above_tail + {1'b0, alloc_above_words};
        left_tail                     <= left_tail + {1'b0, alloc_left_words};
        above_free                    <= above_free - {2'd0, alloc_above_words};
        left_free                     <= left_free - {2'd0, alloc_left_words};
      end
    end
  end

  // Keep the oldest set's bases in registers for the engine's address adds
  assign next_head = release_set ? table_head + 2'd1 : table_head;

  always_ff @(posedge unit_clk) begin
    if (allocate && table_tail == next_head) begin
      set_above_base <= above_tail;
      set_left_base  <= left_tail;
    end else begin
      set_above_base <= entry_above_base[next_head];
      set_left_base  <= entry_left_base[next_head];
    end
  end

  // Mark the parts of each set as their last words land
  always_ff @(posedge unit_clk) begin
    for (int s = 0; s < 4; s++) begin
      if (core_reset || (allocate && table_tail == s[1:0])) begin
        entry_above_done[s]  <= 3'd0;
        entry_left_done[s]   <= 3'd0;
        entry_blocks_done[s] <= 1'b0;
      end else begin
        if (above_written && above_write_mark && above_write_set == s[1:0])
          entry_above_done[s][above_write_part] <= 1'b1;
        if (left_written && left_write_mark && left_write_set == s[1:0])
          entry_left_done[s][left_write_part] <= 1'b1;
        if (block_written && block_write_mark && block_write_set == s[1:0])
          entry_blocks_done[s] <= 1'b1;
      end
    end
  end

  // Present the oldest set
  assign set_valid      = entry_valid[table_head];
  assign set_parts      = entry_above_done[table_head]
                        & entry_left_done[table_head]
                        & {2'b11, entry_blocks_done[table_head]};
  assign set_tmpl_base  = {table_head, 4'd0};

  // Above line buffer
  assign above_written = above_pending & ~nbr_above_read;
  assign above_load    = (above_entries != 2'd0) & (~above_pending | above_written);
  assign pop_above     = above_load & (above_word == above_beat_last_word[above_read_index]);

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      above_write_index <= 1'b0;
      above_read_index  <= 1'b0;
      above_entries     <= 2'd0;
      above_word        <= 2'd0;
      above_pending     <= 1'b0;
    end else begin
      above_entries <= above_entries_next;
      if (above_capture) begin
        above_beat[above_write_index]           <= nbr_data;
        above_beat_addr[above_write_index]      <= above_pointer;
        above_beat_last_word[above_write_index] <= beat_words[1:0] - 2'd1;
        above_beat_set[above_write_index]       <= current_set;
        above_beat_part[above_write_index]      <= part;
        above_beat_marks[above_write_index]     <= line_last_beat & above_part_end;
      end
      if (push_above)
        above_write_index <= ~above_write_index;
      if (above_load) begin
        above_pending    <= 1'b1;
        above_write_addr <= above_beat_addr[above_read_index] + {6'd0, above_word};
        above_write_data <= above_beat[above_read_index][40*above_word +: 40];
        above_write_mark <= above_beat_marks[above_read_index] & pop_above;
        above_write_set  <= above_beat_set[above_read_index];
        above_write_part <= above_beat_part[above_read_index];
        above_word       <= pop_above ? 2'd0 : above_word + 2'd1;
        if (pop_above)
          above_read_index <= ~above_read_index;
      end else if (above_written) begin
        above_pending <= 1'b0;
      end
    end
  end

  assign above_entries_next = above_entries + {1'b0, push_above} - {1'b0, pop_above};

  // Left line buffer
  assign left_written = left_pending & ~nbr_left_read;
  assign left_load    = (left_entries != 2'd0) & (~left_pending | left_written);
  assign pop_left     = left_load & (left_word == left_beat_last_word[left_read_index]);

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      left_write_index <= 1'b0;
      left_read_index  <= 1'b0;
      left_entries     <= 2'd0;
      left_word        <= 2'd0;
      left_pending     <= 1'b0;
    end else begin
      left_entries <= left_entries_next;
      if (left_capture) begin
        left_beat[left_write_index]           <= nbr_data;
        left_beat_addr[left_write_index]      <= left_pointer;
        left_beat_last_word[left_write_index] <= beat_words[1:0] - 2'd1;
        left_beat_set[left_write_index]       <= current_set;
        left_beat_part[left_write_index]      <= part;
        left_beat_marks[left_write_index]     <= line_last_beat & left_part_end;
      end
      if (push_left)
        left_write_index <= ~left_write_index;
      if (left_load) begin
        left_pending    <= 1'b1;
        left_write_addr <= left_beat_addr[left_read_index] + {6'd0, left_word};
        left_write_data <= left_beat[left_read_index][40*left_word +: 40];
        left_write_mark <= left_beat_marks[left_read_index] & pop_left;
        left_write_set  <= left_beat_set[left_read_index];
        left_write_part <= left_beat_part[left_read_index];
        left_word       <= pop_left ? 2'd0 : left_word + 2'd1;
        if (pop_left)
          left_read_index <= ~left_read_index;
      end else if (left_written) begin
        left_pending <= 1'b0;
      end
    end
  end

  assign left_entries_next = left_entries + {1'b0, push_left} - {1'b0, pop_left};

  // Template block buffer
  assign block_written = block_pending & ~recon_tmpl_read;
  assign block_load    = (block_entries != 2'd0) & (~block_pending | block_written);
  assign pop_block     = block_load;

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      block_write_index <= 1'b0;
      block_read_index  <= 1'b0;
      block_entries     <= 2'd0;
      block_pending     <= 1'b0;
    end else begin
      block_entries <= block_entries_next;
      if (block_capture) begin
        block_beat[block_write_index]       <= nbr_data;
        block_beat_addr[block_write_index]  <= {current_set, block_index};
        block_beat_marks[block_write_index] <= blocks_last;
      end
      if (push_block)
        block_write_index <= ~block_write_index;
      if (block_load) begin
        block_pending    <= 1'b1;
        block_write_addr <= block_beat_addr[block_read_index];
        block_write_data <= block_beat[block_read_index];
        block_write_mark <= block_beat_marks[block_read_index];
        block_write_set  <= block_beat_addr[block_read_index][5:4];
        block_read_index <= ~block_read_index;
      end else if (block_written) begin
        block_pending <= 1'b0;
      end
    end
  end

  assign block_entries_next = block_entries + {1'b0, push_block} - {1'b0, pop_block};

  // Register the ready for the buffer that the next beat goes to
  // A template header is taken at once, and its first line follows at once
  // when the largest set would fit, or else once the set is allocated. The
  // ready is worked out both for a taken beat and for none, and the stream's
  // valid picks one.
  assign blocked = (sizing | alloc_pending) & ~admitted & ~allocate;

  assign above_room_idle  = above_entries - {1'b0, pop_above} != 2'd2;
  assign left_room_idle   = left_entries - {1'b0, pop_left} != 2'd2;
  assign block_room_idle  = block_entries - {1'b0, pop_block} != 2'd2;
  assign above_room_taken = above_entries + {1'b0, ~expect_header & ~line_is_blocks & ~line_to_left}
                          - {1'b0, pop_above} != 2'd2;
  assign left_room_taken  = left_entries + {1'b0, ~expect_header & ~line_is_blocks & line_to_left}
                          - {1'b0, pop_left} != 2'd2;
  assign block_room_taken = block_entries + {1'b0, ~expect_header & line_is_blocks}
                          - {1'b0, pop_block} != 2'd2;

  always_comb begin
    if (expect_header)
      ready_idle = 1'b1;
    else if (blocked)
      ready_idle = 1'b0;
    else if (line_is_blocks)
      ready_idle = block_room_idle;
    else if (line_to_left)
      ready_idle = left_room_idle;
    else
      ready_idle = above_room_idle;
  end

  always_comb begin
    if (expect_header_after)
      ready_taken = 1'b1;
    else if (expect_header & (part == 2'd0))
      ready_taken = largest_fits & above_room_taken;
    else if (blocked)
      ready_taken = 1'b0;
    else if (part_after == 2'd0 && line_after == 2'd2)
      ready_taken = block_room_taken;
    else if (line_after[0])
      ready_taken = left_room_taken;
    else
      ready_taken = above_room_taken;
  end

  assign ready_next = ~core_reset & (beat_taken ? ready_taken : ready_idle);

  always_ff @(posedge unit_clk) begin
    if (core_reset)
      nbr_ready <= 1'b0;
    else
      nbr_ready <= ready_next;
  end

  assign unit_active = core_reset
                     | ~nbr_ready
                     | nbr_valid
                     | sizing
                     | alloc_pending
                     | set_release
                     | (above_entries != 2'd0)
                     | (left_entries != 2'd0)
                     | (block_entries != 2'd0)
                     | above_pending
                     | left_pending
                     | block_pending;

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (unit_active),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Neighbor stores and reconstructed template store
  ciip_sram_256x64 #(.WIDTH(40)) u_above_store (
    .clk        (clk),
    .read       (nbr_above_read),
    .write      (above_pending),
    .addr       (nbr_above_read ? nbr_above_addr : above_write_addr),
    .write_data (above_write_data),
    .read_data  (nbr_above_data)
  );

  ciip_sram_256x64 #(.WIDTH(40)) u_left_store (
    .clk        (clk),
    .read       (nbr_left_read),
    .write      (left_pending),
    .addr       (nbr_left_read ? nbr_left_addr : left_write_addr),
    .write_data (left_write_data),
    .read_data  (nbr_left_data)
  );

  ciip_sram_64x256 #(.WIDTH(160)) u_recon_tmpl_store (
    .clk        (clk),
    .read       (recon_tmpl_read),
    .write      (block_pending),
    .addr       (recon_tmpl_read ? recon_tmpl_addr : block_write_addr),
    .write_data (block_write_data),
    .read_data  (recon_tmpl_data)
  );

endmodule
