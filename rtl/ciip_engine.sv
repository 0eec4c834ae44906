// CIIP prediction engine
module ciip_engine #(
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
  input  logic [39:0]  nbr_above_data,
  output logic         nbr_left_read,
  output logic [7:0]   nbr_left_addr,
  input  logic [39:0]  nbr_left_data,
  output logic         recon_tmpl_read,
  output logic [5:0]   recon_tmpl_addr,
  input  logic [159:0] recon_tmpl_data,
  input  logic         inter_head_valid,
  input  logic [4:0]   inter_tmpl_count,
  input  logic [8:0]   inter_tile_count,
  input  logic [5:0]   inter_tmpl_base,
  input  logic [7:0]   inter_window_base,
  output logic         inter_release,
  output logic         inter_tmpl_read,
  output logic [5:0]   inter_tmpl_addr,
  input  logic [159:0] inter_tmpl_data,
  output logic         window_read,
  output logic [7:0]   window_addr,
  input  logic [479:0] window_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  output logic         cu_done,
  output logic         engine_busy
);

  localparam logic [1:0] CLASS_TEMPLATE = 2'd0;
  localparam logic [1:0] CLASS_INTER    = 2'd3;
  localparam logic [1:0] PASS_FIRST     = 2'd1;

  // Pass tag, carried from issue to the lane results
  typedef struct packed {
    logic       valid;
    logic [1:0] pass_class;
    logic       last_half;
    logic [6:0] mode;
    logic       first_mode;
    logic       first_block;
    logic       last_block;
    logic       last_mode;
    logic [1:0] pass;
    logic [1:0] window_slot;
    logic [1:0] path;
    logic [3:0] column;
    logic [1:0] row_code;
    logic       row_end;
    logic       cu_last;
  } pass_tag_t;

  logic         tag_clk;

  // scheduler
  logic         load_above_valid;
  logic [1:0]   load_above_kind;
  logic         load_above_plane;
  logic [5:0]   load_above_word;
  logic         load_above_last;
  logic         load_left_valid;
  logic [1:0]   load_left_kind;
  logic         load_left_plane;
  logic [5:0]   load_left_word;
  logic         load_left_last;
  logic [1:0]   cu_width_code;
  logic [1:0]   cu_height_code;
  logic         cu_fuse_en;
  logic [2:0]   cu_w_force;
  logic         cu_start;
  logic         job_start;
  logic [3:0]   job_magnitude;
  logic         job_negative;
  logic [1:0]   job_side_code;
  logic         job_template;
  logic         job_vertical;
  logic         job_copy;
  logic [7:0]   job_last_index;
  logic         raw_ready;
  logic         scheduler_busy;

  logic         issue_valid;
  logic         issue_lanes;
  logic [1:0]   issue_class;
  logic         issue_last_half;
  logic [1:0]   issue_kind;
  logic         issue_shape;
  logic         issue_swap;
  logic         issue_half;
  logic [6:0]   issue_i0;
  logic [6:0]   issue_j0;
  logic [6:0]   issue_angle;
  logic         issue_main_left;
  logic         issue_copy;
  logic [6:0]   issue_x0;
  logic [6:0]   issue_y0;
  logic [2:0]   issue_log_width;
  logic [2:0]   issue_log_height;
  logic         issue_template_left;
  logic         issue_plane;
  logic [6:0]   issue_mode;
  logic         issue_first_mode;
  logic         issue_first_block;
  logic         issue_last_block;
  logic         issue_last_mode;
  logic [5:0]   issue_recon_addr;
  logic [5:0]   issue_inter_addr;
  logic [1:0]   issue_pass;
  logic [7:0]   issue_window_addr;
  logic [1:0]   issue_window_slot;
  logic [1:0]   issue_path;
  logic [3:0]   issue_column;
  logic [1:0]   issue_row_code;
  logic         issue_row_end;
  logic         issue_cu_last;
  logic         issue_reserve_queue;
  logic         issue_reserve_memory;

  // reference loader and projection
  logic [1439:0] raw_above;
  logic [1439:0] raw_left;
  logic [9:0]   corner_above;
  logic [9:0]   corner_left;
  logic [19:0]  above_start;
  logic [19:0]  left_start;
  logic [9:0]   end_above;
  logic [9:0]   end_left;
  logic [19:0]  top_right;
  logic [19:0]  bottom_left;
  logic [9:0]   dc_value;
  logic         builder_idle;
  logic         builder_available;
  logic [1:0]   copy_ready;
  logic [1:0]   copy_finishing;
  logic [799:0] extension_a;
  logic [799:0] extension_b;

  // geometry, crossbar and lanes
  logic         block_valid;
  logic         block_half;
  logic [1:0]   block_kind;
  logic [LANES/4-1:0]       group_shape;
  logic [LANES/4-1:0]       group_swap;
  logic [LANES/4-1:0]       group_half;
  logic [LANES/4-1:0][23:0] group_offsets;
  logic [LANES/4-1:0][39:0] group_fractions;
  logic [LANES/4-1:0]       group_template_left;
  logic [LANES/4-1:0][6:0]  group_origin_x;
  logic [LANES/4-1:0][6:0]  group_origin_y;
  logic         block_template_left;
  logic [1:0]   block_quarter_x;
  logic [1:0]   block_quarter_y;
  logic [2:0]   block_log_width;
  logic [2:0]   block_log_height;
  logic [3:0]   block_shift;
  logic [9:0]   block_top_right;
  logic [9:0]   block_bottom_left;
  logic [9:0]   block_dc_value;
  logic [19:0]  block_corner;
  logic [1:0]   word_source;
  logic         word_left;
  logic         word_copy;
  logic [4:0]   word_index;
  logic [4:0]   above_word;
  logic [4:0]   left_word;
  logic [3:0]   window_shift;
  logic [159:0] first_word;
  logic [159:0] second_word;
  logic [119:0] window;
  logic [159:0] lane_result;

  // pass tags by stage
  pass_tag_t    tag_issue;
  pass_tag_t    tag_geometry;
  pass_tag_t    tag_fetch;
  pass_tag_t    tag_taps;
  pass_tag_t    tag_product;
  pass_tag_t    tag_sum;
  pass_tag_t    tag_result;
  logic [5:0]   recon_addr_geometry;
  logic [5:0]   recon_addr_fetch;
  logic [5:0]   recon_addr_taps;
  logic [5:0]   inter_addr_geometry;
  logic [5:0]   inter_addr_fetch;
  logic [5:0]   inter_addr_taps;
  logic [7:0]   window_addr_geometry;
  logic [7:0]   window_addr_fetch;
  logic [7:0]   window_addr_taps;
  logic         release_pending;
  logic         tile_pass_taps;

  // costs and weights
  logic         intra_satd_valid;
  logic [10:0]  intra_satd_tag;
  logic [15:0]  intra_satd;
  logic         inter_satd_valid;
  logic [1:0]   inter_satd_tag;
  logic [15:0]  inter_satd;
  logic         best_valid;
  logic [6:0]   best_mode;
  logic [6:0]   second_mode;
  logic         decision_valid;
  logic         fused;
  logic         inter_done;
  logic [15:0][3:0] fusion_quotient;
  logic [15:0][2:0] blend_weight;
  logic [7:0][2:0] inter_weight;

  // blend and output
  logic         tile_valid;
  logic [9:0]   tile_tag;
  logic [159:0] tile;
  logic [2:0]   queue_credits;
  logic [1:0]   memory_credits;
  logic         memory_idle;

  // Command and block scheduler
  ciip_scheduler #(.LANES(LANES)) u_scheduler (
    .clk                  (clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .cfg_fuse_en          (cfg_fuse_en),
    .cfg_w_force          (cfg_w_force),
    .cmd_head_valid       (cmd_head_valid),
    .cmd_head_wcode       (cmd_head_wcode),
    .cmd_head_hcode       (cmd_head_hcode),
    .cmd_head_count       (cmd_head_count),
    .cmd_head_modes       (cmd_head_modes),
    .cmd_head_take        (cmd_head_take),
    .set_valid            (set_valid),
    .set_parts            (set_parts),
    .set_above_base       (set_above_base),
    .set_left_base        (set_left_base),
    .set_tmpl_base        (set_tmpl_base),
    .set_release          (set_release),
    .nbr_above_read       (nbr_above_read),
    .nbr_above_addr       (nbr_above_addr),
    .nbr_left_read        (nbr_left_read),
    .nbr_left_addr        (nbr_left_addr),
    .inter_head_valid     (inter_head_valid),
    .inter_tmpl_count     (inter_tmpl_count),
    .inter_tile_count     (inter_tile_count),
    .inter_tmpl_base      (inter_tmpl_base),
    .inter_window_base    (inter_window_base),
    .inter_release        (inter_release),
    .load_above_valid     (load_above_valid),
    .load_above_kind      (load_above_kind),
    .load_above_plane     (load_above_plane),
    .load_above_word      (load_above_word),
    .load_above_last      (load_above_last),
    .load_left_valid      (load_left_valid),
    .load_left_kind       (load_left_kind),
    .load_left_plane      (load_left_plane),
    .load_left_word       (load_left_word),
    .load_left_last       (load_left_last),
    .cu_width_code        (cu_width_code),
    .cu_height_code       (cu_height_code),
    .cu_fuse_en           (cu_fuse_en),
    .cu_w_force           (cu_w_force),
    .cu_start             (cu_start),
    .job_start            (job_start),
    .job_magnitude        (job_magnitude),
    .job_negative         (job_negative),
    .job_side_code        (job_side_code),
    .job_template         (job_template),
    .job_vertical         (job_vertical),
    .job_copy             (job_copy),
    .job_last_index       (job_last_index),
    .raw_ready            (raw_ready),
    .builder_available    (builder_available),
    .builder_idle         (builder_idle),
    .copy_ready           (copy_ready),
    .copy_finishing       (copy_finishing),
    .best_valid           (best_valid),
    .best_mode            (best_mode),
    .second_mode          (second_mode),
    .decision_valid       (decision_valid),
    .fused                (fused),
    .inter_done           (inter_done),
    .queue_credits        (queue_credits),
    .memory_credits       (memory_credits),
    .memory_idle          (memory_idle),
    .issue_valid          (issue_valid),
    .issue_lanes          (issue_lanes),
    .issue_class          (issue_class),
    .issue_last_half      (issue_last_half),
    .issue_kind           (issue_kind),
    .issue_shape          (issue_shape),
    .issue_swap           (issue_swap),
    .issue_half           (issue_half),
    .issue_i0             (issue_i0),
    .issue_j0             (issue_j0),
    .issue_angle          (issue_angle),
    .issue_main_left      (issue_main_left),
    .issue_copy           (issue_copy),
    .issue_x0             (issue_x0),
    .issue_y0             (issue_y0),
    .issue_log_width      (issue_log_width),
    .issue_log_height     (issue_log_height),
    .issue_template_left  (issue_template_left),
    .issue_plane          (issue_plane),
    .issue_mode           (issue_mode),
    .issue_first_mode     (issue_first_mode),
    .issue_first_block    (issue_first_block),
    .issue_last_block     (issue_last_block),
    .issue_last_mode      (issue_last_mode),
    .issue_recon_addr     (issue_recon_addr),
    .issue_inter_addr     (issue_inter_addr),
    .issue_pass           (issue_pass),
    .issue_window_addr    (issue_window_addr),
    .issue_window_slot    (issue_window_slot),
    .issue_path           (issue_path),
    .issue_column         (issue_column),
    .issue_row_code       (issue_row_code),
    .issue_row_end        (issue_row_end),
    .issue_cu_last        (issue_cu_last),
    .issue_reserve_queue  (issue_reserve_queue),
    .issue_reserve_memory (issue_reserve_memory),
    .busy                 (scheduler_busy)
  );

  // Reference lines
  ciip_reference_loader u_loader (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .width_code   (cu_width_code),
    .height_code  (cu_height_code),
    .above_valid  (load_above_valid),
    .above_kind   (load_above_kind),
    .above_plane  (load_above_plane),
    .above_word   (load_above_word),
    .above_last   (load_above_last),
    .above_data   (nbr_above_data),
    .left_valid   (load_left_valid),
    .left_kind    (load_left_kind),
    .left_plane   (load_left_plane),
    .left_word    (load_left_word),
    .left_last    (load_left_last),
    .left_data    (nbr_left_data),
    .raw_above    (raw_above),
    .raw_left     (raw_left),
    .corner_above (corner_above),
    .corner_left  (corner_left),
    .above_start  (above_start),
    .left_start   (left_start),
    .end_above    (end_above),
    .end_left     (end_left),
    .top_right    (top_right),
    .bottom_left  (bottom_left),
    .dc_value     (dc_value)
  );

  // Projected reference lines, one mode ahead of the lanes
  ciip_projection u_projection (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .job_start      (job_start),
    .job_magnitude  (job_magnitude),
    .job_negative   (job_negative),
    .job_side_code  (job_side_code),
    .job_template   (job_template),
    .job_vertical   (job_vertical),
    .job_copy       (job_copy),
    .job_last_index (job_last_index),
    .raw_ready      (raw_ready),
    .raw_above      (raw_above),
    .raw_left       (raw_left),
    .corner_above   (corner_above),
    .corner_left    (corner_left),
    .end_above      (end_above),
    .end_left       (end_left),
    .idle           (builder_idle),
    .available      (builder_available),
    .copy_ready     (copy_ready),
    .copy_finishing (copy_finishing),
    .extension_a    (extension_a),
    .extension_b    (extension_b)
  );

  // Pass geometry
  ciip_geometry #(.GROUPS(LANES / 4)) u_geometry (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .issue_valid         (issue_lanes),
    .issue_kind          (issue_kind),
    .issue_shape         (issue_shape),
    .issue_swap          (issue_swap),
    .issue_half          (issue_half),
    .issue_i0            (issue_i0),
    .issue_j0            (issue_j0),
    .issue_angle         (issue_angle),
    .issue_main_left     (issue_main_left),
    .issue_copy          (issue_copy),
    .issue_x0            (issue_x0),
    .issue_y0            (issue_y0),
    .issue_log_width     (issue_log_width),
    .issue_log_height    (issue_log_height),
    .issue_template_left (issue_template_left),
    .issue_plane         (issue_plane),
    .loader_top_right    (top_right),
    .loader_bottom_left  (bottom_left),
    .loader_dc           (dc_value),
    .loader_above_start  (above_start),
    .loader_left_start   (left_start),
    .block_valid         (block_valid),
    .block_half          (block_half),
    .kind                (block_kind),
    .group_shape         (group_shape),
    .group_swap          (group_swap),
    .group_half          (group_half),
    .group_offsets       (group_offsets),
    .group_fractions     (group_fractions),
    .group_template_left (group_template_left),
    .group_origin_x      (group_origin_x),
    .group_origin_y      (group_origin_y),
    .template_left       (block_template_left),
    .quarter_x           (block_quarter_x),
    .quarter_y           (block_quarter_y),
    .log_width           (block_log_width),
    .log_height          (block_log_height),
    .shift               (block_shift),
    .top_right           (block_top_right),
    .bottom_left         (block_bottom_left),
    .dc_value            (block_dc_value),
    .corner              (block_corner),
    .word_source         (word_source),
    .word_left           (word_left),
    .word_copy           (word_copy),
    .word_index          (word_index),
    .above_word          (above_word),
    .left_word           (left_word),
    .window_shift        (window_shift)
  );

  // Tap crossbar
  ciip_tap_crossbar u_crossbar (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .word_source  (word_source),
    .word_left    (word_left),
    .word_copy    (word_copy),
    .word_index   (word_index),
    .above_word   (above_word),
    .left_word    (left_word),
    .window_shift (window_shift),
    .raw_above    (raw_above),
    .raw_left     (raw_left),
    .extension_a  (extension_a),
    .extension_b  (extension_b),
    .first_word   (first_word),
    .second_word  (second_word),
    .window       (window)
  );

  // Interpolation lanes
  ciip_lanes #(.LANES(LANES)) u_lanes (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .block_valid         (block_valid),
    .block_half          (block_half),
    .kind                (block_kind),
    .group_shape         (group_shape),
    .group_swap          (group_swap),
    .group_half          (group_half),
    .group_offsets       (group_offsets),
    .group_fractions     (group_fractions),
    .group_template_left (group_template_left),
    .group_origin_x      (group_origin_x),
    .group_origin_y      (group_origin_y),
    .template_left       (block_template_left),
    .quarter_x           (block_quarter_x),
    .quarter_y           (block_quarter_y),
    .log_width           (block_log_width),
    .log_height          (block_log_height),
    .shift               (block_shift),
    .top_right           (block_top_right),
    .bottom_left         (block_bottom_left),
    .dc_value            (block_dc_value),
    .corner              (block_corner),
    .window              (window),
    .first_word          (first_word),
    .second_word         (second_word),
    .result              (lane_result)
  );

  // Carry the pass tags along the lanes
  always_comb begin
    tag_issue.valid       = issue_valid;
    tag_issue.pass_class  = issue_class;
    tag_issue.last_half   = issue_last_half;
    tag_issue.mode        = issue_mode;
    tag_issue.first_mode  = issue_first_mode;
    tag_issue.first_block = issue_first_block;
    tag_issue.last_block  = issue_last_block;
    tag_issue.last_mode   = issue_last_mode;
    tag_issue.pass        = issue_pass;
    tag_issue.window_slot = issue_window_slot;
    tag_issue.path        = issue_path;
    tag_issue.column      = issue_column;
    tag_issue.row_code    = issue_row_code;
    tag_issue.row_end     = issue_row_end;
    tag_issue.cu_last     = issue_cu_last;
  end

  ciip_clock_gate u_tag_clock_gate (
    .clk         (clk),
    .enable      (core_reset | tag_issue.valid | tag_geometry.valid | tag_fetch.valid | tag_taps.valid
                  | tag_product.valid | tag_sum.valid | tag_result.valid | release_pending | inter_release
                  | recon_tmpl_read | inter_tmpl_read | window_read),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    if (core_reset) begin
      tag_geometry.valid <= 1'b0;
      tag_fetch.valid    <= 1'b0;
      tag_taps.valid     <= 1'b0;
      tag_product.valid  <= 1'b0;
      tag_sum.valid      <= 1'b0;
      tag_result.valid   <= 1'b0;
    end else begin
      tag_geometry <= tag_issue;
      tag_fetch    <= tag_geometry;
      tag_taps     <= tag_fetch;
      tag_product  <= tag_taps;
      tag_sum      <= tag_product;
      tag_result   <= tag_sum;
    end
    recon_addr_geometry  <= issue_recon_addr;
    recon_addr_fetch     <= recon_addr_geometry;
    recon_addr_taps      <= recon_addr_fetch;
    inter_addr_geometry  <= issue_inter_addr;
    inter_addr_fetch     <= inter_addr_geometry;
    inter_addr_taps      <= inter_addr_fetch;
    window_addr_geometry <= issue_window_addr;
    window_addr_fetch    <= window_addr_geometry;
    window_addr_taps     <= window_addr_fetch;
  end

  // Read the template stores two cycles ahead of the lane results
  always_ff @(posedge tag_clk) begin
    if (core_reset) begin
      recon_tmpl_read <= 1'b0;
      inter_tmpl_read <= 1'b0;
    end else begin
      recon_tmpl_read <= tag_taps.valid & tag_taps.last_half
                       & ((tag_taps.pass_class == CLASS_TEMPLATE) | (tag_taps.pass_class == CLASS_INTER));
      inter_tmpl_read <= tag_taps.valid & (tag_taps.pass_class == CLASS_INTER);
    end
    recon_tmpl_addr <= recon_addr_taps;
    inter_tmpl_addr <= inter_addr_taps;
  end

  // Read the inter tile two cycles ahead of the lane result of its last pass
  assign tile_pass_taps = (tag_taps.pass_class != CLASS_TEMPLATE) & (tag_taps.pass_class != CLASS_INTER);

  always_ff @(posedge tag_clk) begin
    if (core_reset) begin
      window_read     <= 1'b0;
      release_pending <= 1'b0;
      inter_release   <= 1'b0;
    end else begin
      window_read     <= tag_taps.valid & tag_taps.last_half & tile_pass_taps & (tag_taps.pass != PASS_FIRST);
      release_pending <= tag_taps.valid & tag_taps.last_half & tile_pass_taps & tag_taps.cu_last
                       & (tag_taps.pass != PASS_FIRST);
      inter_release   <= release_pending;
    end
    window_addr <= window_addr_taps;
  end

  // Template SATD of the intra modes
  ciip_satd #(.TAG_WIDTH(11)) u_intra_satd (
    .clk           (clk),
    .core_reset    (core_reset),
    .in_valid      (tag_result.valid & tag_result.last_half & (tag_result.pass_class == CLASS_TEMPLATE)),
    .in_tag        ({tag_result.mode, tag_result.first_mode, tag_result.first_block,
                     tag_result.last_block, tag_result.last_mode}),
    .predicted     (lane_result),
    .reconstructed (recon_tmpl_data),
    .out_valid     (intra_satd_valid),
    .out_tag       (intra_satd_tag),
    .satd          (intra_satd)
  );

  // Template SATD of the inter prediction
  ciip_satd #(.TAG_WIDTH(2)) u_inter_satd (
    .clk           (clk),
    .core_reset    (core_reset),
    .in_valid      (tag_result.valid & (tag_result.pass_class == CLASS_INTER)),
    .in_tag        ({tag_result.first_block, tag_result.last_block}),
    .predicted     (inter_tmpl_data),
    .reconstructed (recon_tmpl_data),
    .out_valid     (inter_satd_valid),
    .out_tag       (inter_satd_tag),
    .satd          (inter_satd)
  );

  // Weight derivation
  ciip_weight u_weight (
    .clk               (clk),
    .core_reset        (core_reset),
    .cu_start          (cu_start),
    .cfg_fuse_en       (cu_fuse_en),
    .cfg_w_force       (cu_w_force),
    .intra_valid       (intra_satd_valid),
    .intra_satd        (intra_satd),
    .intra_mode        (intra_satd_tag[10:4]),
    .intra_first_mode  (intra_satd_tag[3]),
    .intra_first_block (intra_satd_tag[2]),
    .intra_last_block  (intra_satd_tag[1]),
    .intra_last_mode   (intra_satd_tag[0]),
    .inter_valid       (inter_satd_valid),
    .inter_satd        (inter_satd),
    .inter_first_block (inter_satd_tag[1]),
    .inter_last_block  (inter_satd_tag[0]),
    .best_valid        (best_valid),
    .best_mode         (best_mode),
    .second_mode       (second_mode),
    .decision_valid    (decision_valid),
    .fused             (fused),
    .inter_done        (inter_done),
    .fusion_quotient   (fusion_quotient),
    .blend_weight      (blend_weight),
    .inter_weight      (inter_weight)
  );

  // Fusion and blend
  ciip_blend #(.TAG_WIDTH(10)) u_blend (
    .clk           (clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .block_valid   (tag_result.valid & tag_result.last_half & (tag_result.pass_class != CLASS_TEMPLATE)
                    & (tag_result.pass_class != CLASS_INTER)),
    .block_pass    (tag_result.pass),
    .block_slot    (tag_result.window_slot),
    .block_tag     ({tag_result.path, tag_result.column, tag_result.row_code, tag_result.row_end,
                     tag_result.cu_last}),
    .block         (lane_result),
    .fusion_quotient (fusion_quotient),
    .blend_weight  (blend_weight),
    .inter_weight  (inter_weight),
    .window_data   (window_data),
    .tile_valid    (tile_valid),
    .tile_tag      (tile_tag),
    .tile          (tile)
  );

  // Reorder and prediction stream
  ciip_output u_output (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .tile_valid     (tile_valid),
    .tile           (tile),
    .tile_path      (tile_tag[9:8]),
    .tile_column    (tile_tag[7:4]),
    .tile_row_code  (tile_tag[3:2]),
    .tile_row_end   (tile_tag[1]),
    .tile_cu_last   (tile_tag[0]),
    .reserve_queue  (issue_valid & issue_reserve_queue),
    .reserve_memory (issue_valid & issue_reserve_memory),
    .queue_credits  (queue_credits),
    .memory_credits (memory_credits),
    .memory_idle    (memory_idle),
    .pred_valid     (pred_valid),
    .pred_ready     (pred_ready),
    .pred_data      (pred_data),
    .cu_done        (cu_done)
  );

  assign engine_busy = scheduler_busy | pred_valid;

endmodule
