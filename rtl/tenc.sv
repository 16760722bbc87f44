// Kokomo-TENC tile encoder top level.
module tenc #(
  parameter int SCROLL_CANDIDATES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axil_aresetn,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,                   // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out,
  output logic         reg_clk_phase,

  // PIXEL STREAM
  input  logic [127:0] s_pix_tdata,
  input  logic         s_pix_tvalid,
  output logic         s_pix_tready,
  input  logic         s_pix_tlast,
  input  logic [1:0]   s_pix_tuser,
  input  logic [1:0]   s_pix_tdest,

  // PREVIOUS HASH STREAM
  input  logic [63:0]  s_prev_tdata,
  input  logic         s_prev_tvalid,
  output logic         s_prev_tready,
  input  logic [1:0]   s_prev_tuser,
  input  logic [1:0]   s_prev_tdest,

  // CURRENT HASH STREAM
  output logic [63:0]  m_hash_tdata,
  output logic         m_hash_tvalid,
  input  logic         m_hash_tready,
  output logic [1:0]   m_hash_tuser,
  output logic [1:0]   m_hash_tdest,

  // COMMAND STREAM
  output logic [63:0]  m_cmd_tdata,
  output logic         m_cmd_tvalid,
  input  logic         m_cmd_tready,

  // REGISTERS ON CLK_REG
  input  logic [7:0]   s_axil_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_awprot,             // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   s_axil_arprot,             // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  assign scan_out = '0;

  // CLOCKS AND RESETS
  logic clk_reg;
  logic rst;
  logic rst_request;
  logic reg_rst;

  tenc_clock_reset clock_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .test_mode      (test_mode),
    .clk_reg        (clk_reg),
    .rst            (rst),
    .rst_request    (rst_request),
    .reg_rst        (reg_rst),
    .reg_clk_phase  (reg_clk_phase)
  );

  // CONFIGURATION AND STATUS
  logic             cfg_enable;
  logic             cfg_flush_req;
  logic [3:0][11:0] cfg_width;
  logic [3:0][11:0] cfg_height;
  logic [3:0]       cfg_disp_enable;
  logic             ev_err_sync;
  logic             ev_err_frame;
  logic             ev_err_prev;
  logic             ev_cmd_new;
  logic             ev_cmd_ref;
  logic             ev_cmd_copy;
  logic             ev_cmd_frame;
  logic             status_wait_sof;
  logic [3:0][15:0] frame_count;
  logic             flush_busy;
  logic             init_busy;
  logic             port_stop;

  tenc_regs #(
    .SCROLL_CANDIDATES (SCROLL_CANDIDATES)
  ) regs (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst             (rst),
    .reg_rst         (reg_rst),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .cfg_enable      (cfg_enable),
    .cfg_flush_req   (cfg_flush_req),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .cfg_disp_enable (cfg_disp_enable),
    .ev_err_sync     (ev_err_sync),
    .ev_err_frame    (ev_err_frame),
    .ev_err_prev     (ev_err_prev),
    .ev_cmd_new      (ev_cmd_new),
    .ev_cmd_ref      (ev_cmd_ref),
    .ev_cmd_copy     (ev_cmd_copy),
    .ev_cmd_frame    (ev_cmd_frame),
    .status_wait_sof (status_wait_sof),
    .frame_count     (frame_count),
    .flush_busy      (flush_busy),
    .init_busy       (init_busy)
  );

  // INITIALIZATION AFTER CORE RESET
  // The cache reports its post-reset clear as a flush, so the first flush after a core
  // reset counts as init until it ends.
  logic cache_clear_after_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      cache_clear_after_reset <= 1'b1;
    end
    else if (!flush_busy) begin
      cache_clear_after_reset <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    init_busy <= rst || (cache_clear_after_reset && flush_busy);
  end

  // The port ready flops see the reset request, so no transfer is accepted in the first cycle
  // of a core reset.
  assign port_stop = init_busy || rst_request;

  // BEAT BUS
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [1:0]   beat_display;
  logic [15:0]  beat_frame;
  logic         beat_fresh;
  logic [9:0]   beat_x;
  logic [11:0]  beat_y;
  logic [7:0]   beat_tx;
  logic [7:0]   beat_sy;
  logic [1:0]   beat_band;
  logic [3:0]   beat_row_in_stripe;
  logic         beat_seg_first;
  logic         beat_seg_last;
  logic         beat_tile_dirty_in;
  logic         beat_band_row_first;
  logic         beat_band_row_last;
  logic         beat_row_last;
  logic         beat_frame_first;
  logic         beat_frame_last;
  logic [7:0]   beat_width_tiles;
  logic [7:0]   beat_height_stripes;
  logic         hash_hold;
  logic         cmp_hold;
  logic         queue_hold;
  logic         scroll_hold;
  logic [3:0]       latest_known;
  logic [3:0][5:0]  latest_width;
  logic [3:0][7:0]  latest_height;

  tenc_pixel_in pixel_in (
    .clk                 (clk),
    .rst                 (rst),
    .s_pix_tdata         (s_pix_tdata),
    .s_pix_tvalid        (s_pix_tvalid),
    .s_pix_tready        (s_pix_tready),
    .s_pix_tlast         (s_pix_tlast),
    .s_pix_tuser         (s_pix_tuser),
    .s_pix_tdest         (s_pix_tdest),
    .cfg_enable          (cfg_enable),
    .cfg_width           (cfg_width),
    .cfg_height          (cfg_height),
    .cfg_disp_enable     (cfg_disp_enable),
    .init_busy           (port_stop),
    .hash_hold           (hash_hold),
    .cmp_hold            (cmp_hold),
    .queue_hold          (queue_hold),
    .scroll_hold         (scroll_hold),
    .latest_known        (latest_known),
    .latest_width        (latest_width),
    .latest_height       (latest_height),
    .ev_err_sync         (ev_err_sync),
    .ev_err_frame        (ev_err_frame),
    .status_wait_sof     (status_wait_sof),
    .frame_count         (frame_count),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_display        (beat_display),
    .beat_frame          (beat_frame),
    .beat_fresh          (beat_fresh),
    .beat_x              (beat_x),
    .beat_y              (beat_y),
    .beat_tx             (beat_tx),
    .beat_sy             (beat_sy),
    .beat_band           (beat_band),
    .beat_row_in_stripe  (beat_row_in_stripe),
    .beat_seg_first      (beat_seg_first),
    .beat_seg_last       (beat_seg_last),
    .beat_tile_dirty_in  (beat_tile_dirty_in),
    .beat_band_row_first (beat_band_row_first),
    .beat_band_row_last  (beat_band_row_last),
    .beat_row_last       (beat_row_last),
    .beat_frame_first    (beat_frame_first),
    .beat_frame_last     (beat_frame_last),
    .beat_width_tiles    (beat_width_tiles),
    .beat_height_stripes (beat_height_stripes)
  );

  // HASHER
  logic        tile_valid;
  logic [63:0] tile_hash;
  logic [7:0]  tile_tx;
  logic [7:0]  tile_sy;
  logic [1:0]  tile_display;
  logic [1:0]  tile_band;
  logic        tile_dirty;
  logic        tile_fresh;
  logic        tile_band_last;
  logic        tile_stripe_last;
  logic        tile_frame_last;
  logic [15:0] tile_frame;
  logic        row_valid;
  logic [31:0] row_crc;
  logic [1:0]  row_display;
  logic [1:0]  row_band;
  logic [11:0] row_y;
  logic [3:0]  row_in_stripe;
  logic [7:0]  row_sy;
  logic        row_fresh;
  logic        row_frame_last_band_row;

  tenc_hasher hasher (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_display            (beat_display),
    .beat_frame              (beat_frame),
    .beat_fresh              (beat_fresh),
    .beat_y                  (beat_y),
    .beat_tx                 (beat_tx),
    .beat_sy                 (beat_sy),
    .beat_band               (beat_band),
    .beat_row_in_stripe      (beat_row_in_stripe),
    .beat_seg_first          (beat_seg_first),
    .beat_seg_last           (beat_seg_last),
    .beat_tile_dirty_in      (beat_tile_dirty_in),
    .beat_band_row_first     (beat_band_row_first),
    .beat_band_row_last      (beat_band_row_last),
    .beat_row_last           (beat_row_last),
    .beat_frame_last         (beat_frame_last),
    .tile_valid              (tile_valid),
    .tile_hash               (tile_hash),
    .tile_tx                 (tile_tx),
    .tile_sy                 (tile_sy),
    .tile_display            (tile_display),
    .tile_band               (tile_band),
    .tile_dirty              (tile_dirty),
    .tile_fresh              (tile_fresh),
    .tile_band_last          (tile_band_last),
    .tile_stripe_last        (tile_stripe_last),
    .tile_frame_last         (tile_frame_last),
    .tile_frame              (tile_frame),
    .row_valid               (row_valid),
    .row_crc                 (row_crc),
    .row_display             (row_display),
    .row_band                (row_band),
    .row_y                   (row_y),
    .row_in_stripe           (row_in_stripe),
    .row_sy                  (row_sy),
    .row_fresh               (row_fresh),
    .row_frame_last_band_row (row_frame_last_band_row),
    .hash_hold               (hash_hold)
  );

  // PREVIOUS-FRAME COMPARE
  logic        cmp_valid;
  logic        cmp_held;
  logic [49:0] cmp_key;
  logic [7:0]  cmp_tx;
  logic [7:0]  cmp_sy;
  logic [1:0]  cmp_display;
  logic [1:0]  cmp_band;
  logic        cmp_buf;
  logic        cmp_band_last;
  logic        cmp_stripe_last;
  logic        cmp_frame_last;
  logic [15:0] cmp_frame;
  logic        cmp_fresh;
  logic        key_req_valid;
  logic        key_req_ready;
  logic        key_req_buf;
  logic [7:0]  key_req_tx;
  logic        key_rsp_valid;
  logic [49:0] key_rsp_key;
  logic        buf_release_valid;
  logic        buf_release_buf;
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_crc;
  logic [11:0] word_y;
  logic [1:0]  word_band;
  logic        word_parity;
  logic        open_valid;
  logic        open_parity;
  logic [1:0]  open_display;
  logic        open_fresh;
  logic        lead_over_valid;
  logic        drop_valid;
  logic        end_valid;
  logic [1:0]  parity_free;
  logic [3:0]  background_ready;
  logic        frame_parity;

  tenc_prev_compare prev_compare (
    .clk                 (clk),
    .rst                 (rst),
    .rst_request         (rst_request),
    .scan_en             (scan_en),
    .init_busy           (port_stop),
    .beat_valid          (beat_valid),
    .beat_frame_first    (beat_frame_first),
    .beat_fresh          (beat_fresh),
    .beat_display        (beat_display),
    .beat_width_tiles    (beat_width_tiles),
    .beat_height_stripes (beat_height_stripes),
    .beat_sy             (beat_sy),
    .beat_row_in_stripe  (beat_row_in_stripe),
    .beat_row_last       (beat_row_last),
    .tile_valid          (tile_valid),
    .tile_hash           (tile_hash),
    .tile_tx             (tile_tx),
    .tile_sy             (tile_sy),
    .tile_display        (tile_display),
    .tile_band           (tile_band),
    .tile_dirty          (tile_dirty),
    .tile_fresh          (tile_fresh),
    .tile_band_last      (tile_band_last),
    .tile_stripe_last    (tile_stripe_last),
    .tile_frame_last     (tile_frame_last),
    .tile_frame          (tile_frame),
    .row_valid           (row_valid),
    .row_crc             (row_crc),
    .row_display         (row_display),
    .row_band            (row_band),
    .row_y               (row_y),
    .latest_known        (latest_known),
    .latest_width        (latest_width),
    .latest_height       (latest_height),
    .s_prev_tdata        (s_prev_tdata),
    .s_prev_tvalid       (s_prev_tvalid),
    .s_prev_tready       (s_prev_tready),
    .s_prev_tuser        (s_prev_tuser),
    .s_prev_tdest        (s_prev_tdest),
    .m_hash_tdata        (m_hash_tdata),
    .m_hash_tvalid       (m_hash_tvalid),
    .m_hash_tready       (m_hash_tready),
    .m_hash_tuser        (m_hash_tuser),
    .m_hash_tdest        (m_hash_tdest),
    .cmp_valid           (cmp_valid),
    .cmp_held            (cmp_held),
    .cmp_key             (cmp_key),
    .cmp_tx              (cmp_tx),
    .cmp_sy              (cmp_sy),
    .cmp_display         (cmp_display),
    .cmp_band            (cmp_band),
    .cmp_buf             (cmp_buf),
    .cmp_band_last       (cmp_band_last),
    .cmp_stripe_last     (cmp_stripe_last),
    .cmp_frame_last      (cmp_frame_last),
    .cmp_frame           (cmp_frame),
    .cmp_fresh           (cmp_fresh),
    .key_req_valid       (key_req_valid),
    .key_req_ready       (key_req_ready),
    .key_req_buf         (key_req_buf),
    .key_req_tx          (key_req_tx),
    .key_rsp_valid       (key_rsp_valid),
    .key_rsp_key         (key_rsp_key),
    .buf_release_valid   (buf_release_valid),
    .buf_release_buf     (buf_release_buf),
    .word_valid          (word_valid),
    .word_ready          (word_ready),
    .word_crc            (word_crc),
    .word_y              (word_y),
    .word_band           (word_band),
    .word_parity         (word_parity),
    .open_valid          (open_valid),
    .open_parity         (open_parity),
    .open_display        (open_display),
    .open_fresh          (open_fresh),
    .lead_over_valid     (lead_over_valid),
    .drop_valid          (drop_valid),
    .end_valid           (end_valid),
    .parity_free         (parity_free),
    .background_ready    (background_ready),
    .frame_parity        (frame_parity),
    .cmp_hold            (cmp_hold),
    .ev_err_prev         (ev_err_prev)
  );

  // SCROLL DETECTOR
  logic        dec_valid;
  logic        dec_copy;
  logic [12:0] dec_offset;
  logic [1:0]  dec_display;
  logic [1:0]  dec_band;
  logic [7:0]  dec_sy;

  tenc_scroll #(
    .SCROLL_CANDIDATES (SCROLL_CANDIDATES)
  ) scroll (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .beat_valid              (beat_valid),
    .beat_frame_first        (beat_frame_first),
    .beat_display            (beat_display),
    .beat_fresh              (beat_fresh),
    .beat_x                  (beat_x),
    .beat_y                  (beat_y),
    .beat_band               (beat_band),
    .beat_band_row_last      (beat_band_row_last),
    .beat_width_tiles        (beat_width_tiles),
    .beat_height_stripes     (beat_height_stripes),
    .row_valid               (row_valid),
    .row_crc                 (row_crc),
    .row_display             (row_display),
    .row_band                (row_band),
    .row_y                   (row_y),
    .row_in_stripe           (row_in_stripe),
    .row_sy                  (row_sy),
    .row_fresh               (row_fresh),
    .row_frame_last_band_row (row_frame_last_band_row),
    .frame_parity            (frame_parity),
    .word_valid              (word_valid),
    .word_ready              (word_ready),
    .word_crc                (word_crc),
    .word_y                  (word_y),
    .word_band               (word_band),
    .word_parity             (word_parity),
    .open_valid              (open_valid),
    .open_parity             (open_parity),
    .open_display            (open_display),
    .open_fresh              (open_fresh),
    .lead_over_valid         (lead_over_valid),
    .drop_valid              (drop_valid),
    .end_valid               (end_valid),
    .parity_free             (parity_free),
    .background_ready        (background_ready),
    .scroll_hold             (scroll_hold),
    .dec_valid               (dec_valid),
    .dec_copy                (dec_copy),
    .dec_offset              (dec_offset),
    .dec_display             (dec_display),
    .dec_band                (dec_band),
    .dec_sy                  (dec_sy)
  );

  // TILE QUEUE
  logic        lookup_valid;
  logic        lookup_ready;
  logic [49:0] lookup_key;
  logic        lookup_spec;
  logic [1:0]  lookup_display;
  logic [7:0]  lookup_sy;
  logic [7:0]  lookup_tx;
  logic        spec_commit;
  logic        spec_discard;
  logic        cache_idle;
  logic        queue_cmd_valid;
  logic        queue_cmd_ready;
  logic [36:0] queue_cmd;

  tenc_tile_queue tile_queue (
    .clk               (clk),
    .rst               (rst),
    .cmp_valid         (cmp_valid),
    .cmp_held          (cmp_held),
    .cmp_key           (cmp_key),
    .cmp_tx            (cmp_tx),
    .cmp_sy            (cmp_sy),
    .cmp_display       (cmp_display),
    .cmp_band          (cmp_band),
    .cmp_buf           (cmp_buf),
    .cmp_band_last     (cmp_band_last),
    .cmp_stripe_last   (cmp_stripe_last),
    .cmp_frame_last    (cmp_frame_last),
    .cmp_frame         (cmp_frame),
    .cmp_fresh         (cmp_fresh),
    .key_req_valid     (key_req_valid),
    .key_req_ready     (key_req_ready),
    .key_req_buf       (key_req_buf),
    .key_req_tx        (key_req_tx),
    .key_rsp_valid     (key_rsp_valid),
    .key_rsp_key       (key_rsp_key),
    .buf_release_valid (buf_release_valid),
    .buf_release_buf   (buf_release_buf),
    .dec_valid         (dec_valid),
    .dec_copy          (dec_copy),
    .dec_offset        (dec_offset),
    .dec_display       (dec_display),
    .dec_band          (dec_band),
    .dec_sy            (dec_sy),
    .queue_hold        (queue_hold),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_key        (lookup_key),
    .lookup_spec       (lookup_spec),
    .lookup_display    (lookup_display),
    .lookup_sy         (lookup_sy),
    .lookup_tx         (lookup_tx),
    .spec_commit       (spec_commit),
    .spec_discard      (spec_discard),
    .cache_idle        (cache_idle),
    .queue_cmd_valid   (queue_cmd_valid),
    .queue_cmd_ready   (queue_cmd_ready),
    .queue_cmd         (queue_cmd)
  );

  // TILE CACHE
  logic        cmd_space;
  logic        cache_cmd_valid;
  logic [36:0] cache_cmd;

  tenc_tile_cache tile_cache (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_flush_req   (cfg_flush_req),
    .flush_busy      (flush_busy),
    .lookup_valid    (lookup_valid),
    .lookup_ready    (lookup_ready),
    .lookup_key      (lookup_key),
    .lookup_spec     (lookup_spec),
    .lookup_display  (lookup_display),
    .lookup_sy       (lookup_sy),
    .lookup_tx       (lookup_tx),
    .spec_commit     (spec_commit),
    .spec_discard    (spec_discard),
    .cache_idle      (cache_idle),
    .cmd_space       (cmd_space),
    .cache_cmd_valid (cache_cmd_valid),
    .cache_cmd       (cache_cmd)
  );

  // COMMAND FORMATTER
  tenc_cmd_format cmd_format (
    .clk             (clk),
    .rst             (rst),
    .rst_request     (rst_request),
    .cache_cmd_valid (cache_cmd_valid),
    .cache_cmd       (cache_cmd),
    .cmd_space       (cmd_space),
    .queue_cmd_valid (queue_cmd_valid),
    .queue_cmd_ready (queue_cmd_ready),
    .queue_cmd       (queue_cmd),
    .m_cmd_tdata     (m_cmd_tdata),
    .m_cmd_tvalid    (m_cmd_tvalid),
    .m_cmd_tready    (m_cmd_tready),
    .ev_cmd_new      (ev_cmd_new),
    .ev_cmd_ref      (ev_cmd_ref),
    .ev_cmd_copy     (ev_cmd_copy),
    .ev_cmd_frame    (ev_cmd_frame)
  );

endmodule
