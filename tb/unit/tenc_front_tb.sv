// Unit testbench of the pixel input, hasher and previous-frame compare chained together.
`timescale 1ns/1ps
module tenc_front_tb;

  localparam logic [63:0] POLY64 = 64'h42F0E1EBA9EA3693;
  localparam logic [31:0] POLY32 = 32'h1EDC6F41;
  localparam int MAX_STRIPES = 8;
  localparam int MAX_TILES   = 68;

  // CLOCK, RESET, CONFIGURATION
  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_busy = 1'b0;
  logic scan_en = 1'b0;
  logic queue_hold = 1'b0;
  longint cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic             cfg_enable = 1'b1;
  logic [3:0][11:0] cfg_width;
  logic [3:0][11:0] cfg_height;
  logic [3:0]       cfg_disp_enable = 4'b1111;

  // PORTS
  logic [127:0] s_pix_tdata = '0;
  logic         s_pix_tvalid = 1'b0;
  logic         s_pix_tready;
  logic         s_pix_tlast = 1'b0;
  logic [1:0]   s_pix_tuser = '0;
  logic [1:0]   s_pix_tdest = '0;
  logic [63:0]  s_prev_tdata = '0;
  logic         s_prev_tvalid = 1'b0;
  logic         s_prev_tready;
  logic [1:0]   s_prev_tuser = '0;
  logic [1:0]   s_prev_tdest = '0;
  logic [63:0]  m_hash_tdata;
  logic         m_hash_tvalid;
  logic         m_hash_tready = 1'b1;
  logic [1:0]   m_hash_tuser;
  logic [1:0]   m_hash_tdest;

  // UNIT WIRING
  logic             ev_err_sync;
  logic             ev_err_frame;
  logic             ev_err_prev;
  logic             status_wait_sof;
  logic [3:0][15:0] frame_count;
  logic             hash_hold;
  logic             cmp_hold;
  logic             scroll_hold = 1'b0;
  logic [3:0]       latest_known;
  logic [3:0][5:0]  latest_width;
  logic [3:0][7:0]  latest_height;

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

  logic         tile_valid;
  logic [63:0]  tile_hash;
  logic [7:0]   tile_tx;
  logic [7:0]   tile_sy;
  logic [1:0]   tile_display;
  logic [1:0]   tile_band;
  logic         tile_dirty;
  logic         tile_fresh;
  logic         tile_band_last;
  logic         tile_stripe_last;
  logic         tile_frame_last;
  logic [15:0]  tile_frame;

  logic         row_valid;
  logic [31:0]  row_crc;
  logic [1:0]   row_display;
  logic [1:0]   row_band;
  logic [11:0]  row_y;
  logic [3:0]   row_in_stripe;
  logic [7:0]   row_sy;
  logic         row_fresh;
  logic         row_frame_last_band_row;

  logic         cmp_valid;
  logic         cmp_held;
  logic [49:0]  cmp_key;
  logic [7:0]   cmp_tx;
  logic [7:0]   cmp_sy;
  logic [1:0]   cmp_display;
  logic [1:0]   cmp_band;
  logic         cmp_buf;
  logic         cmp_band_last;
  logic         cmp_stripe_last;
  logic         cmp_frame_last;
  logic [15:0]  cmp_frame;
  logic         cmp_fresh;

  logic         key_req_valid = 1'b0;
  logic         key_req_ready;
  logic         key_req_buf = 1'b0;
  logic [7:0]   key_req_tx = '0;
  logic         key_rsp_valid;
  logic [49:0]  key_rsp_key;
  logic         buf_release_valid = 1'b0;
  logic         buf_release_buf = 1'b0;

  // The scroll index takes every row word at once and never holds a parity.
  logic         word_valid;
  logic         word_ready = 1'b1;
  logic [31:0]  word_crc;
  logic [11:0]  word_y;
  logic [1:0]   word_band;
  logic         word_parity;
  logic         open_valid;
  logic         open_parity;
  logic [1:0]   open_display;
  logic         open_fresh;
  logic         lead_over_valid;
  logic         drop_valid;
  logic         end_valid;
  logic [1:0]   parity_free = 2'b11;
  logic [3:0]   background_ready = 4'b1111;
  logic         frame_parity;

  tenc_pixel_in pixel_in (.*);
  tenc_hasher hasher (.*);
  tenc_prev_compare prev_compare (.*);

  // CHECK BOOKKEEPING
  string group_name [10] = '{"tile", "row", "compare", "hash", "key", "latency", "ready", "errors", "throughput", "count"};
  int    group_pass [10];
  int    group_fail [10];
  int    bad_input;                     // 1 pixel bit flipped, 2 gap in the throughput phase, 3 extra junk beat

  task automatic check(input int group, input bit ok, input string what);
    if (ok) begin
      group_pass[group]++;
    end
    else begin
      group_fail[group]++;
      if (group_fail[group] <= 3) begin
        $display("FAIL %s: %s at cycle %0d", group_name[group], what, cycle);
      end
    end
  endtask

  // BIT-SERIAL REFERENCES
  function automatic logic [63:0] serial64(input logic [63:0] start, input logic [127:0] beat);
    logic [63:0] s;
    s = start;
    for (int i = 127; i >= 0; i--) begin
      s = s[63] ^ beat[i] ? (s << 1) ^ POLY64 : s << 1;
    end
    return s;
  endfunction

  function automatic logic [31:0] serial32(input logic [31:0] start, input logic [127:0] beat);
    logic [31:0] s;
    s = start;
    for (int i = 127; i >= 0; i--) begin
      s = s[31] ^ beat[i] ? (s << 1) ^ POLY32 : s << 1;
    end
    return s;
  endfunction

  // Beat content of a tile version; an unchanged version repeats the tile exactly
  function automatic logic [127:0] content(input int display, input int sy, input int tx, input int version,
                                           input int row, input int k);
    logic [31:0]  s;
    logic [127:0] value;
    s = 32'(version) ^ (32'(display) << 28) ^ (32'(sy) << 20) ^ (32'(tx) << 8) ^ (32'(row) << 2) ^ 32'(k);
    for (int w = 0; w < 4; w++) begin
      s = s * 32'h9E3779B1 + 32'h7F4A7C15;
      s = s ^ (s >> 13);
      value[32*w +: 32] = s;
    end
    return value;
  endfunction

  // STIMULUS AND EXPECTED EVENTS
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [1:0]   user;
    logic [1:0]   dest;
    logic [1:0]   phase;
  } pixel_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic [1:0]  dest;
  } prev_word_t;

  typedef struct packed {
    logic [63:0] data;
    logic [1:0]  user;
    logic [1:0]  dest;
  } hash_word_t;

  typedef struct packed {
    logic [63:0] hash;
    logic [7:0]  tx;
    logic [7:0]  sy;
    logic [1:0]  display;
    logic [1:0]  band;
    logic        dirty;
    logic        fresh;
    logic        band_last;
    logic        stripe_last;
    logic        frame_last;
    logic [15:0] frame;
    logic        held;
    logic        compare_fresh;
  } tile_expect_t;

  typedef struct packed {
    logic [31:0] crc;
    logic [1:0]  display;
    logic [1:0]  band;
    logic [11:0] y;
    logic        fresh;
    logic        frame_last;
  } row_expect_t;

  typedef struct packed {
    logic        is_release;
    logic        buffer;
    logic [7:0]  tx;
    logic [49:0] key;
  } queue_op_t;

  pixel_beat_t  pixel_queue [$];
  prev_word_t   prev_queue [$];
  tile_expect_t tile_expect [$];
  tile_expect_t compare_expect [$];
  hash_word_t   hash_expect [$];
  row_expect_t  row_expect [$];
  queue_op_t    queue_ops [$];

  int          version [4][MAX_STRIPES][MAX_TILES];
  logic [63:0] last_hashes [4][MAX_STRIPES][MAX_TILES];
  int          last_width [4];
  int          last_height [4];
  bit          completed [4];
  int          frames_done [4];
  int          expect_err_sync;
  int          expect_err_frame;
  int          expect_err_prev;
  int          beats_built;
  int          cases [4];             // held, dirty and unchanged, clean and changed, fresh

  task automatic junk_beats(input int count);
    pixel_beat_t beat;
    for (int n = 0; n < count; n++) begin
      beat = '{data: {$urandom, $urandom, $urandom, $urandom}, last: 1'b0, user: 2'b00, dest: 2'd0, phase: 2'd0};
      pixel_queue.push_back(beat);
    end
    expect_err_sync += count;
  endtask

  // A row word with any CRC, since the compare checks only its kind, row and band
  task automatic push_row_word(input int dest, input int y, input int bands);
    prev_word_t word;
    for (int b = 0; b < bands; b++) begin
      word = '{data: {18'd0, 2'(b), 12'(y), 32'($urandom)}, user: {1'b1, (y == 0) && (b == 0)}, dest: 2'(dest)};
      prev_queue.push_back(word);
    end
  endtask

  // fault 1: the frame's s_prev words stop before its last stripe's tile words, so the next frame's
  // first word comes early. fault 2: a lead row word names the wrong row.
  task automatic build_frame(input int display, input int width, input int height, input bit processed,
                             input bit misaligned, input int junk_prev, input bit sync_errors, input int phase,
                             input int fault);
    int           beats_per_row;
    int           tiles;
    int           stripes;
    bit           fresh;
    bit           dirty [MAX_STRIPES][MAX_TILES];
    int           dirty_spot [MAX_STRIPES][MAX_TILES];
    logic [63:0]  previous [MAX_STRIPES][MAX_TILES];
    logic [63:0]  tile_state [MAX_TILES];
    logic [31:0]  band_state;
    logic [127:0] data;
    pixel_beat_t  beat;
    prev_word_t   word;
    tile_expect_t tile;
    row_expect_t  row;
    int           sy;
    int           tx;
    int           r;
    int           k;

    beats_per_row = width / 4;
    tiles = width / 16;
    stripes = height / 16;
    fresh = !completed[display];

    // Tile versions, dirty flags and the previous hashes sent on s_prev
    for (int s = 0; s < stripes; s++) begin
      for (int t = 0; t < tiles; t++) begin
        if (fresh || ($urandom % 3 == 0)) begin
          version[display][s][t] = $urandom;
        end
        dirty[s][t] = ($urandom % 2 == 0);
        dirty_spot[s][t] = $urandom % 64;
        if (completed[display] && (last_width[display] == width) && (last_height[display] == height)) begin
          previous[s][t] = last_hashes[display][s][t];
        end
        else begin
          previous[s][t] = {$urandom, $urandom};
        end
      end
    end

    // Rows 0 to 127 first, then each stripe's tile words and the rows 128 below it
    if (processed) begin
      for (int n = 0; n < junk_prev; n++) begin
        word = '{data: {$urandom, $urandom}, user: 2'b00, dest: 2'(display)};
        prev_queue.push_back(word);
      end
      expect_err_prev += junk_prev + int'(misaligned) + int'(fault != 0);
      for (int y = 0; y < height && y < 128; y++) begin
        push_row_word(display ^ int'(misaligned), (fault == 2 && y == 37) ? y + 1 : y, (width + 1023) / 1024);
      end
      for (int s = 0; s < stripes; s++) begin
        if (fault == 1 && s == stripes - 1) begin
          break;
        end
        for (int t = 0; t < tiles; t++) begin
          word = '{data: previous[s][t], user: 2'b00, dest: 2'(misaligned ? display ^ 1 : display)};
          prev_queue.push_back(word);
        end
        for (int y = 16 * s + 128; y < height && y < 16 * s + 144; y++) begin
          push_row_word(display ^ int'(misaligned), y, (width + 1023) / 1024);
        end
      end
    end
    if (sync_errors) begin
      expect_err_sync += 3;
    end

    // Beats in raster order, with the reference CRCs beside them
    for (int y = 0; y < height; y++) begin
      for (int x = 0; x < beats_per_row; x++) begin
        sy = y / 16;
        tx = x / 4;
        r = y % 16;
        k = x % 4;
        data = content(display, sy, tx, version[display][sy][tx], r, k);
        beat.data = data;
        beat.dest = 2'(display);
        beat.phase = 2'(phase);
        beat.user[0] = ((x == 0) && (y == 0)) || (sync_errors && (y == 5) && (x == 3));
        beat.user[1] = dirty[sy][tx] && (dirty_spot[sy][tx] == 4*r + k);
        beat.last = (x == beats_per_row - 1) ^ (sync_errors && (y == 7) && ((x == 2) || (x == beats_per_row - 1)));
        pixel_queue.push_back(beat);
        beats_built++;
        if (!processed) begin
          continue;
        end

        if ((r == 0) && (k == 0)) begin
          tile_state[tx] = '1;
        end
        tile_state[tx] = serial64(tile_state[tx], data);
        if (x % 256 == 0) begin
          band_state = '1;
        end
        band_state = serial32(band_state, data);

        if ((x % 256 == 255) || (x == beats_per_row - 1)) begin
          row = '{crc: band_state, display: 2'(display), band: 2'(x / 256), y: 12'(y), fresh: fresh,
                  frame_last: (y == height - 1) && (x == beats_per_row - 1)};
          row_expect.push_back(row);
          hash_expect.push_back('{data: {18'd0, 2'(x / 256), 12'(y), band_state},
                                  user: {1'b1, (y == 0) && (x / 256 == 0)}, dest: 2'(display)});
        end

        if ((r == 15) && (k == 3)) begin
          tile.hash = tile_state[tx];
          tile.tx = 8'(tx);
          tile.sy = 8'(sy);
          tile.display = 2'(display);
          tile.band = 2'(tx / 64);
          tile.dirty = dirty[sy][tx];
          tile.fresh = fresh;
          tile.band_last = (tx % 64 == 63) || (tx == tiles - 1);
          tile.stripe_last = (tx == tiles - 1);
          tile.frame_last = (tx == tiles - 1) && (sy == stripes - 1);
          tile.frame = 16'(frames_done[display]);
          tile.compare_fresh = fresh || misaligned || (fault == 2) || (fault == 1 && sy == stripes - 1);
          tile.held = tile.compare_fresh || (dirty[sy][tx] && (tile_state[tx] != previous[sy][tx]));
          cases[0] += int'(tile.held && !tile.compare_fresh);
          cases[1] += int'(!tile.compare_fresh && dirty[sy][tx] && (tile_state[tx] == previous[sy][tx]));
          cases[2] += int'(!tile.compare_fresh && !dirty[sy][tx] && (tile_state[tx] != previous[sy][tx]));
          cases[3] += int'(tile.compare_fresh);
          tile_expect.push_back(tile);
          compare_expect.push_back(tile);
          hash_expect.push_back('{data: tile.hash, user: 2'b00, dest: 2'(display)});
          last_hashes[display][sy][tx] = tile_state[tx];
        end
      end
    end

    if (processed) begin
      completed[display] = 1'b1;
      frames_done[display]++;
      last_width[display] = width;
      last_height[display] = height;
    end
    else if (cfg_enable) begin
      expect_err_frame++;
    end
  endtask

  // FRAME PLANS
  // The sequence queues frames and one task builds them, so build_frame has a single caller.
  typedef struct {
    int display;
    int width;
    int height;
    bit processed;
    bit misaligned;
    int junk_prev;
    bit sync_errors;
    int phase;
    int fault;
  } frame_plan_t;

  frame_plan_t plans [$];

  function automatic void plan(input int display, input int width, input int height, input bit processed,
                               input bit misaligned, input int junk_prev, input bit sync_errors, input int phase);
    frame_plan_t entry;
    entry = '{display, width, height, processed, misaligned, junk_prev, sync_errors, phase, 0};
    plans.push_back(entry);
  endfunction

  function automatic void plan_fault(input int display, input int width, input int height, input int fault);
    frame_plan_t entry;
    entry = '{display, width, height, 1'b1, 1'b0, 0, 1'b0, 1, fault};
    plans.push_back(entry);
  endfunction

  task automatic build_plans();
    frame_plan_t entry;
    while (plans.size() > 0) begin
      entry = plans.pop_front();
      build_frame(entry.display, entry.width, entry.height, entry.processed, entry.misaligned,
                  entry.junk_prev, entry.sync_errors, entry.phase, entry.fault);
    end
  endtask

  // PIXEL DRIVER
  bit     pixel_gaps;
  bit     pixel_taken;
  int     phase_beats;
  longint phase_first;
  longint phase_last;
  int     sent_beats;
  bit     gap_done;

  always @(negedge clk) begin
    if (!s_pix_tvalid || pixel_taken) begin
      if ((pixel_queue.size() > 0) && !(pixel_gaps && ($urandom % 5 == 0))
          && !((bad_input == 2) && (phase_beats == 5000) && !gap_done)) begin
        s_pix_tvalid = 1'b1;
        s_pix_tdata = pixel_queue[0].data;
        s_pix_tlast = pixel_queue[0].last;
        s_pix_tuser = pixel_queue[0].user;
        s_pix_tdest = pixel_queue[0].dest;
        if ((bad_input == 1) && (sent_beats == 3500)) begin
          s_pix_tdata[5] = !s_pix_tdata[5];
        end
      end
      else begin
        gap_done = (phase_beats == 5000);
        s_pix_tvalid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    pixel_taken = s_pix_tvalid && s_pix_tready;
    if (pixel_taken && (pixel_queue.size() > 0)) begin
      if (pixel_queue[0].phase == 2'd2) begin
        if (phase_beats == 0) begin
          phase_first = cycle;
        end
        phase_last = cycle;
        phase_beats++;
      end
      void'(pixel_queue.pop_front());
      sent_beats++;
    end
  end

  // PREVIOUS HASH DRIVER
  bit prev_gaps;
  bit prev_taken;

  always @(negedge clk) begin
    if (!s_prev_tvalid || prev_taken) begin
      if ((prev_queue.size() > 0) && !(prev_gaps && ($urandom % 3 == 0))) begin
        s_prev_tvalid = 1'b1;
        s_prev_tdata = prev_queue[0].data;
        s_prev_tuser = prev_queue[0].user;
        s_prev_tdest = prev_queue[0].dest;
      end
      else begin
        s_prev_tvalid = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    prev_taken = s_prev_tvalid && s_prev_tready;
    if (prev_taken && (prev_queue.size() > 0)) begin
      void'(prev_queue.pop_front());
    end
  end

  // HASH STREAM
  bit hash_gaps;

  always @(negedge clk) begin
    m_hash_tready = !(hash_gaps && ($urandom % 4 != 0));
  end

  always @(posedge clk) begin
    hash_word_t want;
    if (m_hash_tvalid && m_hash_tready && !rst) begin
      if (hash_expect.size() == 0) begin
        check(3, 1'b0, "unexpected hash word");
      end
      else begin
        want = hash_expect.pop_front();
        check(3, (m_hash_tdata == want.data) && (m_hash_tuser == want.user) && (m_hash_tdest == want.dest),
              $sformatf("hash word %016h user %0d want %016h user %0d", m_hash_tdata, m_hash_tuser, want.data, want.user));
      end
    end
  end

  // TILE AND ROW EVENTS
  logic [1:0] tile_due;
  logic       row_due;
  logic [1:0] write_due;                // accumulator write of a finished segment, two cycles on
  logic [1:0] compare_due;
  int         write_meets_read;

  always @(posedge clk) begin
    tile_expect_t want;
    row_expect_t  row;
    if (rst) begin
      tile_due = '0;
      row_due = 1'b0;
      write_due = '0;
      compare_due = '0;
    end
    else begin
      // A tile event two cycles after its last beat, a row event one cycle after its last beat
      check(5, tile_valid == tile_due[1], "tile event latency");
      check(5, row_valid == row_due, "row event latency");
      check(5, cmp_valid == compare_due[1], "compare event latency");
      compare_due = {compare_due[0], tile_valid};
      write_meets_read += int'(write_due[1] && beat_valid && beat_seg_first && (beat_row_in_stripe != 4'd0));
      write_due = {write_due[0], beat_valid && beat_seg_last && (beat_row_in_stripe != 4'd15)};
      tile_due = {tile_due[0], beat_valid && beat_seg_last && (beat_row_in_stripe == 4'd15)};
      row_due = beat_valid && beat_band_row_last;
    end

    if (tile_valid && !rst) begin
      if (tile_expect.size() == 0) begin
        check(0, 1'b0, "unexpected tile event");
      end
      else begin
        want = tile_expect.pop_front();
        check(0, tile_hash == want.hash, $sformatf("tile %0d,%0d hash %016h want %016h", want.sy, want.tx, tile_hash, want.hash));
        check(0, {tile_tx, tile_sy, tile_display, tile_band} == {want.tx, want.sy, want.display, want.band}, "tile position");
        check(0, {tile_dirty, tile_fresh, tile_band_last, tile_stripe_last, tile_frame_last}
                 == {want.dirty, want.fresh, want.band_last, want.stripe_last, want.frame_last}, "tile flags");
        check(0, tile_frame == want.frame, "tile frame");
      end
    end

    if (row_valid && !rst) begin
      if (row_expect.size() == 0) begin
        check(1, 1'b0, "unexpected row event");
      end
      else begin
        row = row_expect.pop_front();
        check(1, row_crc == row.crc, $sformatf("row %0d band %0d crc %08h want %08h", row.y, row.band, row_crc, row.crc));
        check(1, {row_display, row_band, row_y, row_in_stripe, row_sy} == {row.display, row.band, row.y, row.y[3:0], row.y[11:4]},
              "row position");
        check(1, {row_fresh, row_frame_last_band_row} == {row.fresh, row.frame_last}, "row frame fields");
      end
    end
  end

  // COMPARE EVENTS AND THE QUEUE'S SIDE
  int     release_delay_max;
  int     release_wait;
  int     keys_outstanding;
  longint key_due [$];
  logic [49:0] key_want [$];
  bit     key_taken;
  int     hold_cycles;

  always @(posedge clk) begin
    tile_expect_t want;
    queue_op_t    op;
    if (cmp_valid && !rst) begin
      if (compare_expect.size() == 0) begin
        check(2, 1'b0, "unexpected compare event");
      end
      else begin
        want = compare_expect.pop_front();
        check(2, cmp_held == want.held, $sformatf("tile %0d,%0d held %0d want %0d", want.sy, want.tx, cmp_held, want.held));
        check(2, cmp_key == want.hash[49:0], "compare key");
        check(2, {cmp_tx, cmp_sy, cmp_display, cmp_band} == {want.tx, want.sy, want.display, want.band}, "compare position");
        check(2, {cmp_band_last, cmp_stripe_last, cmp_frame_last, cmp_fresh, cmp_frame}
                 == {want.band_last, want.stripe_last, want.frame_last, want.compare_fresh, want.frame}, "compare flags");
        if (cmp_held) begin
          op = '{is_release: 1'b0, buffer: cmp_buf, tx: cmp_tx, key: want.hash[49:0]};
          queue_ops.push_back(op);
        end
        if (cmp_stripe_last) begin
          op = '{is_release: 1'b1, buffer: cmp_buf, tx: '0, key: '0};
          queue_ops.push_back(op);
        end
      end
    end

    // Key responses exactly two cycles after the handshake
    key_taken = key_req_valid && key_req_ready && !rst;
    if (rst) begin
      // nothing is due across a reset
    end
    else if ((key_due.size() > 0) && (key_due[0] == cycle)) begin
      check(4, key_rsp_valid && (key_rsp_key == key_want[0]), $sformatf("key %013h want %013h", key_rsp_key, key_want[0]));
      void'(key_due.pop_front());
      void'(key_want.pop_front());
      keys_outstanding--;
    end
    else begin
      check(4, !key_rsp_valid, "key response without a request");
    end
    if (key_taken) begin
      key_due.push_back(cycle + 2);
      key_want.push_back(queue_ops[0].key);
      keys_outstanding++;
      void'(queue_ops.pop_front());
    end
    if (buf_release_valid && (queue_ops.size() > 0)) begin
      void'(queue_ops.pop_front());
    end
    if (cmp_hold) begin
      hold_cycles++;
    end
  end

  always @(negedge clk) begin
    buf_release_valid = 1'b0;
    if (!key_req_valid || key_taken) begin
      key_req_valid = 1'b0;
      if ((queue_ops.size() > 0) && !queue_ops[0].is_release && ($urandom % 3 != 0)) begin
        key_req_valid = 1'b1;
        key_req_buf = queue_ops[0].buffer;
        key_req_tx = queue_ops[0].tx;
      end
    end
    if ((queue_ops.size() > 0) && queue_ops[0].is_release && !key_req_valid && (keys_outstanding == 0)) begin
      if (release_wait < 0) begin
        release_wait = (release_delay_max > 0) ? $urandom % release_delay_max : 0;
      end
      if (release_wait == 0) begin
        buf_release_valid = 1'b1;
        buf_release_buf = queue_ops[0].buffer;
      end
      release_wait--;
    end
  end

  // ERROR EVENTS AND READY
  int err_sync;
  int err_frame;
  int err_prev;
  bit held_back;

  always @(posedge clk) begin
    err_sync += int'(ev_err_sync);
    err_frame += int'(ev_err_frame);
    err_prev += int'(ev_err_prev);
    // Ready is a flop, so it falls in the cycle after reset or init starts
    if (held_back) begin
      check(6, !s_pix_tready && !s_prev_tready, "ready during reset or init");
    end
    held_back = rst || init_busy;
  end

  // CORE RESET IN MID-TRAFFIC
  // Everything in flight is dropped, and the next frame of every display is fresh again.
  task automatic core_reset();
    @(negedge clk);
    rst = 1'b1;
    pixel_queue.delete();
    prev_queue.delete();
    tile_expect.delete();
    compare_expect.delete();
    hash_expect.delete();
    row_expect.delete();
    queue_ops.delete();
    key_due.delete();
    key_want.delete();
    keys_outstanding = 0;
    release_wait = -1;
    s_pix_tvalid = 1'b0;
    s_prev_tvalid = 1'b0;
    key_req_valid = 1'b0;
    buf_release_valid = 1'b0;
    for (int d = 0; d < 4; d++) begin
      completed[d] = 1'b0;
      frames_done[d] = 0;
    end
    repeat (8) @(negedge clk);
    rst = 1'b0;
    init_busy = 1'b1;
    repeat (4) @(negedge clk);
    init_busy = 1'b0;
  endtask

  // SEQUENCE
  // A frame start takes the configuration of the cycle before it.
  task automatic settle();
    repeat (2) @(negedge clk);
  endtask

  task automatic drain();
    while ((pixel_queue.size() > 0) || (queue_ops.size() > 0) || (tile_expect.size() > 0) || (hash_expect.size() > 0)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    @(negedge clk);
  endtask

  initial begin
    if (!$value$plusargs("bad_input=%d", bad_input)) begin
      bad_input = 0;
    end
    release_wait = -1;
    release_delay_max = 3;
    cfg_width = {12'd64, 12'd1088, 12'd128, 12'd64};
    cfg_height = {12'd64, 12'd64, 12'd64, 12'd64};
    cfg_width[3] = 12'd100;

    repeat (5) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    init_busy = 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    init_busy = 1'b0;

    // Sync errors, a bad geometry, fresh frames and dropped s_prev words
    junk_beats(5);
    plan(3, 64, 64, 1'b0, 1'b0, 0, 1'b0, 1);
    build_plans();
    drain();
    cfg_width[3] = 12'd64;
    cfg_disp_enable[3] = 1'b0;
    settle();
    plan(3, 64, 64, 1'b0, 1'b0, 0, 1'b0, 1);
    build_plans();
    drain();
    cfg_enable = 1'b0;
    settle();
    plan(0, 64, 64, 1'b0, 1'b0, 0, 1'b0, 1);
    build_plans();
    drain();
    cfg_enable = 1'b1;
    settle();
    plan(0, 64, 64, 1'b1, 1'b0, 2, 1'b0, 1);
    plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 1);
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b1, 1);
    plan(1, 128, 64, 1'b1, 1'b1, 0, 1'b0, 1);
    build_plans();
    junk_beats(3);
    if (bad_input == 3) begin
      junk_beats(1);
      expect_err_sync--;
    end
    plan(2, 1088, 64, 1'b1, 1'b0, 1, 1'b0, 1);
    build_plans();
    drain();

    // A frame sent short and a frame with a wrong row word, each followed by a good frame
    plan_fault(0, 64, 64, 1);
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 1);
    plan_fault(2, 1088, 64, 2);
    plan(2, 1088, 64, 1'b1, 1'b0, 0, 1'b0, 1);
    build_plans();
    drain();

    // Throughput across frame and display changes
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    plan(2, 1088, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    plan(2, 1088, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 2);
    build_plans();
    drain();

    // Stalls on every interface and late buffer releases
    pixel_gaps = 1'b1;
    prev_gaps = 1'b1;
    hash_gaps = 1'b1;
    release_delay_max = 900;
    hold_cycles = 0;
    for (int n = 0; n < 4; n++) begin
      plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 3);
      plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    end
    plan(2, 1088, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    build_plans();
    drain();

    // Core reset in the middle of a frame, then fresh frames again
    pixel_gaps = 1'b0;
    prev_gaps = 1'b0;
    hash_gaps = 1'b0;
    release_delay_max = 3;
    plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    build_plans();
    while (pixel_queue.size() > 1800) begin
      @(posedge clk);
    end
    core_reset();
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    plan(1, 128, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    plan(0, 64, 64, 1'b1, 1'b0, 0, 1'b0, 3);
    build_plans();
    drain();

    // REPORT
    check(7, err_sync == expect_err_sync, $sformatf("ERR_SYNC events %0d want %0d", err_sync, expect_err_sync));
    check(7, err_frame == expect_err_frame, $sformatf("ERR_FRAME events %0d want %0d", err_frame, expect_err_frame));
    check(7, err_prev == expect_err_prev, $sformatf("ERR_PREV events %0d want %0d", err_prev, expect_err_prev));
    check(8, phase_beats == int'(phase_last - phase_first + 1),
          $sformatf("%0d beats in %0d cycles", phase_beats, phase_last - phase_first + 1));
    check(8, hold_cycles > 0, "late releases never held the pixel input");
    check(9, write_meets_read > 0, "no accumulator write met a read");
    for (int d = 0; d < 4; d++) begin
      check(9, frame_count[d] == 16'(frames_done[d]), $sformatf("frame count %0d of display %0d", frame_count[d], d));
    end
    check(9, (tile_expect.size() == 0) && (row_expect.size() == 0) && (compare_expect.size() == 0)
             && (hash_expect.size() == 0) && (prev_queue.size() == 0), "events left over");
    $display("tiles: %0d held by a change, %0d dirty but unchanged, %0d changed but clean, %0d fresh",
             cases[0], cases[1], cases[2], cases[3]);
    $display("accumulator writes that met a read: %0d", write_meets_read);
    $display("error events: %0d ERR_SYNC, %0d ERR_FRAME, %0d ERR_PREV", err_sync, err_frame, err_prev);
    $display("front pixels per cycle %0.3f over %0d beats, %0d hold cycles in the stall phase",
             4.0 * phase_beats / real'(phase_last - phase_first + 1), phase_beats, hold_cycles);
    begin
      int passes;
      int failures;
      for (int g = 0; g < 10; g++) begin
        $display("group %-10s %0d passed, %0d failed", group_name[g], group_pass[g], group_fail[g]);
        passes += group_pass[g];
        failures += group_fail[g];
      end
      $display("%0d passed, %0d failed", passes, failures);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL timeout");
    for (int g = 0; g < 10; g++) begin
      $display("group %-10s %0d passed, %0d failed", group_name[g], group_pass[g], group_fail[g]);
    end
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
