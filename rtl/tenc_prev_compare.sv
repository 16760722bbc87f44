// Previous-frame hash prefetch, tile compare, key reads and the current hash stream.
module tenc_prev_compare (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_request,         // core reset in the next cycle
  input  logic         scan_en,
  input  logic         init_busy,

  // BEAT BUS
  input  logic         beat_valid,
  input  logic         beat_frame_first,
  input  logic         beat_fresh,
  input  logic [1:0]   beat_display,
  input  logic [7:0]   beat_width_tiles,
  input  logic [7:0]   beat_height_stripes,
  input  logic [7:0]   beat_sy,
  input  logic [3:0]   beat_row_in_stripe,
  input  logic         beat_row_last,

  // TILE EVENTS
  input  logic         tile_valid,
  input  logic [63:0]  tile_hash,
  input  logic [7:0]   tile_tx,
  input  logic [7:0]   tile_sy,
  input  logic [1:0]   tile_display,
  input  logic [1:0]   tile_band,
  input  logic         tile_dirty,
  input  logic         tile_fresh,
  input  logic         tile_band_last,
  input  logic         tile_stripe_last,
  input  logic         tile_frame_last,
  input  logic [15:0]  tile_frame,

  // ROW EVENTS
  input  logic         row_valid,
  input  logic [31:0]  row_crc,
  input  logic [1:0]   row_display,
  input  logic [1:0]   row_band,
  input  logic [11:0]  row_y,

  // LATEST ACCEPTED FRAME OF EACH DISPLAY
  input  logic [3:0]       latest_known,
  input  logic [3:0][5:0]  latest_width,      // width / 64
  input  logic [3:0][7:0]  latest_height,     // height / 16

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

  // COMPARE EVENTS
  output logic         cmp_valid,
  output logic         cmp_held,
  output logic [49:0]  cmp_key,
  output logic [7:0]   cmp_tx,
  output logic [7:0]   cmp_sy,
  output logic [1:0]   cmp_display,
  output logic [1:0]   cmp_band,
  output logic         cmp_buf,
  output logic         cmp_band_last,
  output logic         cmp_stripe_last,
  output logic         cmp_frame_last,
  output logic [15:0]  cmp_frame,
  output logic         cmp_fresh,

  // KEY READS AND BUFFER RELEASE
  input  logic         key_req_valid,
  output logic         key_req_ready,
  input  logic         key_req_buf,
  input  logic [7:0]   key_req_tx,
  output logic         key_rsp_valid,
  output logic [49:0]  key_rsp_key,
  input  logic         buf_release_valid,
  input  logic         buf_release_buf,

  // ROW WORDS TO THE SCROLL INDEX
  output logic         word_valid,
  input  logic         word_ready,
  output logic [31:0]  word_crc,
  output logic [11:0]  word_y,
  output logic [1:0]   word_band,
  output logic         word_parity,
  output logic         open_valid,
  output logic         open_parity,
  output logic [1:0]   open_display,
  output logic         open_fresh,
  output logic         lead_over_valid,
  output logic         drop_valid,
  output logic         end_valid,
  input  logic [1:0]   parity_free,
  input  logic [3:0]   background_ready,
  output logic         frame_parity,

  // STATUS
  output logic         cmp_hold,
  output logic         ev_err_prev
);

  typedef enum logic [1:0] {
    BUFFER_FREE,                        // may be filled by the prefetch
    BUFFER_READY,                       // holds the previous hashes of the next stripe to compare
    BUFFER_HELD                         // compared, keys still read by the queue
  } buffer_state_t;

  localparam int HASH_DEPTH      = 16;
  localparam int HASH_HOLD_LEVEL = 12;
  localparam int PREV_DEPTH      = 2;

  // PREVIOUS HASH INPUT
  logic        prev_in_valid;
  logic [67:0] prev_in_word;
  logic        prev_head_valid;
  logic        prev_head_ready;
  logic [67:0] prev_head_word;
  logic [1:0]  prev_count;
  logic [63:0] prev_head_hash;
  logic        prev_head_row;           // word kind, 1 for a row word
  logic        prev_head_first;
  logic [1:0]  prev_head_display;

  always_ff @(posedge clk) begin
    if (rst) begin
      prev_in_valid <= 1'b0;
      s_prev_tready <= 1'b0;
    end
    else begin
      prev_in_valid <= s_prev_tvalid && s_prev_tready;
      // Room for the word in the port register and one more accepted this cycle.
      s_prev_tready <= !init_busy
                    && (3'(prev_count) + 3'(prev_in_valid) + 3'(s_prev_tready) < 3'(PREV_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    prev_in_word <= {s_prev_tuser, s_prev_tdest, s_prev_tdata};
  end

  tenc_fifo #(.WIDTH(68), .DEPTH(PREV_DEPTH)) prev_fifo (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (prev_in_valid),
    .in_ready  (),
    .in_data   (prev_in_word),
    .out_valid (prev_head_valid),
    .out_ready (prev_head_ready),
    .out_data  (prev_head_word),
    .count     (prev_count)
  );

  assign {prev_head_row, prev_head_first, prev_head_display, prev_head_hash} = prev_head_word;

  // PIXEL FRAME START
  // Latched from the beat bus and paired with the previous-hash frame.
  logic       start_pending;
  logic [1:0] start_display;
  logic [7:0] start_width_tiles;
  logic [7:0] start_height_stripes;
  logic       start_fresh;
  logic       pixel_start;
  logic       frame_begin;

  assign pixel_start = beat_valid && beat_frame_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      start_pending <= 1'b0;
      frame_parity <= 1'b1;
    end
    else begin
      if (pixel_start) begin
        start_pending <= 1'b1;
        frame_parity <= !frame_parity;
      end
      else if (frame_begin) begin
        start_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pixel_start) begin
      start_display        <= beat_display;
      start_width_tiles    <= beat_width_tiles;
      start_height_stripes <= beat_height_stripes;
      start_fresh          <= beat_fresh;
    end
  end

  // PREVIOUS-HASH FRAME
  // A frame opens on its first word. With a pixel frame waiting it belongs to that frame.
  // Otherwise it is a preload, which needs a display with an accepted frame and a final
  // background, is sized from that frame's geometry and stops after rows 0 to 127 until a pixel
  // frame pairs with it.
  typedef enum logic [2:0] {
    STREAM_SEEK,
    STREAM_LEAD,
    STREAM_WAIT,
    STREAM_TILES,
    STREAM_ROWS,
    STREAM_SHORT
  } stream_state_t;

  stream_state_t stream_state;
  logic          stream_parity;
  logic          open_ready;
  logic          stream_open;
  logic          stream_paired;         // the pixel frame of these words is known
  logic          stream_fresh;          // fresh from its start: only kinds and tuser[0] are checked
  logic          stream_start_fresh;    // the pixel side knows the frame as fresh
  logic          stream_failed;         // its first failing word has been seen
  logic          stream_stopped;        // preload stopped at a failing word
  logic [1:0]    stream_display;
  logic [7:0]    stream_width_tiles;
  logic [7:0]    stream_height_stripes;
  logic [1:0]    stream_last_band;
  logic [11:0]   stream_lead_rows;
  logic [11:0]   stream_rows;
  logic [11:0]   expected_y;
  logic [1:0]    expected_band;
  logic          seek_drop;
  logic          lead_done;
  logic          pair_now;
  logic          pair_fresh;
  logic          pair_mismatch;
  logic          row_state;
  logic          tile_state;
  logic          head_pass;
  logic          head_early;            // a frame's first word where a later word is due
  logic          head_fails;
  logic          row_take;
  logic          row_stop;
  logic          short_now;
  logic          group_done;

  // PREFETCH
  buffer_state_t buffer_state [2];
  logic [1:0]    buffer_misaligned;     // stripe in the buffer is fresh
  logic          prefetch_buf;
  logic [7:0]    prefetch_tx;
  logic [7:0]    prefetch_sy;
  logic          prefetch_write;
  logic          prefetch_skip;         // a stripe of a short frame completes without words
  logic          prefetch_drain;        // a tile word taken without a write
  logic          draining;              // words of the frame are no longer checked or used
  logic          row_drain;
  logic          stripe_fresh;          // the stripe completing is fresh
  logic [7:0]    owed [2];              // fresh stripes due in each buffer, for the compare
  logic          stripe_filled;
  logic          frame_filled;
  logic [1:0]    port_taken;            // compare or key read on the macro this cycle

  logic [5:0]    open_width;            // width / 64
  logic [7:0]    open_height;           // height / 16
  logic [5:0]    pair_width;

  assign open_width    = start_pending ? start_width_tiles[7:2] : latest_width[prev_head_display];
  assign open_height   = start_pending ? start_height_stripes : latest_height[prev_head_display];
  assign open_ready    = parity_free[open_parity]
                      && (start_pending || (latest_known[prev_head_display] && background_ready[prev_head_display]));
  assign seek_drop     = stream_state == STREAM_SEEK && prev_head_valid && !prev_head_first;
  assign stream_open   = stream_state == STREAM_SEEK && prev_head_valid && prev_head_first && open_ready;

  // Pairing of a preload with the pixel frame
  assign pair_now      = !stream_paired && start_pending
                      && (stream_state == STREAM_LEAD || stream_state == STREAM_WAIT);
  assign pair_mismatch = stream_display != start_display;
  assign pair_fresh    = pair_mismatch || start_fresh
                      || stream_width_tiles != start_width_tiles
                      || stream_height_stripes != start_height_stripes;
  assign pair_width    = start_width_tiles[7:2];
  assign frame_begin   = pair_now || (stream_open && start_pending);

  // Checks of the word at the head
  logic position_first;
  logic dest_ok;
  logic field_ok;

  assign position_first = expected_y == 12'd0 && expected_band == 2'd0;
  assign row_state      = (stream_state == STREAM_LEAD && !lead_done) || stream_state == STREAM_ROWS;
  assign tile_state     = stream_state == STREAM_TILES;
  assign head_early     = prev_head_valid && prev_head_first && !(row_state && position_first);
  assign dest_ok        = prev_head_display == stream_display;
  assign field_ok       = prev_head_hash[43:32] == expected_y && prev_head_hash[45:44] == expected_band;
  assign head_pass      = (prev_head_row == row_state)
                       && (stream_fresh || stream_failed || (dest_ok && (!row_state || field_ok)));
  assign head_fails     = prev_head_valid && (row_state || tile_state) && !head_early && !head_pass;

  // A failing word stops a preload and stays at the head. In a paired frame it is taken at its
  // position, and an early first word ends the frame's words.
  assign row_stop       = !stream_paired && (head_early || head_fails);
  assign short_now      = stream_paired && prev_head_valid && (row_state || tile_state) && head_early;

  // Words of a paired frame that is fresh, or from its first failing word on, are taken as
  // offered: row words never reach the detector and tile words are not written.
  assign draining       = stream_paired && (stream_fresh || stream_failed || head_fails);
  assign row_drain      = row_state && prev_head_valid && draining && !short_now;
  assign word_valid     = row_state && prev_head_valid && !stream_stopped && !row_stop && !short_now && !draining;
  assign word_crc       = prev_head_hash[31:0];
  assign word_y         = expected_y;
  assign word_band      = expected_band;
  assign word_parity    = stream_parity;
  assign row_take       = (word_valid && word_ready) || row_drain;
  assign group_done     = row_take && expected_band == stream_last_band
                       && ((expected_y[3:0] == 4'hF) || (expected_y + 12'd1 == stream_rows));

  assign prefetch_drain = tile_state && prev_head_valid && !short_now && draining;
  assign prefetch_write = tile_state && prev_head_valid && !short_now && !draining
                       && (buffer_state[prefetch_buf] == BUFFER_FREE) && owed[prefetch_buf] == 8'd0
                       && !port_taken[prefetch_buf];
  assign prefetch_skip  = stream_state == STREAM_SHORT;
  assign stripe_filled  = ((prefetch_write || prefetch_drain) && (prefetch_tx == stream_width_tiles - 8'd1))
                       || prefetch_skip;
  assign stripe_fresh   = prefetch_drain || prefetch_skip;
  assign frame_filled   = stripe_filled && (prefetch_sy == stream_height_stripes - 8'd1);
  assign prev_head_ready = seek_drop || prefetch_write || prefetch_drain || row_take;

  // Events to the scroll index
  assign open_valid     = stream_open;
  assign open_display   = prev_head_display;
  assign open_fresh     = start_pending && (start_fresh || prev_head_display != start_display);
  assign drop_valid     = pair_now && pair_fresh;
  assign end_valid      = short_now || (stream_paired && !stream_fresh && !stream_failed && head_fails
                                          && (row_drain || prefetch_drain));
  assign lead_over_valid = (stream_state == STREAM_LEAD && lead_done)
                        || (stream_state == STREAM_LEAD && row_stop && !stream_stopped)
                        || (stream_state == STREAM_LEAD && short_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_state   <= STREAM_SEEK;
      open_parity    <= 1'b0;
      prefetch_buf   <= 1'b0;
      prefetch_tx    <= '0;
      prefetch_sy    <= '0;
      stream_paired  <= 1'b0;
      stream_stopped <= 1'b0;
    end
    else begin
      if (stream_open) begin
        open_parity    <= !open_parity;
        stream_paired  <= start_pending;
        stream_stopped <= 1'b0;
      end
      else if (pair_now) begin
        stream_paired  <= 1'b1;
        stream_stopped <= 1'b0;
      end
      else if (row_stop && stream_state == STREAM_LEAD) begin
        stream_stopped <= 1'b1;
      end

      if (frame_begin) begin
        prefetch_tx <= '0;
        prefetch_sy <= '0;
      end
      else if (stripe_filled) begin
        prefetch_buf <= !prefetch_buf;
        prefetch_tx  <= '0;
        prefetch_sy  <= prefetch_sy + 8'd1;
      end
      else if (prefetch_write || prefetch_drain) begin
        prefetch_tx <= prefetch_tx + 8'd1;
      end

      case (stream_state)
        STREAM_SEEK: begin
          if (stream_open) begin
            stream_state <= STREAM_LEAD;
          end
        end
        STREAM_LEAD: begin
          if (short_now) begin
            stream_state <= STREAM_SHORT;
          end
          else if (lead_done && (stream_paired || pair_now)) begin
            stream_state <= STREAM_TILES;
          end
          else if (lead_done) begin
            stream_state <= STREAM_WAIT;
          end
        end
        STREAM_WAIT: begin
          if (pair_now) begin
            stream_state <= STREAM_TILES;
          end
        end
        STREAM_TILES: begin
          if (short_now) begin
            stream_state <= STREAM_SHORT;
          end
          else if (frame_filled) begin
            stream_state <= STREAM_SEEK;
          end
          else if (stripe_filled && expected_y < stream_rows) begin
            stream_state <= STREAM_ROWS;
          end
        end
        STREAM_ROWS: begin
          if (short_now) begin
            stream_state <= STREAM_SHORT;
          end
          else if (group_done) begin
            stream_state <= STREAM_TILES;
          end
        end
        STREAM_SHORT: begin
          if (frame_filled) begin
            stream_state <= STREAM_SEEK;
          end
        end
        default: begin
          stream_state <= STREAM_SEEK;
        end
      endcase
    end
  end

  // Expected position
  // The end of the lead rows is kept in a register, formed from the next position and lead
  // height, so that the row compare stays off the word checks.
  logic [11:0] expected_y_step;
  logic        expected_y_steps;
  logic [11:0] lead_rows_next;

  assign expected_y_step  = expected_y + 12'd1;
  assign expected_y_steps = row_take && (expected_band == stream_last_band);
  assign lead_rows_next   = pair_now ? ((start_height_stripes > 8'd8) ? 12'd128 : {start_height_stripes, 4'd0})
                                     : stream_lead_rows;

  always_ff @(posedge clk) begin
    if (stream_open) begin
      lead_done <= (open_height == 8'd0);
    end
    else if (expected_y_steps) begin
      lead_done <= (expected_y_step >= lead_rows_next);
    end
    else begin
      lead_done <= (expected_y >= lead_rows_next);
    end
  end

  always_ff @(posedge clk) begin
    if (stream_open) begin
      expected_y <= '0;
      expected_band <= '0;
    end
    else if (row_take) begin
      expected_band <= (expected_band == stream_last_band) ? 2'd0 : expected_band + 2'd1;
      expected_y <= expected_y_steps ? expected_y_step : expected_y;
    end
  end

  // Geometry, from the pixel frame once it is known
  always_ff @(posedge clk) begin
    if (stream_open) begin
      stream_parity         <= open_parity;
      stream_display        <= prev_head_display;
      stream_width_tiles    <= {open_width, 2'b00};
      stream_height_stripes <= open_height;
      stream_last_band      <= (open_width[3:0] != 4'd0) ? open_width[5:4] : open_width[5:4] - 2'd1;
      stream_lead_rows      <= (open_height > 8'd8) ? 12'd128 : {open_height, 4'd0};
      stream_rows           <= {open_height, 4'd0};
    end
    else if (pair_now) begin
      stream_width_tiles    <= start_width_tiles;
      stream_height_stripes <= start_height_stripes;
      stream_last_band      <= (pair_width[3:0] != 4'd0) ? pair_width[5:4] : pair_width[5:4] - 2'd1;
      stream_lead_rows      <= (start_height_stripes > 8'd8) ? 12'd128 : {start_height_stripes, 4'd0};
      stream_rows           <= {start_height_stripes, 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (stream_open) begin
      stream_start_fresh <= start_pending && start_fresh;
    end
    else if (pair_now) begin
      stream_start_fresh <= start_fresh;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_open) begin
      stream_fresh  <= start_pending && (start_fresh || prev_head_display != start_display);
      stream_failed <= 1'b0;
    end
    else begin
      if (pair_now && pair_fresh) begin
        stream_fresh <= 1'b1;
      end
      if (stream_paired && !stream_fresh && (head_fails || short_now)) begin
        stream_failed <= 1'b1;
      end
    end
  end

  // ERRORS
  // Seek drops count one each, a display mismatch once, a paired frame's first failing word once,
  // and every wrong kind in a frame fresh from its start.
  logic display_error;
  logic fail_error;

  assign display_error = (stream_open && start_pending && prev_head_display != start_display)
                      || (pair_now && pair_mismatch);
  assign fail_error    = stream_paired && (head_fails || short_now)
                      && (stream_fresh || !stream_failed)
                      && (row_take || prefetch_drain || short_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_err_prev <= 1'b0;
    end
    else begin
      ev_err_prev <= seek_drop || display_error || fail_error;
    end
  end

  // COMPARE
  // Read the previous hash in the tile event's cycle, then compare straight from the macro
  // output and write the new hash over it in the next cycle.
  logic        compare_buf;             // buffer of the stripe now compared
  logic        check_valid;
  logic        check_buf;
  logic [63:0] check_hash;
  logic [7:0]  check_tx;
  logic [7:0]  check_sy;
  logic [1:0]  check_display;
  logic [1:0]  check_band;
  logic        check_dirty;
  logic        check_fresh;
  logic        check_band_last;
  logic        check_stripe_last;
  logic        check_frame_last;
  logic [15:0] check_frame;
  logic [63:0] previous_hash;
  logic [63:0] memory_rdata [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      compare_buf <= 1'b0;
    end
    else begin
      check_valid <= tile_valid;
      if (tile_valid && tile_stripe_last) begin
        compare_buf <= !compare_buf;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_valid) begin
      check_buf         <= compare_buf;
      check_hash        <= tile_hash;
      check_tx          <= tile_tx;
      check_sy          <= tile_sy;
      check_display     <= tile_display;
      check_band        <= tile_band;
      check_dirty       <= tile_dirty;
      check_fresh       <= tile_fresh || buffer_misaligned[compare_buf];
      check_band_last   <= tile_band_last;
      check_stripe_last <= tile_stripe_last;
      check_frame_last  <= tile_frame_last;
      check_frame       <= tile_frame;
    end
  end

  assign previous_hash = memory_rdata[check_buf];

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end
    else begin
      cmp_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      cmp_held        <= check_fresh || (check_dirty && (check_hash != previous_hash));
      cmp_key         <= check_hash[49:0];
      cmp_tx          <= check_tx;
      cmp_sy          <= check_sy;
      cmp_display     <= check_display;
      cmp_band        <= check_band;
      cmp_buf         <= check_buf;
      cmp_band_last   <= check_band_last;
      cmp_stripe_last <= check_stripe_last;
      cmp_frame_last  <= check_frame_last;
      cmp_frame       <= check_frame;
      cmp_fresh       <= check_fresh;
    end
  end

  // BUFFER STATES
  // A fresh stripe of a frame that the pixel side does not know as fresh still passes through
  // its buffer, so its compare waits for the release of the stripe two before. Such stripes can
  // be taken long before their buffer is free, and are counted until it is.
  logic [1:0] owed_grant;
  logic       owe;

  assign owe = stripe_filled && stripe_fresh && !stream_start_fresh;

  for (genvar b = 0; b < 2; b++) begin : g_owed
    assign owed_grant[b] = buffer_state[b] == BUFFER_FREE && owed[b] != 8'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      owed[0] <= '0;
      owed[1] <= '0;
    end
    else begin
      for (int b = 0; b < 2; b++) begin
        if ((stripe_filled && !stripe_fresh && (prefetch_buf == 1'(b))) || owed_grant[b]) begin
          buffer_state[b] <= BUFFER_READY;
        end
        else if (tile_valid && tile_stripe_last && (compare_buf == 1'(b))) begin
          buffer_state[b] <= BUFFER_HELD;
        end
        else if (buf_release_valid && (buf_release_buf == 1'(b)) && (buffer_state[b] == BUFFER_HELD)) begin
          buffer_state[b] <= BUFFER_FREE;
        end
        if (owe && (prefetch_buf == 1'(b)) && !owed_grant[b]) begin
          owed[b] <= owed[b] + 8'd1;
        end
        else if (owed_grant[b] && !(owe && (prefetch_buf == 1'(b)))) begin
          owed[b] <= owed[b] - 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (owed_grant[b]) begin
        buffer_misaligned[b] <= 1'b1;
      end
      else if (stripe_filled && !stripe_fresh && prefetch_buf == 1'(b)) begin
        buffer_misaligned[b] <= 1'b0;
      end
    end
  end

  // KEY READS
  // The compare takes both macros' cycles, so a key read waits for a free cycle.
  logic key_fire;
  logic key_read_valid;
  logic key_read_buf;

  assign key_req_ready = !rst && !tile_valid && !check_valid;
  assign key_fire      = key_req_valid && key_req_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_read_valid <= 1'b0;
      key_rsp_valid  <= 1'b0;
    end
    else begin
      key_read_valid <= key_fire;
      key_rsp_valid  <= key_read_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_read_buf <= key_req_buf;
    if (key_read_valid) begin
      key_rsp_key <= memory_rdata[key_read_buf][49:0];
    end
  end

  // PING-PONG MACROS
  // Priority on each port: compare read and write, then key reads, then prefetch writes.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    logic       compare_read;
    logic       compare_write;
    logic       key_read;
    logic       fill_write;
    logic [7:0] address;

    assign compare_read  = tile_valid && (compare_buf == 1'(b));
    assign compare_write = check_valid && (check_buf == 1'(b));
    assign key_read      = key_fire && (key_req_buf == 1'(b));
    assign fill_write    = prefetch_write && (prefetch_buf == 1'(b));
    assign port_taken[b] = compare_read || compare_write || key_read;

    always_comb begin
      if (compare_read) begin
        address = tile_tx;
      end
      else if (compare_write) begin
        address = check_tx;
      end
      else if (key_read) begin
        address = key_req_tx;
      end
      else begin
        address = prefetch_tx;
      end
    end

    tenc_sram_256x64 previous_hashes (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (port_taken[b] || fill_write),
      .we      (compare_write || fill_write),
      .addr    (address),
      .wdata   (compare_write ? check_hash : prev_head_hash),
      .rdata   (memory_rdata[b])
    );
  end

  // CURRENT HASH STREAM
  // A row word goes in with its event, a cycle after its band row's last beat, and a tile word a
  // cycle later than that after its own last beat. On a stripe's last row the band's row word
  // therefore goes ahead of the tile that ends on the same beat, and the two never meet.
  logic        hash_in_valid;
  logic [67:0] hash_in_word;
  logic [4:0]  hash_count;
  logic        hash_rst;

  assign hash_in_valid = tile_valid || row_valid;
  assign hash_in_word  = row_valid ? {1'b1, (row_y == 12'd0) && (row_band == 2'd0), row_display,
                                      18'd0, row_band, row_y, row_crc}
                                   : {2'b00, tile_display, tile_hash};

  // tuser and tdest leave the FIFO's reset bits, so no hash stream control output is unknown
  // after reset. The FIFO is reset a cycle ahead of the core, so m_hash_tvalid falls in the edge
  // in which the input readies do.
  assign hash_rst = rst || rst_request;

  tenc_fifo #(.WIDTH(68), .DEPTH(HASH_DEPTH), .CLEAR_BITS(4)) hash_fifo (
    .clk       (clk),
    .rst       (hash_rst),
    .in_valid  (hash_in_valid),
    .in_ready  (),
    .in_data   (hash_in_word),
    .out_valid (m_hash_tvalid),
    .out_ready (m_hash_tready),
    .out_data  ({m_hash_tuser, m_hash_tdest, m_hash_tdata}),
    .count     (hash_count)
  );

  // HOLD
  // Stall the pixels from row 14 of a stripe while its buffer is not ready, and while the hash
  // FIFO lacks room for the tiles already in flight. A stripe of a frame fresh from its start
  // needs no previous hashes, only the release of the stripe two before, whose keys its hashes
  // replace. A frame that ends before its first previous-hash word also stops there, so that the
  // next frame's words are never taken for it.
  logic last_rows;
  logic last_fresh;
  logic frame_end_rows;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_rows <= 1'b0;
      last_fresh <= 1'b0;
      frame_end_rows <= 1'b0;
    end
    else if (beat_valid) begin
      last_rows <= (beat_row_in_stripe >= 4'd14) && !((beat_row_in_stripe == 4'd15) && beat_row_last);
      last_fresh <= beat_fresh;
      frame_end_rows <= beat_sy == beat_height_stripes - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_hold <= 1'b0;
    end
    else begin
      cmp_hold <= (last_rows && !last_fresh && (buffer_state[compare_buf] != BUFFER_READY))
               || (last_rows && last_fresh && (buffer_state[compare_buf] == BUFFER_HELD))
               || (last_rows && frame_end_rows && start_pending)
               || (hash_count >= 5'(HASH_HOLD_LEVEL));
    end
  end

endmodule
