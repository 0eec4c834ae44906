// Command and block scheduler
module ciip_scheduler #(
  parameter int LANES = 16
) (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         cfg_fuse_en,
  input  logic [2:0]   cfg_w_force,

  input  logic         cmd_head_valid,
  input  logic [1:0]   cmd_head_wcode,
  input  logic [1:0]   cmd_head_hcode,
  input  logic [2:0]   cmd_head_count,
  input  logic [55:0]  cmd_head_modes,
  output logic         cmd_head_take,

  input  logic         set_valid,
  input  logic [2:0]   set_parts,
  input  logic [7:0]   set_above_base,
  input  logic [7:0]   set_left_base,
  input  logic [5:0]   set_tmpl_base,
  output logic         set_release,
  output logic         nbr_above_read,
  output logic [7:0]   nbr_above_addr,
  output logic         nbr_left_read,
  output logic [7:0]   nbr_left_addr,

  input  logic         inter_head_valid,
  input  logic [4:0]   inter_tmpl_count,
  input  logic [8:0]   inter_tile_count,
  input  logic [5:0]   inter_tmpl_base,
  input  logic [7:0]   inter_window_base,
  input  logic         inter_release,

  output logic         load_above_valid,
  output logic [1:0]   load_above_kind,
  output logic         load_above_plane,
  output logic [5:0]   load_above_word,
  output logic         load_above_last,
  output logic         load_left_valid,
  output logic [1:0]   load_left_kind,
  output logic         load_left_plane,
  output logic [5:0]   load_left_word,
  output logic         load_left_last,

  output logic [1:0]   cu_width_code,
  output logic [1:0]   cu_height_code,
  output logic         cu_fuse_en,
  output logic [2:0]   cu_w_force,
  output logic         cu_start,

  output logic         job_start,
  output logic [3:0]   job_magnitude,
  output logic         job_negative,
  output logic [1:0]   job_side_code,
  output logic         job_template,
  output logic         job_vertical,
  output logic         job_copy,
  output logic [7:0]   job_last_index,
  output logic         raw_ready,
  input  logic         builder_available,
  input  logic         builder_idle,
  input  logic [1:0]   copy_ready,
  input  logic [1:0]   copy_finishing,

  input  logic         best_valid,
  input  logic [6:0]   best_mode,
  input  logic [6:0]   second_mode,
  input  logic         decision_valid,
  input  logic         fused,
  input  logic         inter_done,

  input  logic [2:0]   queue_credits,
  input  logic [1:0]   memory_credits,
  input  logic         memory_idle,

  output logic         issue_valid,
  output logic         issue_lanes,
  output logic [1:0]   issue_class,
  output logic         issue_last_half,
  output logic [1:0]   issue_kind,
  output logic         issue_shape,
  output logic         issue_swap,
  output logic         issue_half,
  output logic [6:0]   issue_i0,
  output logic [6:0]   issue_j0,
  output logic [6:0]   issue_angle,
  output logic         issue_main_left,
  output logic         issue_copy,
  output logic [6:0]   issue_x0,
  output logic [6:0]   issue_y0,
  output logic [2:0]   issue_log_width,
  output logic [2:0]   issue_log_height,
  output logic         issue_template_left,
  output logic         issue_plane,
  output logic [6:0]   issue_mode,
  output logic         issue_first_mode,
  output logic         issue_first_block,
  output logic         issue_last_block,
  output logic         issue_last_mode,
  output logic [5:0]   issue_recon_addr,
  output logic [5:0]   issue_inter_addr,
  output logic [1:0]   issue_pass,
  output logic [7:0]   issue_window_addr,
  output logic [1:0]   issue_window_slot,
  output logic [1:0]   issue_path,
  output logic [3:0]   issue_column,
  output logic [1:0]   issue_row_code,
  output logic         issue_row_end,
  output logic         issue_cu_last,
  output logic         issue_reserve_queue,
  output logic         issue_reserve_memory,

  output logic         busy
);

  localparam logic [1:0] KIND_ANGULAR      = 2'd0;
  localparam logic [1:0] KIND_PLANAR_BLOCK = 2'd1;
  localparam logic [1:0] KIND_PLANAR_TILE  = 2'd2;
  localparam logic [1:0] KIND_DC           = 2'd3;

  localparam logic [1:0] CLASS_TEMPLATE = 2'd0;
  localparam logic [1:0] CLASS_LUMA     = 2'd1;
  localparam logic [1:0] CLASS_CHROMA   = 2'd2;
  localparam logic [1:0] CLASS_INTER    = 2'd3;

  localparam logic [1:0] LOAD_TEMPLATE = 2'd0;
  localparam logic [1:0] LOAD_LUMA     = 2'd1;
  localparam logic [1:0] LOAD_CHROMA   = 2'd2;

  localparam logic [1:0] PATH_DIRECT = 2'd0;
  localparam logic [1:0] PATH_PAIR   = 2'd1;
  localparam logic [1:0] PATH_MEMORY = 2'd2;

  localparam logic [1:0] PASS_SINGLE = 2'd0;
  localparam logic [1:0] PASS_FIRST  = 2'd1;
  localparam logic [1:0] PASS_SECOND = 2'd2;

  localparam logic [1:0] PLANE_LUMA = 2'd0;
  localparam logic [1:0] PLANE_CR   = 2'd2;
  localparam logic [1:0] PLANE_DONE = 2'd3;

  localparam bit HALVES = (LANES < 16);

  logic        unit_clk;

  // current CU
  logic        cu_active;
  logic [2:0]  mode_count;
  logic [55:0] modes;
  logic [7:0]  above_base;
  logic [7:0]  left_base;
  logic [5:0]  tmpl_base;
  logic [4:0]  width_blocks;
  logic [4:0]  height_blocks;
  logic [4:0]  block_count;
  logic [7:0]  width;
  logic [7:0]  height;

  // template search
  logic [3:0]  mode_index;
  logic [3:0]  block_index;
  logic        half;
  logic [3:0]  build_index;
  logic [4:0]  inter_slot;
  logic        inter_issued;
  logic [1:0]  luma_jobs;
  logic        search_done;

  // tiles
  logic        luma_load_started;
  logic        chroma_load_started;
  logic        released;
  logic [1:0]  plane;
  logic [3:0]  tile_x;
  logic [3:0]  tile_y;
  logic [1:0]  tile_step;
  logic [8:0]  tile_index;
  logic [7:0]  window_offset;
  logic [1:0]  window_slot;
  logic [1:0]  inter_pending;

  // neighbor store reads, one channel per store
  logic        above_second_line;
  logic [5:0]  above_remaining;
  logic [1:0]  above_kind;
  logic        above_plane;
  logic [5:0]  above_word;
  logic        left_second_line;
  logic [5:0]  left_remaining;
  logic [1:0]  left_kind;
  logic        left_plane;
  logic [5:0]  left_word;
  logic        above_tag_valid;
  logic [1:0]  above_tag_kind;
  logic        above_tag_plane;
  logic [5:0]  above_tag_word;
  logic        above_tag_last;
  logic        left_tag_valid;
  logic [1:0]  left_tag_kind;
  logic        left_tag_plane;
  logic [5:0]  left_tag_word;
  logic        left_tag_last;
  logic        load_busy;

  // decisions
  logic        take;
  logic        start_luma_load;
  logic        start_chroma_load;
  logic        release_now;
  logic        cu_end;
  logic        block_ready;
  logic        inter_ready_now;
  logic        tile_ready;
  logic        do_block;
  logic        do_inter;
  logic        do_tile;
  logic        search_job;
  logic        luma_job;
  logic        job_now;
  logic [1:0]  copy_ok;
  logic [6:0]  job_mode;
  logic [6:0]  job_mode_angle;
  logic        job_mode_vertical;

  // block fields
  logic [6:0]  mode;
  logic [1:0]  mode_kind;
  logic [6:0]  angle;
  logic        vertical;
  logic        block_left;
  logic [3:0]  block_j;
  logic [6:0]  block_position;
  logic        block_last_half;

  // tile fields
  logic [6:0]  tile_mode;
  logic [1:0]  tile_kind;
  logic [6:0]  tile_angle;
  logic        tile_vertical;
  logic [2:0]  block_width_code;
  logic [2:0]  block_height_code;
  logic [3:0]  last_column;
  logic [3:0]  last_row;
  logic [1:0]  tile_path;
  logic [1:0]  tile_pass;
  logic        tile_copy;
  logic        tile_half;
  logic        tile_last_step;
  logic        tile_credit;
  logic        tile_last;
  logic        plane_last_tile;
  logic [1:0]  next_plane;

  // Mode angle, 0 for planar and DC
  function automatic logic [6:0] mode_angle(input logic [6:0] m);
    case (m)
      7'd2:   mode_angle = 7'd32;
      7'd3:   mode_angle = 7'd29;
      7'd4:   mode_angle = 7'd26;
      7'd5:   mode_angle = 7'd23;
      7'd6:   mode_angle = 7'd20;
      7'd7:   mode_angle = 7'd18;
      7'd8:   mode_angle = 7'd16;
      7'd9:   mode_angle = 7'd14;
      7'd10:  mode_angle = 7'd12;
      7'd11:  mode_angle = 7'd10;
      7'd12:  mode_angle = 7'd8;
      7'd13:  mode_angle = 7'd6;
      7'd14:  mode_angle = 7'd4;
      7'd15:  mode_angle = 7'd3;
      7'd16:  mode_angle = 7'd2;
      7'd17:  mode_angle = 7'd1;
      7'd18:  mode_angle = 7'd0;
      7'd19:  mode_angle = -7'sd1;
      7'd20:  mode_angle = -7'sd2;
      7'd21:  mode_angle = -7'sd3;
      7'd22:  mode_angle = -7'sd4;
      7'd23:  mode_angle = -7'sd6;
      7'd24:  mode_angle = -7'sd8;
      7'd25:  mode_angle = -7'sd10;
      7'd26:  mode_angle = -7'sd12;
      7'd27:  mode_angle = -7'sd14;
      7'd28:  mode_angle = -7'sd16;
      7'd29:  mode_angle = -7'sd18;
      7'd30:  mode_angle = -7'sd20;
      7'd31:  mode_angle = -7'sd23;
      7'd32:  mode_angle = -7'sd26;
      7'd33:  mode_angle = -7'sd29;
      7'd34:  mode_angle = -7'sd32;
      7'd35:  mode_angle = -7'sd29;
      7'd36:  mode_angle = -7'sd26;
      7'd37:  mode_angle = -7'sd23;
      7'd38:  mode_angle = -7'sd20;
      7'd39:  mode_angle = -7'sd18;
      7'd40:  mode_angle = -7'sd16;
      7'd41:  mode_angle = -7'sd14;
      7'd42:  mode_angle = -7'sd12;
      7'd43:  mode_angle = -7'sd10;
      7'd44:  mode_angle = -7'sd8;
      7'd45:  mode_angle = -7'sd6;
      7'd46:  mode_angle = -7'sd4;
      7'd47:  mode_angle = -7'sd3;
      7'd48:  mode_angle = -7'sd2;
      7'd49:  mode_angle = -7'sd1;
      7'd50:  mode_angle = 7'd0;
      7'd51:  mode_angle = 7'd1;
      7'd52:  mode_angle = 7'd2;
      7'd53:  mode_angle = 7'd3;
      7'd54:  mode_angle = 7'd4;
      7'd55:  mode_angle = 7'd6;
      7'd56:  mode_angle = 7'd8;
      7'd57:  mode_angle = 7'd10;
      7'd58:  mode_angle = 7'd12;
      7'd59:  mode_angle = 7'd14;
      7'd60:  mode_angle = 7'd16;
      7'd61:  mode_angle = 7'd18;
      7'd62:  mode_angle = 7'd20;
      7'd63:  mode_angle = 7'd23;
      7'd64:  mode_angle = 7'd26;
      7'd65:  mode_angle = 7'd29;
      7'd66:  mode_angle = 7'd32;
      default: mode_angle = 7'd0;
    endcase
  endfunction

  // Index of an angle magnitude in 1, 2, 3, 4, 6, 8, .., 20, 23, 26, 29, 32
  function automatic logic [3:0] magnitude_code(input logic [6:0] a);
    case (a[6] ? 7'(-a) : a)
      7'd1:    magnitude_code = 4'd0;
      7'd2:    magnitude_code = 4'd1;
      7'd3:    magnitude_code = 4'd2;
      7'd4:    magnitude_code = 4'd3;
      7'd6:    magnitude_code = 4'd4;
      7'd8:    magnitude_code = 4'd5;
      7'd10:   magnitude_code = 4'd6;
      7'd12:   magnitude_code = 4'd7;
      7'd14:   magnitude_code = 4'd8;
      7'd16:   magnitude_code = 4'd9;
      7'd18:   magnitude_code = 4'd10;
      7'd20:   magnitude_code = 4'd11;
      7'd23:   magnitude_code = 4'd12;
      7'd26:   magnitude_code = 4'd13;
      7'd29:   magnitude_code = 4'd14;
      default: magnitude_code = 4'd15;
    endcase
  endfunction

  function automatic logic [1:0] mode_kind_of(input logic [6:0] m);
    if (m == 7'd0)
      mode_kind_of = KIND_PLANAR_BLOCK;
    else if (m == 7'd1)
      mode_kind_of = KIND_DC;
    else
      mode_kind_of = KIND_ANGULAR;
  endfunction

  ciip_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (core_reset | cmd_head_valid | cu_active | (inter_pending != 2'd0) | inter_release
                  | cmd_head_take | cu_start | set_release | job_start | issue_valid | load_busy),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // Sizes of the current CU
  assign width_blocks  = 5'd1 << cu_width_code;
  assign height_blocks = 5'd1 << cu_height_code;
  assign block_count   = width_blocks + height_blocks;
  assign width         = 8'd8 << cu_width_code;
  assign height        = 8'd8 << cu_height_code;
  assign search_done   = mode_index > {1'b0, mode_count};

  assign load_busy = nbr_above_read | nbr_left_read | above_tag_valid | left_tag_valid
                   | load_above_valid | load_left_valid;
  assign raw_ready = cu_active & ~load_busy;

  // A projected copy is ready once its job ends, but not while a new job for it starts
  always_comb begin
    for (int c = 0; c < 2; c++)
      copy_ok[c] = (copy_ready[c] & ~(job_start & (job_copy == c[0]))) | copy_finishing[c];
  end

  // Take the head command once the template part of its set is resident
  assign take = ~cu_active & cmd_head_valid & ~cmd_head_take & set_valid & set_parts[0] & ~set_release;

  // Load the luma lines once the template lines are no longer read
  assign start_luma_load = cu_active & search_done & ~luma_load_started & set_parts[1] & ~load_busy
                         & builder_idle & ~job_start;

  // Load the chroma lines after the last luma pass
  assign start_chroma_load = cu_active & (plane != PLANE_LUMA) & ~chroma_load_started & set_parts[2] & ~load_busy;

  // Release the neighbor set after its last read
  assign release_now = cu_active & chroma_load_started & ~released & ~nbr_above_read & ~nbr_left_read;

  assign cu_end = cu_active & (plane == PLANE_DONE) & released;

  // Current template block
  assign mode            = modes[7*mode_index[2:0] +: 7];
  assign mode_kind       = mode_kind_of(mode);
  assign angle           = mode_angle(mode);
  assign vertical        = mode >= 7'd34;
  assign block_left      = {1'b0, block_index} >= width_blocks;
  assign block_j         = block_left ? block_index - width_blocks[3:0] : block_index;
  assign block_position  = {1'b0, block_j[2:0], 3'd2};
  assign block_last_half = ~HALVES | half;

  assign block_ready = cu_active & ~search_done & (build_index > mode_index) & copy_ok[mode_index[0]];

  // Inter template blocks once the inter head is this CU's
  assign inter_ready_now = cu_active & ~inter_issued & (inter_pending == 2'd0) & inter_head_valid
                         & (inter_tmpl_count >= block_count);

  // Current tile
  assign tile_mode         = (tile_pass == PASS_SECOND) ? second_mode : best_mode;
  assign tile_kind         = (plane != PLANE_LUMA) ? KIND_PLANAR_TILE
                           : (mode_kind_of(tile_mode) == KIND_PLANAR_BLOCK) ? KIND_PLANAR_TILE
                           : mode_kind_of(tile_mode);
  assign tile_angle        = mode_angle(tile_mode);
  assign tile_vertical     = tile_mode >= 7'd34;
  assign block_width_code  = (plane == PLANE_LUMA) ? {1'b0, cu_width_code} + 3'd1 : {1'b0, cu_width_code};
  assign block_height_code = (plane == PLANE_LUMA) ? {1'b0, cu_height_code} + 3'd1 : {1'b0, cu_height_code};
  assign last_column     = 4'((5'd1 << block_width_code) - 5'd1);
  assign last_row         = 4'((5'd1 << block_height_code) - 5'd1);
  assign tile_path         = (block_width_code == 3'd0) ? PATH_DIRECT
                           : (block_width_code == 3'd1) ? PATH_PAIR : PATH_MEMORY;
  assign plane_last_tile   = (tile_x == last_column) & (tile_y == last_row);
  assign tile_last         = plane_last_tile & (plane == PLANE_CR);
  assign next_plane        = plane + 2'd1;

  // Walk the passes of a tile, two for a fused pair, each in halves on a narrow array
  always_comb begin
    logic fused_tile;
    fused_tile = (plane == PLANE_LUMA) & fused;
    tile_half  = HALVES ? tile_step[0] : 1'b0;
    if (fused_tile) begin
      tile_pass      = (HALVES ? tile_step[1] : tile_step[0]) ? PASS_SECOND : PASS_FIRST;
      tile_last_step = HALVES ? (tile_step == 2'd3) : (tile_step == 2'd1);
    end else begin
      tile_pass      = PASS_SINGLE;
      tile_last_step = HALVES ? (tile_step == 2'd1) : 1'b1;
    end
    tile_copy = tile_pass == PASS_SECOND;
  end

  // Promise a beat place or a memory tile place on the first pass of a tile
  always_comb begin
    if (tile_path == PATH_MEMORY)
      tile_credit = memory_credits > {1'b0, issue_valid & issue_reserve_memory};
    else
      tile_credit = (queue_credits > {2'd0, issue_valid & issue_reserve_queue})
                  & memory_idle & ~(issue_valid & issue_reserve_memory);
  end

  always_comb begin
    tile_ready = 1'b0;
    if (cu_active && plane == PLANE_LUMA) begin
      tile_ready = search_done & best_valid & decision_valid & inter_done & luma_load_started & ~load_busy
                 & (luma_jobs == 2'd2) & copy_ok[tile_copy];
    end else if (cu_active && plane != PLANE_DONE) begin
      tile_ready = chroma_load_started & ~load_busy;
    end
    tile_ready = tile_ready & (inter_pending == 2'd0) & inter_head_valid & (inter_tile_count > tile_index)
               & ((tile_step != 2'd0) | tile_credit);
  end

  // Issue at most one pass a cycle
  assign do_block = block_ready;
  assign do_tile  = ~do_block & tile_ready;
  assign do_inter = ~do_block & ~do_tile & inter_ready_now;

  // Start projection jobs one mode ahead, then for the two best modes
  assign search_job = cu_active & (build_index <= {1'b0, mode_count}) & builder_available
                    & ((build_index < 4'd2) | (mode_index + 4'd1 >= build_index));
  assign luma_job   = cu_active & search_done & luma_load_started & best_valid & builder_available
                    & (luma_jobs == 2'd0 || (luma_jobs == 2'd1 && decision_valid && fused));
  assign job_now    = search_job | luma_job;

  // Step the CU
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      cu_active     <= 1'b0;
      cmd_head_take <= 1'b0;
      cu_start      <= 1'b0;
      set_release   <= 1'b0;
      inter_pending <= 2'd0;
    end else begin
      cmd_head_take <= take;
      cu_start      <= take;
      set_release   <= release_now;
      inter_pending <= inter_pending + {1'b0, cu_end} - {1'b0, inter_release};
      if (take) begin
        cu_active           <= 1'b1;
        cu_width_code       <= cmd_head_wcode;
        cu_height_code      <= cmd_head_hcode;
        mode_count          <= cmd_head_count;
        modes               <= cmd_head_modes;
        cu_fuse_en          <= cfg_fuse_en;
        cu_w_force          <= cfg_w_force;
        above_base          <= set_above_base;
        left_base           <= set_left_base;
        tmpl_base           <= set_tmpl_base;
        mode_index          <= 4'd0;
        block_index         <= 4'd0;
        half                <= 1'b0;
        build_index         <= 4'd0;
        inter_slot          <= 5'd0;
        inter_issued        <= 1'b0;
        luma_jobs           <= 2'd0;
        luma_load_started   <= 1'b0;
        chroma_load_started <= 1'b0;
        released            <= 1'b0;
        plane               <= PLANE_LUMA;
        tile_x              <= 4'd0;
        tile_y              <= 4'd0;
        tile_step           <= 2'd0;
        tile_index          <= 9'd0;
        window_offset       <= 8'd0;
        window_slot         <= 2'd0;
      end else begin
        if (cu_end)
          cu_active <= 1'b0;
        if (start_luma_load)
          luma_load_started <= 1'b1;
        if (start_chroma_load)
          chroma_load_started <= 1'b1;
        if (release_now)
          released <= 1'b1;

        // Advance the template search
        if (do_block) begin
          if (block_last_half) begin
            half <= 1'b0;
            if ({1'b0, block_index} == block_count - 5'd1) begin
              block_index <= 4'd0;
              mode_index  <= mode_index + 4'd1;
            end else begin
              block_index <= block_index + 4'd1;
            end
          end else begin
            half <= 1'b1;
          end
        end

        if (do_inter) begin
          inter_slot <= inter_slot + 5'd1;
          if (inter_slot == block_count - 5'd1)
            inter_issued <= 1'b1;
        end

        if (search_job)
          build_index <= build_index + 4'd1;
        if (luma_job)
          luma_jobs <= luma_jobs + 2'd1;
        else if (cu_active && search_done && luma_jobs == 2'd1 && decision_valid && !fused)
          luma_jobs <= 2'd2;

        // Advance the tiles
        if (do_tile) begin
          if (tile_last_step) begin
            tile_step  <= 2'd0;
            tile_index <= tile_index + 9'd1;
            if (window_slot == 2'd2) begin
              window_slot   <= 2'd0;
              window_offset <= window_offset + 8'd1;
            end else begin
              window_slot <= window_slot + 2'd1;
            end
            if (plane_last_tile) begin
              tile_x <= 4'd0;
              tile_y <= 4'd0;
              plane  <= next_plane;
            end else if (tile_x == last_column) begin
              tile_x <= 4'd0;
              tile_y <= tile_y + 4'd1;
            end else begin
              tile_x <= tile_x + 4'd1;
            end
          end else begin
            tile_step <= tile_step + 2'd1;
          end
        end
      end
    end
  end

  // Read the neighbor lines of a phase, one word a cycle from each store
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      nbr_above_read <= 1'b0;
      nbr_left_read  <= 1'b0;
    end else if (take || start_luma_load || start_chroma_load) begin
      nbr_above_read <= 1'b1;
      nbr_left_read  <= 1'b1;
      above_word     <= 6'd0;
      left_word      <= 6'd0;
      above_plane    <= 1'b0;
      left_plane     <= 1'b0;
      if (take) begin
        nbr_above_addr    <= set_above_base;
        nbr_left_addr     <= set_left_base;
        above_kind        <= LOAD_TEMPLATE;
        left_kind         <= LOAD_TEMPLATE;
        above_remaining   <= ((6'd1 << cmd_head_wcode) + (6'd1 << cmd_head_hcode)) * 6'd2 + 6'd1;
        left_remaining    <= ((6'd1 << cmd_head_wcode) + (6'd1 << cmd_head_hcode)) * 6'd2 + 6'd1;
        above_second_line <= 1'b0;
        left_second_line  <= 1'b0;
      end else if (start_luma_load) begin
        nbr_above_addr    <= above_base + {2'd0, block_count, 1'b0} + 8'd2;
        nbr_left_addr     <= left_base + {2'd0, block_count, 1'b0} + 8'd2;
        above_kind        <= LOAD_LUMA;
        left_kind         <= LOAD_LUMA;
        above_remaining   <= {block_count, 1'b0};
        left_remaining    <= {block_count, 1'b0};
        above_second_line <= 1'b0;
        left_second_line  <= 1'b0;
      end else begin
        nbr_above_addr    <= above_base + {1'b0, block_count, 2'd0} + 8'd3;
        nbr_left_addr     <= left_base + {1'b0, block_count, 2'd0} + 8'd3;
        above_kind        <= LOAD_CHROMA;
        left_kind         <= LOAD_CHROMA;
        above_remaining   <= {1'b0, width_blocks};
        left_remaining    <= {1'b0, height_blocks};
        above_second_line <= 1'b1;
        left_second_line  <= 1'b1;
      end
    end else begin
      if (nbr_above_read) begin
        nbr_above_addr <= nbr_above_addr + 8'd1;
        if (above_remaining != 6'd0) begin
          above_remaining <= above_remaining - 6'd1;
          above_word      <= above_word + 6'd1;
        end else if (above_second_line) begin
          above_second_line <= 1'b0;
          above_remaining   <= {1'b0, width_blocks};
          above_word        <= 6'd0;
          above_plane       <= 1'b1;
        end else begin
          nbr_above_read <= 1'b0;
        end
      end
      if (nbr_left_read) begin
        nbr_left_addr <= nbr_left_addr + 8'd1;
        if (left_remaining != 6'd0) begin
          left_remaining <= left_remaining - 6'd1;
          left_word      <= left_word + 6'd1;
        end else if (left_second_line) begin
          left_second_line <= 1'b0;
          left_remaining   <= {1'b0, height_blocks};
          left_word        <= 6'd0;
          left_plane       <= 1'b1;
        end else begin
          nbr_left_read <= 1'b0;
        end
      end
    end
  end

  // Follow each read to its data
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      above_tag_valid  <= 1'b0;
      left_tag_valid   <= 1'b0;
      load_above_valid <= 1'b0;
      load_left_valid  <= 1'b0;
    end else begin
      above_tag_valid  <= nbr_above_read;
      left_tag_valid   <= nbr_left_read;
      load_above_valid <= above_tag_valid;
      load_left_valid  <= left_tag_valid;
    end
    above_tag_kind   <= above_kind;
    above_tag_plane  <= above_plane;
    above_tag_word   <= above_word;
    above_tag_last   <= above_remaining == 6'd0;
    left_tag_kind    <= left_kind;
    left_tag_plane   <= left_plane;
    left_tag_word    <= left_word;
    left_tag_last    <= left_remaining == 6'd0;
    load_above_kind  <= above_tag_kind;
    load_above_plane <= above_tag_plane;
    load_above_word  <= above_tag_word;
    load_above_last  <= above_tag_last;
    load_left_kind   <= left_tag_kind;
    load_left_plane  <= left_tag_plane;
    load_left_word   <= left_tag_word;
    load_left_last   <= left_tag_last;
  end

  // Start a projection job
  always_comb begin
    job_mode          = search_job ? modes[7*build_index[2:0] +: 7] : (luma_jobs[0] ? second_mode : best_mode);
    job_mode_angle    = mode_angle(job_mode);
    job_mode_vertical = job_mode >= 7'd34;
  end

  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      job_start <= 1'b0;
    end else begin
      job_start <= job_now;
      if (job_now) begin
        job_magnitude  <= magnitude_code(job_mode_angle);
        job_negative   <= job_mode_angle[6];
        job_side_code  <= job_mode_vertical ? cu_height_code : cu_width_code;
        job_template   <= search_job;
        job_vertical   <= job_mode_vertical;
        job_copy       <= search_job ? build_index[0] : luma_jobs[0];
        job_last_index <= search_job ? width + height + 8'd4 : width + height;
      end
    end
  end

  // Register the issued pass
  always_ff @(posedge unit_clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
      issue_lanes <= 1'b0;
    end else begin
      issue_valid <= do_block | do_tile | do_inter;
      issue_lanes <= do_block | do_tile;
    end
    issue_reserve_queue  <= do_tile & (tile_step == 2'd0) & (tile_path != PATH_MEMORY);
    issue_reserve_memory <= do_tile & (tile_step == 2'd0) & (tile_path == PATH_MEMORY);
    if (do_block) begin
      issue_class         <= CLASS_TEMPLATE;
      issue_half          <= half;
      issue_last_half     <= block_last_half;
      issue_shape         <= 1'b0;
      issue_copy          <= mode_index[0];
      issue_mode          <= mode;
      issue_first_mode    <= mode_index == 4'd0;
      issue_first_block   <= block_index == 4'd0;
      issue_last_block    <= {1'b0, block_index} == block_count - 5'd1;
      issue_last_mode     <= mode_index[2:0] == mode_count;
      issue_recon_addr    <= tmpl_base + {2'd0, block_index};
      issue_template_left <= block_left;
      issue_x0            <= block_left ? 7'd0 : block_position;
      issue_y0            <= block_left ? block_position : 7'd0;
      issue_log_width     <= {1'b0, cu_width_code} + 3'd4;
      issue_log_height    <= {1'b0, cu_height_code} + 3'd4;
      issue_plane         <= 1'b0;
      issue_pass          <= PASS_SINGLE;
      issue_cu_last       <= 1'b0;
      if (mode_kind == KIND_PLANAR_BLOCK) begin
        issue_kind      <= KIND_PLANAR_BLOCK;
        issue_main_left <= block_left;
      end else begin
        issue_kind      <= mode_kind;
        issue_main_left <= ~vertical;
      end
    end else if (do_tile) begin
      issue_class         <= (plane == PLANE_LUMA) ? CLASS_LUMA : CLASS_CHROMA;
      issue_half          <= tile_half;
      issue_last_half     <= ~HALVES | tile_half;
      issue_shape         <= 1'b1;
      issue_copy          <= tile_copy;
      issue_kind          <= tile_kind;
      issue_main_left     <= ~tile_vertical;
      issue_x0            <= {1'b0, tile_x, 2'd0};
      issue_y0            <= {1'b0, tile_y, 2'd0};
      issue_log_width     <= block_width_code + 3'd2;
      issue_log_height    <= block_height_code + 3'd2;
      issue_template_left <= 1'b0;
      issue_plane         <= plane == PLANE_CR;
      issue_pass          <= tile_pass;
      issue_window_addr   <= inter_window_base + window_offset;
      issue_window_slot   <= window_slot;
      issue_path          <= tile_path;
      issue_column        <= tile_x;
      issue_row_code      <= (block_width_code == 3'd4) ? 2'd3 : (block_width_code == 3'd3) ? 2'd1 : 2'd0;
      issue_row_end       <= tile_x == last_column;
      issue_cu_last       <= tile_last;
      issue_first_block   <= 1'b0;
      issue_last_block    <= 1'b0;
    end else if (do_inter) begin
      issue_class       <= CLASS_INTER;
      issue_last_half   <= 1'b1;
      issue_first_block <= inter_slot == 5'd0;
      issue_last_block  <= inter_slot == block_count - 5'd1;
      issue_recon_addr  <= tmpl_base + {2'd0, inter_slot[3:0]};
      issue_inter_addr  <= inter_tmpl_base + {2'd0, inter_slot[3:0]};
      issue_cu_last     <= 1'b0;
    end
  end

  // Load the projection parameters of the pass in every cycle
  // The lane geometry takes them only with an issued lane pass, and blocks
  // are issued only during the search and tiles only after it, so the late
  // issue decision does not reach these registers.
  always_ff @(posedge unit_clk) begin
    if (!search_done) begin
      if (mode_kind == KIND_PLANAR_BLOCK) begin
        issue_swap  <= 1'b0;
        issue_i0    <= block_position + 7'd1;
        issue_j0    <= 7'd0;
        issue_angle <= 7'd0;
      end else begin
        issue_swap  <= block_left ^ ~vertical;
        issue_i0    <= (block_left ^ ~vertical) ? 7'd0 : block_position;
        issue_j0    <= (block_left ^ ~vertical) ? block_position : 7'd0;
        issue_angle <= angle;
      end
    end else begin
      issue_swap  <= ~tile_vertical;
      issue_i0    <= tile_vertical ? {1'b0, tile_x, 2'd0} : {1'b0, tile_y, 2'd0};
      issue_j0    <= tile_vertical ? {1'b0, tile_y, 2'd0} : {1'b0, tile_x, 2'd0};
      issue_angle <= (tile_kind == KIND_ANGULAR) ? tile_angle : 7'd0;
    end
  end

  assign busy = cu_active | (inter_pending != 2'd0);

endmodule
