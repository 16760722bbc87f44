// Four-state check that the front units drive no unknown control output after reset.
`timescale 1ns/1ps
module tenc_front_xcheck_tb;

  reg clk = 1'b0;
  reg rst = 1'b1;
  reg init_busy = 1'b0;
  reg scan_en = 1'b0;
  reg queue_hold = 1'b0;
  integer bad_input;
  integer passes = 0;
  integer failures = 0;
  integer cycle = 0;

  always #1 clk = !clk;

  // CONFIGURATION
  wire        cfg_enable = 1'b1;
  wire [47:0] cfg_width = {12'd64, 12'd64, 12'd64, 12'd64};
  wire [47:0] cfg_height = {12'd64, 12'd64, 12'd64, 12'd64};
  wire [3:0]  cfg_disp_enable = 4'b1111;

  // PORTS
  reg  [127:0] s_pix_tdata = 128'd0;
  reg          s_pix_tvalid = 1'b0;
  wire         s_pix_tready;
  reg          s_pix_tlast = 1'b0;
  reg  [1:0]   s_pix_tuser = 2'd0;
  reg  [1:0]   s_pix_tdest = 2'd0;
  reg  [63:0]  s_prev_tdata = 64'd0;
  reg          s_prev_tvalid = 1'b0;
  wire         s_prev_tready;
  reg  [1:0]   s_prev_tuser = 2'd0;
  reg  [1:0]   s_prev_tdest = 2'd0;
  wire [63:0]  m_hash_tdata;
  wire         m_hash_tvalid;
  wire [1:0]   m_hash_tuser;
  wire [1:0]   m_hash_tdest;
  reg          key_req_valid = 1'b0;
  wire         key_req_ready;
  reg          buf_release_valid = 1'b0;

  // UNIT WIRING
  wire         ev_err_sync;
  wire         ev_err_frame;
  wire         ev_err_prev;
  wire         status_wait_sof;
  wire [63:0]  frame_count;
  wire         hash_hold;
  wire         cmp_hold;
  wire         beat_valid;
  wire [127:0] beat_data;
  wire [1:0]   beat_display;
  wire [15:0]  beat_frame;
  wire         beat_fresh;
  wire [9:0]   beat_x;
  wire [11:0]  beat_y;
  wire [7:0]   beat_tx;
  wire [7:0]   beat_sy;
  wire [1:0]   beat_band;
  wire [3:0]   beat_row_in_stripe;
  wire         beat_seg_first;
  wire         beat_seg_last;
  wire         beat_tile_dirty_in;
  wire         beat_band_row_first;
  wire         beat_band_row_last;
  wire         beat_row_last;
  wire         beat_frame_first;
  wire         beat_frame_last;
  wire [7:0]   beat_width_tiles;
  wire [7:0]   beat_height_stripes;
  wire         tile_valid;
  wire [63:0]  tile_hash;
  wire [7:0]   tile_tx;
  wire [7:0]   tile_sy;
  wire [1:0]   tile_display;
  wire [1:0]   tile_band;
  wire         tile_dirty;
  wire         tile_fresh;
  wire         tile_band_last;
  wire         tile_stripe_last;
  wire         tile_frame_last;
  wire [15:0]  tile_frame;
  wire         row_valid;
  wire [31:0]  row_crc;
  wire [1:0]   row_display;
  wire [1:0]   row_band;
  wire [11:0]  row_y;
  wire [3:0]   row_in_stripe;
  wire [7:0]   row_sy;
  wire         row_fresh;
  wire         row_frame_last_band_row;
  wire         cmp_valid;
  wire         cmp_held;
  wire [49:0]  cmp_key;
  wire [7:0]   cmp_tx;
  wire [7:0]   cmp_sy;
  wire [1:0]   cmp_display;
  wire [1:0]   cmp_band;
  wire         cmp_buf;
  wire         cmp_band_last;
  wire         cmp_stripe_last;
  wire         cmp_frame_last;
  wire [15:0]  cmp_frame;
  wire         cmp_fresh;
  wire         key_rsp_valid;
  wire [49:0]  key_rsp_key;
  wire [3:0]   latest_known;
  wire [23:0]  latest_width;
  wire [31:0]  latest_height;
  wire         word_valid;
  wire         open_fresh;
  wire [31:0]  word_crc;
  wire [11:0]  word_y;
  wire [1:0]   word_band;
  wire         word_parity;
  wire         open_valid;
  wire         open_parity;
  wire [1:0]   open_display;
  wire         lead_over_valid;
  wire         drop_valid;
  wire         end_valid;
  wire         frame_parity;

  tenc_pixel_in pixel_in (
    .clk(clk), .rst(rst),
    .s_pix_tdata(s_pix_tdata), .s_pix_tvalid(s_pix_tvalid), .s_pix_tready(s_pix_tready),
    .s_pix_tlast(s_pix_tlast), .s_pix_tuser(s_pix_tuser), .s_pix_tdest(s_pix_tdest),
    .cfg_enable(cfg_enable), .cfg_width(cfg_width), .cfg_height(cfg_height), .cfg_disp_enable(cfg_disp_enable),
    .init_busy(init_busy), .hash_hold(hash_hold), .cmp_hold(cmp_hold), .queue_hold(queue_hold),
    .scroll_hold(1'b0), .latest_known(latest_known), .latest_width(latest_width), .latest_height(latest_height),
    .ev_err_sync(ev_err_sync), .ev_err_frame(ev_err_frame), .status_wait_sof(status_wait_sof),
    .frame_count(frame_count),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_display(beat_display), .beat_frame(beat_frame),
    .beat_fresh(beat_fresh), .beat_x(beat_x), .beat_y(beat_y), .beat_tx(beat_tx), .beat_sy(beat_sy),
    .beat_band(beat_band), .beat_row_in_stripe(beat_row_in_stripe), .beat_seg_first(beat_seg_first),
    .beat_seg_last(beat_seg_last), .beat_tile_dirty_in(beat_tile_dirty_in),
    .beat_band_row_first(beat_band_row_first), .beat_band_row_last(beat_band_row_last),
    .beat_row_last(beat_row_last), .beat_frame_first(beat_frame_first), .beat_frame_last(beat_frame_last),
    .beat_width_tiles(beat_width_tiles), .beat_height_stripes(beat_height_stripes)
  );

  tenc_hasher hasher (
    .clk(clk), .rst(rst), .scan_en(scan_en),
    .beat_valid(beat_valid), .beat_data(beat_data), .beat_display(beat_display), .beat_frame(beat_frame),
    .beat_fresh(beat_fresh), .beat_y(beat_y), .beat_tx(beat_tx), .beat_sy(beat_sy), .beat_band(beat_band),
    .beat_row_in_stripe(beat_row_in_stripe), .beat_seg_first(beat_seg_first), .beat_seg_last(beat_seg_last),
    .beat_tile_dirty_in(beat_tile_dirty_in), .beat_band_row_first(beat_band_row_first),
    .beat_band_row_last(beat_band_row_last), .beat_row_last(beat_row_last), .beat_frame_last(beat_frame_last),
    .tile_valid(tile_valid), .tile_hash(tile_hash), .tile_tx(tile_tx), .tile_sy(tile_sy),
    .tile_display(tile_display), .tile_band(tile_band), .tile_dirty(tile_dirty), .tile_fresh(tile_fresh),
    .tile_band_last(tile_band_last), .tile_stripe_last(tile_stripe_last), .tile_frame_last(tile_frame_last),
    .tile_frame(tile_frame),
    .row_valid(row_valid), .row_crc(row_crc), .row_display(row_display), .row_band(row_band), .row_y(row_y),
    .row_in_stripe(row_in_stripe), .row_sy(row_sy), .row_fresh(row_fresh),
    .row_frame_last_band_row(row_frame_last_band_row), .hash_hold(hash_hold)
  );

  tenc_prev_compare prev_compare (
    .clk(clk), .rst(rst), .scan_en(scan_en), .init_busy(init_busy),
    .beat_valid(beat_valid), .beat_frame_first(beat_frame_first), .beat_fresh(beat_fresh), .beat_display(beat_display),
    .beat_width_tiles(beat_width_tiles), .beat_height_stripes(beat_height_stripes), .beat_sy(beat_sy),
    .beat_row_in_stripe(beat_row_in_stripe), .beat_row_last(beat_row_last),
    .tile_valid(tile_valid), .tile_hash(tile_hash), .tile_tx(tile_tx), .tile_sy(tile_sy),
    .tile_display(tile_display), .tile_band(tile_band), .tile_dirty(tile_dirty), .tile_fresh(tile_fresh),
    .tile_band_last(tile_band_last), .tile_stripe_last(tile_stripe_last), .tile_frame_last(tile_frame_last),
    .tile_frame(tile_frame),
    .row_valid(row_valid), .row_crc(row_crc), .row_display(row_display), .row_band(row_band), .row_y(row_y),
    .latest_known(latest_known), .latest_width(latest_width), .latest_height(latest_height),
    .s_prev_tdata(s_prev_tdata), .s_prev_tvalid(s_prev_tvalid), .s_prev_tready(s_prev_tready),
    .s_prev_tuser(s_prev_tuser), .s_prev_tdest(s_prev_tdest),
    .m_hash_tdata(m_hash_tdata), .m_hash_tvalid(m_hash_tvalid), .m_hash_tready(1'b1),
    .m_hash_tuser(m_hash_tuser), .m_hash_tdest(m_hash_tdest),
    .cmp_valid(cmp_valid), .cmp_held(cmp_held), .cmp_key(cmp_key), .cmp_tx(cmp_tx), .cmp_sy(cmp_sy),
    .cmp_display(cmp_display), .cmp_band(cmp_band), .cmp_buf(cmp_buf), .cmp_band_last(cmp_band_last),
    .cmp_stripe_last(cmp_stripe_last), .cmp_frame_last(cmp_frame_last), .cmp_frame(cmp_frame),
    .cmp_fresh(cmp_fresh),
    .key_req_valid(key_req_valid), .key_req_ready(key_req_ready), .key_req_buf(1'b0), .key_req_tx(8'd0),
    .key_rsp_valid(key_rsp_valid), .key_rsp_key(key_rsp_key),
    .buf_release_valid(buf_release_valid), .buf_release_buf(cmp_buf),
    .word_valid(word_valid), .word_ready(1'b1), .word_crc(word_crc),
    .word_y(word_y), .word_band(word_band), .word_parity(word_parity),
    .open_valid(open_valid), .open_parity(open_parity), .open_display(open_display), .open_fresh(open_fresh),
    .lead_over_valid(lead_over_valid), .drop_valid(drop_valid), .end_valid(end_valid),
    .parity_free(2'b11), .background_ready(4'b1111), .frame_parity(frame_parity),
    .cmp_hold(cmp_hold), .ev_err_prev(ev_err_prev)
  );

  // CHECK
  // Every control output is known in every cycle after reset, and an event's flags with it.
  wire [39:0] control = {s_pix_tready, s_prev_tready, m_hash_tvalid, key_req_ready, key_rsp_valid,
                         beat_valid, tile_valid, row_valid, cmp_valid, cmp_hold, hash_hold,
                         ev_err_sync, ev_err_frame, ev_err_prev, status_wait_sof, frame_count[15:0],
                         word_valid, open_valid, lead_over_valid, drop_valid, end_valid, frame_parity,
                         latest_known, open_valid && open_fresh};
  wire [7:0] event_flags = {tile_valid && tile_dirty, tile_valid && tile_stripe_last, cmp_valid && cmp_held,
                            cmp_valid && cmp_stripe_last, m_hash_tvalid && m_hash_tuser[0],
                            m_hash_tvalid && m_hash_tuser[1], row_valid && row_frame_last_band_row,
                            word_valid && word_parity};

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst) begin
      if ((^control === 1'bx) || (^event_flags === 1'bx)) begin
        failures = failures + 1;
        if (failures <= 3) begin
          $display("FAIL unknown control output %b %b at cycle %0d", control, event_flags, cycle);
        end
      end
      else begin
        passes = passes + 1;
      end
    end
  end

  // The stripe is released one cycle after its last compare event
  always @(posedge clk) begin
    buf_release_valid <= cmp_valid && cmp_stripe_last;
  end

  // STIMULUS
  integer x;
  integer y;
  integer n;

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) begin
      bad_input = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    init_busy = 1'b1;
    repeat (4) @(negedge clk);
    init_busy = 1'b0;

    // Previous hashes of display 0: 64 row words, then 16 tile words
    fork
      begin
        for (n = 0; n < 80; n = n + 1) begin
          s_prev_tvalid = 1'b1;
          s_prev_tdata = (n < 64) ? {18'd0, 2'd0, n[11:0], $random} : {2{$random}};
          s_prev_tuser = {n < 64, n == 0};
          @(posedge clk);
          while (!s_prev_tready) begin
            @(posedge clk);
          end
          @(negedge clk);
        end
        s_prev_tvalid = 1'b0;
      end
      begin
        // One 64x64 frame of display 0
        for (y = 0; y < 64; y = y + 1) begin
          for (x = 0; x < 16; x = x + 1) begin
            s_pix_tvalid = 1'b1;
            s_pix_tdata = {$random, $random, $random, $random};
            s_pix_tuser = {(x == 5), (x == 0) && (y == 0)};
            if ((bad_input == 1) && (y == 3) && (x == 7)) begin
              s_pix_tuser = 2'bxx;
            end
            s_pix_tlast = (x == 15);
            @(posedge clk);
            while (!s_pix_tready) begin
              @(posedge clk);
            end
            @(negedge clk);
          end
        end
        s_pix_tvalid = 1'b0;
      end
    join
    repeat (40) @(posedge clk);
    $display("frames counted %0d", frame_count[15:0]);
    if (frame_count[15:0] !== 16'd1) begin
      failures = failures + 1;
      $display("FAIL frame not completed");
    end
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
