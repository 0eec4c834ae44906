// Tuskegee-CIIP top
module ciip_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         inter_valid,
  output logic         inter_ready,
  input  logic [159:0] inter_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [159:0] nbr_data,
  output logic         pred_valid,
  input  logic         pred_ready,
  output logic [159:0] pred_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,
  input  logic         scan_en,
  input  logic [47:0]  scan_in,
  output logic [47:0]  scan_out
);

  localparam int LANES = 16;

  logic         core_reset;

  logic         config_request;
  logic         config_hold_fuse_en;
  logic [2:0]   config_hold_w_force;
  logic         config_hold_restore;
  logic         config_superseded;
  logic         config_ack;
  logic         config_needed;
  logic         done_request;
  logic         done_ack;
  logic [31:0]  done_count;
  logic         cfg_fuse_en;
  logic [2:0]   cfg_w_force;
  logic         cu_done;
  logic         engine_busy;

  logic         cmd_head_valid;
  logic [1:0]   cmd_head_wcode;
  logic [1:0]   cmd_head_hcode;
  logic [2:0]   cmd_head_count;
  logic [55:0]  cmd_head_modes;
  logic         cmd_head_take;
  logic         size_push;
  logic [1:0]   size_wcode;
  logic [1:0]   size_hcode;
  logic         size_pop;

  logic         set_valid;
  logic [2:0]   set_parts;
  logic [7:0]   set_above_base;
  logic [7:0]   set_left_base;
  logic [5:0]   set_tmpl_base;
  logic         set_release;
  logic         nbr_above_read;
  logic [7:0]   nbr_above_addr;
  logic [39:0]  nbr_above_data;
  logic         nbr_left_read;
  logic [7:0]   nbr_left_addr;
  logic [39:0]  nbr_left_data;
  logic         recon_tmpl_read;
  logic [5:0]   recon_tmpl_addr;
  logic [159:0] recon_tmpl_data;

  logic         inter_head_valid;
  logic [4:0]   inter_tmpl_count;
  logic [8:0]   inter_tile_count;
  logic [5:0]   inter_tmpl_base;
  logic [7:0]   inter_window_base;
  logic         inter_release;
  logic         inter_tmpl_read;
  logic [5:0]   inter_tmpl_addr;
  logic [159:0] inter_tmpl_data;
  logic         window_read;
  logic [7:0]   window_addr;
  logic [479:0] window_data;

  // Scan chains are stitched in the layout
  logic [47:0]  unused_scan_in;
  logic [2:0]   unused_hsize;
  logic         unused_engine_busy;

  assign unused_scan_in     = scan_in;
  assign unused_hsize       = hsize;
  assign unused_engine_busy = engine_busy;
  assign scan_out           = 48'd0;

  // Core reset
  ciip_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .core_reset (core_reset)
  );

  // Registers on the fabric clock
  ciip_regs u_regs (
    .hclk                (hclk),
    .hresetn             (hresetn),
    .hsel                (hsel),
    .haddr               (haddr),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hwdata              (hwdata),
    .hready              (hready),
    .hreadyout           (hreadyout),
    .hresp               (hresp),
    .hrdata              (hrdata),
    .config_request      (config_request),
    .config_hold_fuse_en (config_hold_fuse_en),
    .config_hold_w_force (config_hold_w_force),
    .config_hold_restore (config_hold_restore),
    .config_superseded   (config_superseded),
    .config_ack          (config_ack),
    .config_needed       (config_needed),
    .done_request        (done_request),
    .done_ack            (done_ack),
    .done_count          (done_count)
  );

  // Core side of the register crossings
  ciip_core_config u_core_config (
    .clk                 (clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
    .config_request      (config_request),
    .config_hold_fuse_en (config_hold_fuse_en),
    .config_hold_w_force (config_hold_w_force),
    .config_hold_restore (config_hold_restore),
    .config_superseded   (config_superseded),
    .config_ack          (config_ack),
    .config_needed       (config_needed),
    .done_request        (done_request),
    .done_ack            (done_ack),
    .done_count          (done_count),
    .cu_done             (cu_done),
    .cfg_fuse_en         (cfg_fuse_en),
    .cfg_w_force         (cfg_w_force)
  );

  // Command stream
  ciip_cmd_queue u_cmd_queue (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .config_needed  (config_needed),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .cmd_head_valid (cmd_head_valid),
    .cmd_head_wcode (cmd_head_wcode),
    .cmd_head_hcode (cmd_head_hcode),
    .cmd_head_count (cmd_head_count),
    .cmd_head_modes (cmd_head_modes),
    .cmd_head_take  (cmd_head_take),
    .size_push      (size_push),
    .size_wcode     (size_wcode),
    .size_hcode     (size_hcode),
    .size_pop       (size_pop)
  );

  // Neighbor stream and stores
  ciip_nbr_writer u_nbr_writer (
    .clk             (clk),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .nbr_valid       (nbr_valid),
    .nbr_ready       (nbr_ready),
    .nbr_data        (nbr_data),
    .set_valid       (set_valid),
    .set_parts       (set_parts),
    .set_above_base  (set_above_base),
    .set_left_base   (set_left_base),
    .set_tmpl_base   (set_tmpl_base),
    .set_release     (set_release),
    .nbr_above_read  (nbr_above_read),
    .nbr_above_addr  (nbr_above_addr),
    .nbr_above_data  (nbr_above_data),
    .nbr_left_read   (nbr_left_read),
    .nbr_left_addr   (nbr_left_addr),
    .nbr_left_data   (nbr_left_data),
    .recon_tmpl_read (recon_tmpl_read),
    .recon_tmpl_addr (recon_tmpl_addr),
    .recon_tmpl_data (recon_tmpl_data)
  );

  // Inter stream and window
  ciip_inter_writer u_inter_writer (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .inter_valid       (inter_valid),
    .inter_ready       (inter_ready),
    .inter_data        (inter_data),
    .size_push         (size_push),
    .size_wcode        (size_wcode),
    .size_hcode        (size_hcode),
    .size_pop          (size_pop),
    .inter_head_valid  (inter_head_valid),
    .inter_tmpl_count  (inter_tmpl_count),
    .inter_tile_count  (inter_tile_count),
    .inter_tmpl_base   (inter_tmpl_base),
    .inter_window_base (inter_window_base),
    .inter_release     (inter_release),
    .inter_tmpl_read   (inter_tmpl_read),
    .inter_tmpl_addr   (inter_tmpl_addr),
    .inter_tmpl_data   (inter_tmpl_data),
    .window_read       (window_read),
    .window_addr       (window_addr),
    .window_data       (window_data)
  );

  // Prediction engine
  ciip_engine #(.LANES(LANES)) u_engine (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .cfg_fuse_en       (cfg_fuse_en),
    .cfg_w_force       (cfg_w_force),
    .cmd_head_valid    (cmd_head_valid),
    .cmd_head_wcode    (cmd_head_wcode),
    .cmd_head_hcode    (cmd_head_hcode),
    .cmd_head_count    (cmd_head_count),
    .cmd_head_modes    (cmd_head_modes),
    .cmd_head_take     (cmd_head_take),
    .set_valid         (set_valid),
    .set_parts         (set_parts),
    .set_above_base    (set_above_base),
    .set_left_base     (set_left_base),
    .set_tmpl_base     (set_tmpl_base),
    .set_release       (set_release),
    .nbr_above_read    (nbr_above_read),
    .nbr_above_addr    (nbr_above_addr),
    .nbr_above_data    (nbr_above_data),
    .nbr_left_read     (nbr_left_read),
    .nbr_left_addr     (nbr_left_addr),
    .nbr_left_data     (nbr_left_data),
    .recon_tmpl_read   (recon_tmpl_read),
    .recon_tmpl_addr   (recon_tmpl_addr),
    .recon_tmpl_data   (recon_tmpl_data),
    .inter_head_valid  (inter_head_valid),
    .inter_tmpl_count  (inter_tmpl_count),
    .inter_tile_count  (inter_tile_count),
    .inter_tmpl_base   (inter_tmpl_base),
    .inter_window_base (inter_window_base),
    .inter_release     (inter_release),
    .inter_tmpl_read   (inter_tmpl_read),
    .inter_tmpl_addr   (inter_tmpl_addr),
    .inter_tmpl_data   (inter_tmpl_data),
    .window_read       (window_read),
    .window_addr       (window_addr),
    .window_data       (window_data),
    .pred_valid        (pred_valid),
    .pred_ready        (pred_ready),
    .pred_data         (pred_data),
    .cu_done           (cu_done),
    .engine_busy       (engine_busy)
  );

endmodule
