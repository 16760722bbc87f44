// Unit testbench of the scroll detector: whole frames of beats, row events and row words, decisions checked.
`timescale 1ns/1ps
module tenc_scroll_tb #(
  parameter int CANDIDATES = 8
);

  localparam int HEIGHT = 2160;
  localparam int STRIPES = HEIGHT / 16;
  localparam int RANGE = 128;
  localparam int ROW_BEATS = 16;                // 64 pixels wide, one band
  localparam int LEAD = 128;
  localparam int FRAMES = 48;
  localparam logic [1:0] DISPLAY = 2'd1;

  // DUT
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        beat_valid = 1'b0;
  logic        beat_frame_first = 1'b0;
  logic        beat_fresh = 1'b0;
  logic [9:0]  beat_x = '0;
  logic [11:0] beat_y = '0;
  logic        beat_band_row_last = 1'b0;
  logic        row_valid = 1'b0;
  logic [31:0] row_crc = '0;
  logic [11:0] row_y = '0;
  logic        row_fresh = 1'b0;
  logic        row_last = 1'b0;
  logic        frame_parity = 1'b1;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [31:0] word_crc = '0;
  logic [11:0] word_y = '0;
  logic        word_parity = 1'b0;
  logic        open_valid = 1'b0;
  logic        open_parity = 1'b0;
  logic        open_fresh = 1'b0;
  logic        lead_over_valid = 1'b0;
  logic        drop_valid = 1'b0;
  logic        end_valid = 1'b0;
  logic [1:0]  parity_free;
  logic [3:0]  background_ready;
  logic        scroll_hold;
  logic        dec_valid;
  logic        dec_copy;
  logic [12:0] dec_offset;
  logic [1:0]  dec_display;
  logic [1:0]  dec_band;
  logic [7:0]  dec_sy;

  always #0.5 clk = ~clk;

  tenc_scroll #(
    .SCROLL_CANDIDATES (CANDIDATES)
  ) dut (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .beat_valid              (beat_valid),
    .beat_frame_first        (beat_frame_first),
    .beat_display            (DISPLAY),
    .beat_fresh              (beat_fresh),
    .beat_x                  (beat_x),
    .beat_y                  (beat_y),
    .beat_band               (2'd0),
    .beat_band_row_last      (beat_band_row_last),
    .beat_width_tiles        (8'd4),
    .beat_height_stripes     (8'(STRIPES)),
    .row_valid               (row_valid),
    .row_crc                 (row_crc),
    .row_display             (DISPLAY),
    .row_band                (2'd0),
    .row_y                   (row_y),
    .row_in_stripe           (row_y[3:0]),
    .row_sy                  (row_y[11:4]),
    .row_fresh               (row_fresh),
    .row_frame_last_band_row (row_last),
    .frame_parity            (frame_parity),
    .word_valid              (word_valid),
    .word_ready              (word_ready),
    .word_crc                (word_crc),
    .word_y                  (word_y),
    .word_band               (2'd0),
    .word_parity             (word_parity),
    .open_valid              (open_valid),
    .open_parity             (open_parity),
    .open_display            (DISPLAY),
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

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic logic [5:0] bucket_of(input logic [31:0] crc);
    return 6'((crc[11:0] * 60) >> 12);
  endfunction

  // FRAMES
  // rows[k] is pixel frame k. Its row words on the stream are those of frame k - 1.
  logic [31:0] rows [FRAMES][HEIGHT];
  bit          frame_fresh [FRAMES];             // fresh from its start: no words, never copies
  bit          frame_drop [FRAMES];              // preload dropped at the pixel frame start
  bit          frame_stale [FRAMES];             // stale entries planted before its preload
  bit          frame_gap [FRAMES];               // starts after a pause, with its preload complete
  bit          frame_preloaded [FRAMES];         // its words opened before its first beat
  int          frames_defined = 0;
  int          unique_crc = 32'h1000_0000;

  // Distinct values spread over the buckets as CRCs are
  function automatic logic [31:0] fresh_crc();
    logic [31:0] value;
    unique_crc = unique_crc + 1;
    value = 32'(unique_crc) * 32'h9E37_79B1;
    return value ^ (value >> 15);
  endfunction

  // PIXEL SIDE
  // The ready register follows the hold a cycle late as in the pixel input, and a row event
  // follows its band row's last beat by a cycle as in the hasher.
  logic tready = 1'b0;
  int   pixel_frame = -1;                        // frame whose beats are sent
  bit   pixel_active = 1'b0;
  int   pixel_x;
  int   pixel_y;
  int   frames_started = 0;
  int   beat_frame = 0;                          // frame of the beat on the bus
  int   stall_cycles [FRAMES];
  int   stall_late [FRAMES];                     // stalls after the frame's first stripe

  always @(posedge clk) begin
    tready <= !rst && !scroll_hold;
    if (pixel_active && !tready && !rst) begin
      stall_cycles[pixel_frame] <= stall_cycles[pixel_frame] + 1;
      if (pixel_y >= 16) stall_late[pixel_frame] <= stall_late[pixel_frame] + 1;
    end
  end

  always @(posedge clk) begin
    row_valid <= beat_valid && beat_band_row_last;
    if (beat_valid && beat_band_row_last) begin
      row_crc <= rows[beat_frame][beat_y];
      row_y <= beat_y;
      row_fresh <= frame_fresh[beat_frame];
      row_last <= beat_y == 12'(HEIGHT - 1);
    end
    if (beat_valid && beat_frame_first) begin
      frame_parity <= !frame_parity;
      frames_started <= frames_started + 1;
    end
    beat_valid <= 1'b0;
    if (pixel_active && tready) begin
      beat_valid <= 1'b1;
      beat_frame <= pixel_frame;
      beat_fresh <= frame_fresh[pixel_frame];
      beat_x <= 10'(pixel_x);
      beat_y <= 12'(pixel_y);
      beat_frame_first <= pixel_x == 0 && pixel_y == 0;
      beat_band_row_last <= pixel_x == ROW_BEATS - 1;
      if (pixel_x == ROW_BEATS - 1) begin
        pixel_x <= 0;
        pixel_y <= pixel_y + 1;
        if (pixel_y == HEIGHT - 1) pixel_active <= 1'b0;
      end else begin
        pixel_x <= pixel_x + 1;
      end
    end
  end


  // DECISIONS
  int decision_count [FRAMES];
  bit decided_copy [FRAMES][STRIPES];
  int decided_offset [FRAMES][STRIPES];
  int decided_frame = 0;
  int latency_min = 1000;
  int latency_max = 0;
  int event_cycle;

  always @(posedge clk) begin
    if (row_valid && row_y[3:0] == 4'd15) begin
      event_cycle <= cycle;
    end
  end

  always @(posedge clk) begin
    if (!rst && dec_valid) begin
      decided_copy[decided_frame][dec_sy] <= dec_copy;
      decided_offset[decided_frame][dec_sy] <= int'($signed(dec_offset));
      decision_count[decided_frame] <= decision_count[decided_frame] + 1;
      if (dec_sy == 8'(STRIPES - 1)) decided_frame <= decided_frame + 1;
      if (cycle - event_cycle < latency_min) latency_min <= cycle - event_cycle;
      if (cycle - event_cycle > latency_max) latency_max <= cycle - event_cycle;
      if (dec_display != DISPLAY || dec_band != 2'd0) begin
        errors <= errors + 1;
        $display("ERROR at cycle %0d: decision fields display %0d band %0d", cycle, dec_display, dec_band);
      end
    end
  end

  // STREAM SIDE
  // Frame k's row words are frame k - 1's rows. Once a frame's words are all sent, the next
  // frame's rows 0 to 127 go ahead of its pixels when the display's background is final and the
  // parity is free. The rest waits for the pixel frame. A fresh frame's words never reach the
  // detector, because the prefetcher drains them.
  int stream_frame = 0;

  // The stream side drives on the falling edge and sees each handshake at the next one.
  bit took = 1'b0;

  always @(posedge clk) took <= word_valid && word_ready;

  task automatic send_word(input logic [31:0] crc, input int y, input bit parity);
    @(negedge clk);
    word_valid = 1'b1;
    word_crc = crc;
    word_y = 12'(y);
    word_parity = parity;
    @(negedge clk);
    while (!took) @(negedge clk);
    word_valid = 1'b0;
  endtask

  task automatic stream_event(input int kind);
    @(negedge clk);
    if (kind == 0) open_valid = 1'b1;
    if (kind == 1) lead_over_valid = 1'b1;
    if (kind == 2) drop_valid = 1'b1;
    @(negedge clk);
    open_valid = 1'b0;
    lead_over_valid = 1'b0;
    drop_valid = 1'b0;
  endtask

  initial begin
    forever begin
      int  k;
      bit  parity;

      @(posedge clk);
      if (rst) continue;
      k = stream_frame;
      if (k >= frames_defined || k >= FRAMES) continue;
      parity = k[0];

      // opened ahead of the pixels, or at their start
      while (!(frames_started > k
               || (!frame_fresh[k] && frames_started == k && background_ready[DISPLAY] && parity_free[parity]))) begin
        @(posedge clk);
      end
      while (!parity_free[parity]) @(posedge clk);
      frame_preloaded[k] = frames_started == k;
      if (frame_stale[k]) plant_stale(k, parity);
      open_parity = parity;
      open_fresh = frame_fresh[k];
      stream_event(0);
      open_fresh = 1'b0;
      if (frame_fresh[k]) begin
        stream_event(1);
      end else begin
        for (int y = 0; y < LEAD; y++) begin
          send_word(k == 0 ? 32'(y) : rows[k-1][y], y, parity);
        end
        stream_event(1);
        while (frames_started <= k) @(posedge clk);
        if (frame_drop[k]) begin
          stream_event(2);
        end else begin
          for (int y = LEAD; y < HEIGHT; y++) begin
            send_word(k == 0 ? 32'(y) : rows[k-1][y], y, parity);
          end
        end
      end
      stream_frame = k + 1;
    end
  end

  // STALE ENTRIES
  // Rows of stripes 10 to 13 are new in frame k, and their buckets get valid-looking entries of
  // its parity placing each at offset +80. The frame's first write to a bucket must clear them,
  // or those stripes are copied from rows that do not agree.
  task automatic plant_stale(input int k, input bit parity);
    int used [64];
    foreach (used[a]) used[a] = 0;
    for (int y = 160; y < 224; y++) begin
      logic [63:0]  entry;
      logic [5:0]   address;
      int           slot;

      address = bucket_of(rows[k][y]);
      entry = {1'b1, rows[k][y], 12'(y + 80), 12'(y + 80), parity, 6'd0};
      if (used[address] < 4) begin
        slot = 12 + used[address];
        used[address]++;
        if (slot / 2 == 6) begin
          if (slot % 2 == 0) dut.bank.g_macro[6].memory.memory.mem[{2'd0, address}][63:0] = entry;
          else dut.bank.g_macro[6].memory.memory.mem[{2'd0, address}][127:64] = entry;
        end else begin
          if (slot % 2 == 0) dut.bank.g_macro[7].memory.memory.mem[{2'd0, address}][63:0] = entry;
          else dut.bank.g_macro[7].memory.memory.mem[{2'd0, address}][127:64] = entry;
        end
      end
    end
  endtask

  // EXPECTATION
  // Offsets at which all 16 rows of a stripe agree with the previous frame.
  function automatic bit agrees(int k, int s, int offset);
    if (offset == 0 || offset > RANGE || offset < -RANGE) return 0;
    for (int r = 0; r < 16; r++) begin
      int y;
      y = 16 * s + r;
      if (y + offset < 0 || y + offset >= HEIGHT) return 0;
      if (rows[k][y] != rows[k-1][y + offset]) return 0;
    end
    return 1;
  endfunction

  int offered;
  int found;
  int wrong = 0;
  int offered_total = 0;
  int found_total = 0;

  // exact: every agreeing stripe must be copied. A copy must always agree.
  task automatic check_frame(input int k, input string name, input bit exact, input bit no_copy);
    offered = 0;
    found = 0;
    if (decision_count[k] != STRIPES) begin
      errors++;
      $display("ERROR %s: %0d decisions for %0d band-stripes", name, decision_count[k], STRIPES);
    end
    for (int s = 0; s < STRIPES; s++) begin
      bit any;
      any = 0;
      for (int o = -RANGE; o <= RANGE && !no_copy && k > 0; o++) begin
        if (agrees(k, s, o)) any = 1;
      end
      if (any) offered++;
      if (decided_copy[k][s]) begin
        if (!any || !agrees(k, s, decided_offset[k][s])) begin
          errors++;
          wrong++;
          $display("ERROR %s: stripe %0d copied at offset %0d, which does not agree", name, s, decided_offset[k][s]);
        end else begin
          found++;
        end
      end else if (any && exact) begin
        errors++;
        $display("ERROR %s: stripe %0d not copied", name, s);
      end else if (any) begin
        $display("note %s: stripe %0d not copied", name, s);
      end
    end
    // Once a frame's first rows are in, s_prev runs ahead and the pixels never stop.
    if (stall_late[k] != 0) begin
      errors++;
      $display("ERROR %s: %0d stall cycles after the first stripe", name, stall_late[k]);
    end
    offered_total += offered;
    found_total += found;
    $display("%-34s found %4d of %4d offered, stall %4d cycles (%0d after stripe 0)%s", name, found, offered,
             stall_cycles[k], stall_late[k], frame_preloaded[k] ? ", preloaded" : "");
  endtask

  // CONTENTS
  task automatic distinct_page(input int k);
    for (int y = 0; y < HEIGHT; y++) rows[k][y] = fresh_crc();
  endtask

  // row y shows row y + offset of the frame before
  task automatic scroll_page(input int k, input int offset);
    for (int y = 0; y < HEIGHT; y++) begin
      if (y + offset >= 0 && y + offset < HEIGHT) rows[k][y] = rows[k-1][y + offset];
      else rows[k][y] = fresh_crc();
    end
  endtask

  // Text lines of `line` rows and `gap` blank rows at a pitch of line + gap, with a wider gap
  // every `paragraph` lines. Blank rows share one CRC.
  localparam logic [31:0] BLANK = 32'hB1A4_0000;

  task automatic text_page(input int k, input int line, input int gap, input int paragraph, input int wide);
    int y;
    int lines;
    y = 0;
    lines = 0;
    while (y < HEIGHT) begin
      for (int r = 0; r < line && y < HEIGHT; r++) rows[k][y++] = fresh_crc();
      lines++;
      for (int r = 0; r < ((paragraph > 0 && lines % paragraph == 0) ? wide : gap) && y < HEIGHT; r++) begin
        rows[k][y++] = BLANK;
      end
    end
  endtask

  // SEQUENCE
  string names [FRAMES];
  bit    exact [FRAMES];
  bit    none [FRAMES];
  int    frame_count = 0;

  task automatic define(input string name, input bit exact_frame, input bit no_copy);
    names[frame_count] = name;
    exact[frame_count] = exact_frame;
    none[frame_count] = no_copy;
    frame_count++;
    frames_defined = frame_count;
  endtask

  // A frame with a gap starts after a pause, so that its rows 0 to 127 are all in ahead of it.
  task automatic run_frame(input int k);
    while (frames_defined <= k) @(posedge clk);
    while (pixel_active) @(posedge clk);
    if (frame_gap[k]) repeat (700) @(posedge clk);
    pixel_frame = k;
    pixel_x = 0;
    pixel_y = 0;
    pixel_active = 1'b1;
    @(posedge clk);
  endtask

  task automatic next_frame(input string name, input bit exact_frame, input bit gap);
    frame_gap[frame_count] = gap;
    define(name, exact_frame, 0);
    run_frame(frame_count - 1);
  endtask

  int offsets [9] = '{1, 16, 48, 128, -1, -16, -48, -128, 129};

  // A frame takes about 35,000 cycles, so a run far beyond that has stalled.
  initial begin
    repeat (3_000_000) @(posedge clk);
    $display("FAIL candidates %0d: stalled in frame %0d, row %0d, stream frame %0d, word %0d valid %b ready %b",
             CANDIDATES, pixel_frame, pixel_y, stream_frame, word_y, word_valid, word_ready);
    $finish;
  end

  // V3-6: bucket b is filled ahead of rows X, Y and F. Y finds no free slot, so X's run must not
  // count as the run above F. The stripe X, F, F... of the next frame then has no source.
  int   trap_row = 1000;
  int   trap_stripe;

  task automatic trap_page(input int k);
    logic [5:0]  bucket;
    logic [31:0] crc;
    int          placed;
    distinct_page(k);
    bucket = bucket_of(rows[k][trap_row - 1]);
    placed = 0;
    for (int y = trap_row - 24; y < trap_row - 2; y++) begin
      do crc = fresh_crc(); while (bucket_of(crc) != bucket);
      rows[k][y] = crc;
    end
    do crc = fresh_crc(); while (bucket_of(crc) == bucket);
    rows[k][trap_row - 2] = crc;
    for (int y = trap_row; y < trap_row + 40; y++) rows[k][y] = BLANK;
  endtask

  initial begin
    foreach (frame_fresh[k]) begin
      frame_fresh[k] = 0;
      frame_drop[k] = 0;
      frame_stale[k] = 0;
      frame_gap[k] = 0;
      frame_preloaded[k] = 0;
      decision_count[k] = 0;
      stall_cycles[k] = 0;
      stall_late[k] = 0;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    // first frame, fresh: its words never reach the detector
    distinct_page(0);
    frame_fresh[0] = 1;
    define("fresh frame", 1, 1);
    run_frame(0);

    // distinct rows at each offset, back to back
    foreach (offsets[i]) begin
      scroll_page(frame_count, offsets[i]);
      next_frame($sformatf("distinct, offset %0d", offsets[i]), 1, i == 3);
    end

    // unchanged page: offset 0 is never a copy
    rows[frame_count] = rows[frame_count - 1];
    next_frame("unchanged", 1, 0);

    // text page at 20-row pitch with 4 blank rows, and wider gaps between paragraphs
    text_page(frame_count, 16, 4, 8, 30);
    next_frame("text page, new", 1, 0);
    scroll_page(frame_count, 1);
    next_frame("text page, offset 1", 1, 0);
    scroll_page(frame_count, -1);
    next_frame("text page, offset -1", 1, 0);
    scroll_page(frame_count, 60);
    next_frame("text page, offset 60", 1, 1);
    scroll_page(frame_count, 60);
    next_frame("text page, offset 60 again", 1, 0);
    scroll_page(frame_count, 128);
    next_frame("text page, offset 128", 1, 0);
    scroll_page(frame_count, -60);
    next_frame("text page, offset -60", 1, 0);
    scroll_page(frame_count, -128);
    next_frame("text page, offset -128", 1, 0);

    // plain text page at 20-row pitch
    text_page(frame_count, 16, 4, 0, 0);
    next_frame("plain text page, new", 1, 0);
    scroll_page(frame_count, 7);
    next_frame("plain text page, offset 7", 1, 0);
    scroll_page(frame_count, -20);
    next_frame("plain text page, offset -20", 1, 1);

    // sparse page: short lines and wide blank areas, so band-stripes start, end or stay blank
    text_page(frame_count, 9, 41, 0, 0);
    next_frame("sparse page, new", 1, 0);
    scroll_page(frame_count, 3);
    next_frame("sparse page, offset 3", 1, 0);
    scroll_page(frame_count, -37);
    next_frame("sparse page, offset -37", 1, 0);
    scroll_page(frame_count, 128);
    next_frame("sparse page, offset 128", 1, 0);

    // stale entries of an earlier frame planted in every bucket
    distinct_page(frame_count);
    next_frame("distinct, new", 1, 0);
    scroll_page(frame_count, 40);
    for (int y = 160; y < 224; y++) rows[frame_count][y] = fresh_crc();
    frame_stale[frame_count] = 1;
    next_frame("stale entries, offset 40", 1, 0);

    // a full bucket ahead of X, Y, F
    trap_page(frame_count);
    next_frame("full bucket ahead of X, Y, F", 1, 0);
    scroll_page(frame_count, 16);
    trap_stripe = (trap_row - 40) / 16;
    rows[frame_count][16 * trap_stripe] = rows[frame_count - 1][trap_row - 2];
    for (int r = 1; r < 16; r++) rows[frame_count][16 * trap_stripe + r] = BLANK;
    next_frame("stripe X, F, F... with no source", 0, 0);

    // a dropped preload: the frame finds nothing
    scroll_page(frame_count, 16);
    frame_drop[frame_count] = 1;
    frame_gap[frame_count] = 1;
    define("dropped preload", 1, 1);
    run_frame(frame_count - 1);

    // and the frame after it finds everything again
    scroll_page(frame_count, -16);
    next_frame("after the dropped preload", 1, 0);

    // a fresh frame between two scrolled ones
    scroll_page(frame_count, 32);
    frame_fresh[frame_count] = 1;
    define("fresh frame again", 1, 1);
    run_frame(frame_count - 1);
    scroll_page(frame_count, -32);
    next_frame("after the fresh frame", 1, 0);

    while (pixel_active) @(posedge clk);
    repeat (20) @(posedge clk);
    for (int k = 0; k < frame_count; k++) check_frame(k, names[k], exact[k], none[k] || frame_fresh[k] || frame_drop[k]);
    $display("all frames: found %0d of %0d offered, wrong copies %0d", found_total, offered_total, wrong);
    $display("latency from row 15's event to dec_valid: %0d to %0d cycles", latency_min, latency_max);

    if (errors == 0) $display("PASS candidates %0d", CANDIDATES);
    else $display("FAIL candidates %0d: %0d errors", CANDIDATES, errors);
    $finish;
  end

endmodule
