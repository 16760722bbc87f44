// Scroll detector: index of last frame's row runs, background runs, inserts and the bank port.
module tenc_scroll #(
  parameter int SCROLL_CANDIDATES = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // BEAT BUS
  input  logic        beat_valid,
  input  logic        beat_frame_first,
  input  logic [1:0]  beat_display,
  input  logic        beat_fresh,
  input  logic [9:0]  beat_x,
  input  logic [11:0] beat_y,
  input  logic [1:0]  beat_band,
  input  logic        beat_band_row_last,
  input  logic [7:0]  beat_width_tiles,
  input  logic [7:0]  beat_height_stripes,

  // ROW EVENTS
  input  logic        row_valid,
  input  logic [31:0] row_crc,
  input  logic [1:0]  row_display,
  input  logic [1:0]  row_band,
  input  logic [11:0] row_y,
  input  logic [3:0]  row_in_stripe,
  input  logic [7:0]  row_sy,
  input  logic        row_fresh,
  input  logic        row_frame_last_band_row,
  input  logic        frame_parity,           // parity of the pixel frame in progress

  // LAST FRAME'S ROW WORDS
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [31:0] word_crc,
  input  logic [11:0] word_y,
  input  logic [1:0]  word_band,
  input  logic        word_parity,

  // FRAMES OF LAST FRAME'S WORDS
  input  logic        open_valid,
  input  logic        open_parity,
  input  logic [1:0]  open_display,
  input  logic        open_fresh,             // no word of the frame is inserted
  input  logic        lead_over_valid,        // rows 0 to 127 of the open frame are over
  input  logic        drop_valid,             // its inserts belong to no pixel frame
  input  logic        end_valid,              // no more row words come for it
  output logic [1:0]  parity_free,
  output logic [3:0]  background_ready,

  // HOLD
  output logic        scroll_hold,

  // DECISIONS
  output logic        dec_valid,
  output logic        dec_copy,
  output logic [12:0] dec_offset,
  output logic [1:0]  dec_display,
  output logic [1:0]  dec_band,
  output logic [7:0]  dec_sy
);

  localparam int ENTRIES = 16;

  typedef enum logic [1:0] {
    STEP_INDEX,                           // row of another CRC: its own bucket
    STEP_EXTEND,                          // background row after a background run
    STEP_MARK,                            // background row after an index run: bit [0]
    STEP_SCAN                             // background row: the next background word
  } step_t;

  // Bucket floor(crc[11:0] x 60 / 4096), 0 to 59
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] bucket_index(input logic [31:0] crc);
    logic [17:0] scaled;
    scaled = {crc[11:0], 6'd0} - {4'd0, crc[11:0], 2'd0};
    return scaled[17:12];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // PIXEL FRAME
  logic [11:0] frame_height;
  logic [1:0]  frame_display;
  logic [7:0]  parity_height [2];         // height / 16 of each parity's pixel frame
  logic        frame_passed;              // past row H - 33, background tracking frozen
  logic [11:0] next_lookup [4];           // each band's next row to be looked up
  logic        tracked;
  logic        unopened_start;            // a pixel frame starts before its words open

  assign tracked = {1'b0, row_y} + 13'd33 <= {1'b0, frame_height};

  always_ff @(posedge clk) begin
    if (beat_valid && beat_frame_first) begin
      frame_height <= {beat_height_stripes, 4'd0};
      frame_display <= beat_display;
      parity_height[!frame_parity] <= beat_height_stripes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_passed <= 1'b1;
    end else if (beat_valid && beat_frame_first) begin
      frame_passed <= 1'b0;
    end else if (row_valid && !tracked) begin
      frame_passed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || (beat_valid && beat_frame_first)) begin
        next_lookup[b] <= '0;
      end else if (row_valid && row_band == 2'(b)) begin
        next_lookup[b] <= row_y + 12'd1;
      end
    end
  end

  // BACKGROUND CRC OF BOTH PARITIES
  // Loaded from the side word of the frame's display when its words open ahead of the pixels, or
  // else at the pixel frame start, so that it is read before the frame's own row 0 rewrites it.
  logic [31:0] background [2][4];
  logic [1:0]  background_loaded;
  logic [1:0]  start_loaded;              // loaded at the pixel frame start, not again at the open
  logic        open_load;
  logic        start_load;
  logic        load_pending;
  logic        load_parity;
  logic [1:0]  load_display;
  logic        load_issue;
  logic        load_capture;

  assign open_load = open_valid && !open_fresh && !start_loaded[open_parity];
  assign start_load = unopened_start && !beat_fresh;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_pending <= 1'b0;
      load_capture <= 1'b0;
      background_loaded <= '0;
      start_loaded <= '0;
    end else begin
      if (open_load || start_load) begin
        load_pending <= 1'b1;
      end else if (load_issue) begin
        load_pending <= 1'b0;
      end
      load_capture <= load_issue;
      for (int q = 0; q < 2; q++) begin
        if ((open_load && open_parity == 1'(q)) || (start_load && frame_parity != 1'(q))) begin
          background_loaded[q] <= 1'b0;
        end else if (load_capture && load_parity == 1'(q)) begin
          background_loaded[q] <= 1'b1;
        end
        if (start_load && frame_parity != 1'(q)) begin
          start_loaded[q] <= 1'b1;
        end else if (open_valid && open_parity == 1'(q)) begin
          start_loaded[q] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_load) begin
      load_parity <= open_parity;
      load_display <= open_display;
    end else if (start_load) begin
      load_parity <= !frame_parity;
      load_display <= beat_display;
    end
  end

  logic [7:0][127:0] read_data;

  for (genvar b = 0; b < 4; b++) begin : g_background
    always_ff @(posedge clk) begin
      if (load_capture) begin
        background[load_parity][b] <= read_data[b][31:0];
      end
    end
  end

  // ROW CLASS AND BACKGROUND TRACKER
  // The previous row of each band serves the vote as c_0 and the tracker as the run in progress.
  // F of the display's next frame is the band's crowded CRC, or else its longest run of equal
  // rows among rows 0 to H - 33, first on ties. It goes to the side word when it changes.
  logic [31:0] previous_crc [4];
  logic [11:0] run_length [4];
  logic [11:0] best_length [4];
  logic [3:0]  run_best;                  // the run in progress is the best so far
  logic [3:0]  crowded;
  logic [31:0] crowded_crc [4];
  logic        row_same;
  logic        row_background;
  logic [11:0] run_next;

  assign row_same = row_crc == previous_crc[row_band];
  assign row_background = row_crc == background[frame_parity][row_band];
  assign run_next = (row_y != 12'd0 && row_same) ? run_length[row_band] + 12'd1 : 12'd1;

  always_ff @(posedge clk) begin
    if (row_valid) begin
      previous_crc[row_band] <= row_crc;
    end
    if (row_valid && tracked) begin
      run_length[row_band] <= run_next;
      if (row_y == 12'd0 || run_next > best_length[row_band]) begin
        best_length[row_band] <= run_next;
        run_best[row_band] <= 1'b1;
      end else if (!row_same) begin
        run_best[row_band] <= 1'b0;
      end
    end
  end

  // SIDE WORD WRITES
  // Row 0 of band 0 writes all four bands of the display, zero for bands that come later or not
  // at all, so a known display never reads a word left from power-up.
  logic [3:0]  side_pending;
  logic        side_all;
  logic        side_issue;
  logic        side_any;
  logic [3:0]  side_request;
  logic        insert_crowded;           // from the insert engine, for its band
  logic [1:0]  insert_band;
  logic [31:0] insert_crc;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      side_request[b] = (row_valid && tracked && row_band == 2'(b)
                         && (row_y == 12'd0 || (run_next > best_length[b] && !(row_same && run_best[b]))))
                     || (insert_crowded && insert_band == 2'(b));
    end
  end

  assign side_any = side_all || (|side_pending);

  always_ff @(posedge clk) begin
    if (rst) begin
      side_pending <= '0;
      side_all <= 1'b0;
      crowded <= '0;
    end else begin
      side_pending <= (side_issue ? 4'd0 : side_pending) | side_request;
      if (row_valid && tracked && row_y == 12'd0 && row_band == 2'd0) begin
        side_all <= 1'b1;
      end else if (side_issue) begin
        side_all <= 1'b0;
      end
      if (beat_valid && beat_frame_first) begin
        crowded <= '0;
      end else if (insert_crowded) begin
        crowded[insert_band] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_crowded) begin
      crowded_crc[insert_band] <= insert_crc;
    end
  end

  logic [3:0][31:0] side_value;

  for (genvar b = 0; b < 4; b++) begin : g_side
    assign side_value[b] = (side_all && b != 0 && !side_pending[b]) ? 32'd0
                         : crowded[b] ? crowded_crc[b]
                         : previous_crc[b];
  end

  // No preload starts before the frame in progress is past row H - 33, where its side words are
  // final and its lookups no longer reach the entries that the preload may reuse.
  for (genvar d = 0; d < 4; d++) begin : g_ready
    assign background_ready[d] = frame_passed && !side_any;
  end

  // STREAM FRAMES
  // A parity stays live from its frame's first word until its frame has sent its last decision
  // and the next frame's rows 0 to 127 are over. Its flags are then cleared in one cycle.
  logic       stream_parity;
  logic [1:0] live;
  logic [1:0] decided;
  logic [1:0] lead_over;
  logic       lead_pending;
  logic [1:0] clear;
  logic       frame_done;
  logic       frame_done_parity;
  logic       issue_valid;

  always_ff @(posedge clk) begin
    if (open_valid) begin
      stream_parity <= open_parity;
    end
  end

  always_comb begin
    for (int q = 0; q < 2; q++) begin
      clear[q] = (live[q] && decided[q] && lead_over[1-q]) || (drop_valid && stream_parity == 1'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live <= '0;
      decided <= '0;
      lead_over <= '0;
      lead_pending <= 1'b0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (open_valid && open_parity == 1'(q)) begin
          live[q] <= 1'b1;
        end else if (live[q] && decided[q] && lead_over[1-q]) begin
          live[q] <= 1'b0;
        end
        if (open_valid && open_parity == 1'(q)) begin
          decided[q] <= 1'b0;
        end else if (frame_done && frame_done_parity == 1'(q)) begin
          decided[q] <= 1'b1;
        end
        if (open_valid) begin
          lead_over[q] <= 1'b0;
        end else if (lead_pending && !issue_valid && stream_parity == 1'(q)) begin
          lead_over[q] <= 1'b1;
        end
      end
      if (open_valid) begin
        lead_pending <= 1'b0;
      end else if (lead_over_valid) begin
        lead_pending <= 1'b1;
      end else if (!issue_valid) begin
        lead_pending <= 1'b0;
      end
    end
  end

  assign parity_free = ~live;

  // ROWS IN
  // done_rows counts each band's row words whose writes are over. After the frame's last word
  // (ended) nothing more comes, so the hold lets go and band-stripes beyond it are not copied.
  logic [11:0] done_rows [2][4];
  logic [1:0]  ended;
  logic [1:0]  ended_idle;
  logic        insert_done;
  logic        step_end;
  logic        row_kept;

  // The parity of a frame that starts is the other one. Until its words open, rows count as
  // not in, so its lookups wait for them.
  assign unopened_start = beat_valid && beat_frame_first && !live[!frame_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      ended <= 2'b11;
    end else begin
      for (int q = 0; q < 2; q++) begin
        if (open_valid && open_parity == 1'(q)) begin
          ended[q] <= open_fresh;
        end else if (unopened_start && frame_parity != 1'(q)) begin
          ended[q] <= 1'b0;
        end else if ((drop_valid || end_valid) && stream_parity == 1'(q)) begin
          ended[q] <= 1'b1;
        end
      end
    end
  end

  // INSERT ISSUE
  logic        issue_background;
  logic [31:0] issue_crc;
  logic [11:0] issue_y;
  logic [1:0]  issue_band;
  logic        issue_parity;
  logic [5:0]  issue_index;
  step_t       issue_step;
  logic [1:0]  issue_scan;
  logic        word_background;
  logic        word_paced;
  logic        word_cleared;
  logic        word_take;

  for (genvar q = 0; q < 2; q++) begin : g_ended
    assign ended_idle[q] = ended[q] && !(issue_valid && issue_parity == 1'(q));
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 2; q++) begin
      for (int b = 0; b < 4; b++) begin
        if (rst || (open_valid && open_parity == 1'(q))) begin
          done_rows[q][b] <= '0;
        end else if (unopened_start && frame_parity != 1'(q)) begin
          done_rows[q][b] <= '0;
        end else if (drop_valid && stream_parity == 1'(q)) begin
          done_rows[q][b] <= '0;
        end else if (insert_done && issue_parity == 1'(q) && issue_band == 2'(b)) begin
          done_rows[q][b] <= issue_y + 12'd1;
        end
      end
    end
  end

  // Rows 128 on of a frame wait for the frame before to be cleared, and every row word waits
  // until it is at most 160 rows below its band's next lookup.
  assign word_background = word_crc == background[word_parity][word_band];
  assign word_paced = {1'b0, word_y} <= {1'b0, next_lookup[word_band]} + 13'd160;
  assign word_cleared = word_y < 12'd128 || !live[!word_parity];
  assign word_ready = (!issue_valid || insert_done) && word_paced && word_cleared && background_loaded[word_parity];
  assign word_take = word_valid && word_ready;

  // OPEN RUN OF EACH BAND
  // The entry that holds the band's latest row word, if that row was kept.
  logic [3:0] open_run;
  logic [3:0] open_background;           // the run is in the background word
  logic [5:0] open_address [4];
  logic [3:0] open_slot [4];
  logic [4:0] background_count [4];       // background rows just above the next row

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
    end else if (word_take) begin
      issue_valid <= 1'b1;
    end else if (insert_done) begin
      issue_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      issue_background <= word_background;
      issue_crc <= word_crc;
      issue_y <= word_y;
      issue_band <= word_band;
      issue_parity <= word_parity;
      issue_index <= bucket_index(word_crc);
    end
  end

  // A word is taken in the cycle its band's word before ends, so its first step sees that
  // word's run.
  logic word_open_run;
  logic word_open_background;

  assign word_open_run = (insert_done && issue_band == word_band) ? row_kept : open_run[word_band];
  assign word_open_background = (insert_done && issue_band == word_band) ? issue_background
                                                                         : open_background[word_band];

  // A background row goes on to the background words after a mark or a failed extension, and
  // from word to word while none has a free slot.
  always_ff @(posedge clk) begin
    if (word_take) begin
      issue_scan <= 2'd0;
      if (!word_background) begin
        issue_step <= STEP_INDEX;
      end else if (word_open_run && word_open_background) begin
        issue_step <= STEP_EXTEND;
      end else if (word_open_run) begin
        issue_step <= STEP_MARK;
      end else begin
        issue_step <= STEP_SCAN;
      end
    end else if (step_end && !insert_done) begin
      if (issue_step == STEP_SCAN) begin
        issue_scan <= issue_scan + 2'd1;
      end
      issue_step <= STEP_SCAN;
    end
  end

  // NEXT ROW EVENT
  // The number of cycles before the next band row's last beat can reach the bus, at most 15, from
  // the beat bus. Insert pairs and the precompute start only where they end before its reads.
  logic [9:0] width_beats;
  logic       width_end;                 // the band row ends at the display's right edge
  logic [3:0] distance;
  logic [3:0] distance_held;
  logic [9:0] beats_left;

  // Both differences are taken beside the choice of the end, because the grant waits on them.
  logic [9:0] left_to_width;
  logic [9:0] left_to_band;

  assign width_beats = {beat_width_tiles, 2'b00};
  assign width_end = width_beats - 10'd1 <= {beat_band, 8'hFF};
  assign left_to_width = width_beats - 10'd1 - beat_x;
  assign left_to_band = {beat_band, 8'hFF} - beat_x;
  assign beats_left = width_end ? left_to_width : left_to_band;
  assign distance = !beat_valid ? distance_held
                  : (beats_left > 10'd15) ? 4'd15
                  : beats_left[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_held <= 4'd15;
    end else if (beat_valid) begin
      distance_held <= beat_band_row_last ? 4'd15 : distance;
    end
  end

  // PORT SCHEDULE
  // Each cycle the bank serves, in order: the lookup's reads, the precompute, the pair in flight,
  // the side-word read and writes, and a new insert pair. A pair is a read, a cycle in which the
  // bank is left alone so the macros hold the word, and the write built from it.
  logic       lookup_read;
  logic [7:0] lookup_address;
  logic       precompute_request;
  logic       precompute_grant;
  logic       precompute_busy;
  logic [1:0] pair_phase;                // 1: the read word arrives, 2: the write
  logic       pair_start;
  logic       pair_write;
  logic [5:0] pair_address;
  logic [5:0] start_address;

  assign precompute_grant = precompute_request && distance >= 4'd7 && pair_phase == 2'd0;
  assign load_issue = load_pending && !lookup_read && pair_phase == 2'd0;
  assign side_issue = side_any && !load_issue && !lookup_read && pair_phase == 2'd0;
  assign pair_start = issue_valid && pair_phase == 2'd0 && !lookup_read && !row_valid && distance >= 4'd3
                   && !load_pending && !side_any && !precompute_busy
                   && !(precompute_request && distance >= 4'd7);

  always_comb begin
    case (issue_step)
      STEP_INDEX:  start_address = issue_index;
      STEP_SCAN:   start_address = {4'hF, issue_scan};
      default:     start_address = open_address[issue_band];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_phase <= '0;
    end else if (pair_start) begin
      pair_phase <= 2'd1;
    end else if (pair_phase == 2'd1) begin
      pair_phase <= 2'd2;
    end else begin
      pair_phase <= 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_start) begin
      pair_address <= start_address;
    end
  end

  // BANK
  logic              bank_read;
  logic [7:0]        bank_address;
  logic [7:0]        write_select;
  logic [7:0][127:0] write_data;
  logic [7:0][127:0] pair_data;
  logic [7:0]        pair_select;
  logic [1:0]        read_written;

  assign bank_read = lookup_read || pair_start || load_issue;

  always_comb begin
    if (lookup_read) begin
      bank_address = lookup_address;
    end else if (pair_start) begin
      bank_address = {issue_band, start_address};
    end else if (pair_phase == 2'd2) begin
      bank_address = {issue_band, pair_address};
    end else if (load_issue) begin
      bank_address = {load_display, 6'd63};
    end else begin
      bank_address = {frame_display, 6'd63};
    end
  end

  assign write_select = pair_write ? pair_select
                      : side_issue ? {4'd0, side_all ? 4'hF : side_pending}
                      : 8'd0;

  // The side word is put on the write data whenever one is waiting outside a pair. Its write
  // enable still waits for the lookups, and a cycle without a write ignores the data.
  logic side_data;

  assign side_data = side_any && pair_phase == 2'd0;

  for (genvar m = 0; m < 8; m++) begin : g_write
    if (m < 4) begin : g_side_word
      assign write_data[m] = {pair_data[m][127:32], side_data ? side_value[m] : pair_data[m][31:0]};
    end else begin : g_bucket_word
      assign write_data[m] = pair_data[m];
    end
  end

  tenc_scroll_bank bank (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (bank_read),
    .write_select (write_select),
    .write_bucket (pair_write),
    .address      (bank_address),
    .write_data   (write_data),
    .write_parity (issue_parity),
    .clear        (clear),
    .read_data    (read_data),
    .read_written (read_written)
  );

  // PICK
  // From the word as it arrives. A slot is free when its entry is not valid, its parity's flag is
  // 0, or no lookup can reach it any more. The open run is extended or marked only if its entry
  // still ends on the row above, with the CRC for an extension.
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] keep;
  logic [ENTRIES-1:0] same_crc;           // live entries of this frame with the row's CRC
  logic               open_ok;
  logic               first_write;
  logic               found;
  logic [3:0]         free_slot;
  logic               crowd;
  logic [2:0]         crowd_sum;          // over the background words read before
  logic [3:0]         crowd_total;

  logic [63:0]        entry_word   [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [11:0]        entry_last   [ENTRIES];
  logic [ENTRIES-1:0] entry_parity;
  logic [3:0]         slot;

  // An entry of the frame being filled is out of reach 289 rows above the row inserted. One of the
  // other frame is out of reach 162 rows above that frame's last row, because its lookups still to
  // come are of rows H - 32 on, as no preload starts before then.
  logic signed [12:0] own_limit;
  logic signed [12:0] other_limit;
  logic [31:0]       compare_crc;
  logic [31:0]       lookup_crc;
  logic [ENTRIES-1:0] crc_equal;

  assign own_limit = $signed({1'b0, issue_y}) - 13'sd289;
  assign other_limit = $signed({1'b0, parity_height[!issue_parity], 4'd0}) - 13'sd162;

  // One set of CRC comparators serves the pick and the lookups' stage A, whose words never
  // arrive in the same cycle.
  assign compare_crc = (pair_phase != 2'd0) ? issue_crc : lookup_crc;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
    logic flag;
    logic own;
    logic old_entry;
    logic live_entry;

    assign entry_word[e] = read_data[e/2][64*(e%2) +: 64];
    assign entry_valid[e] = entry_word[e][63];
    assign entry_last[e] = entry_word[e][18:7];
    assign entry_parity[e] = entry_word[e][6];
    assign crc_equal[e] = entry_word[e][62:31] == compare_crc;
    assign flag = entry_parity[e] ? read_written[1] : read_written[0];
    assign own = entry_parity[e] == issue_parity;
    assign old_entry = $signed({1'b0, entry_last[e]}) < (own ? own_limit : other_limit);
    assign live_entry = entry_valid[e] && flag && !old_entry;
    assign free[e] = !live_entry;
    assign keep[e] = entry_valid[e] && flag && !own;
    assign same_crc[e] = live_entry && own && crc_equal[e];
  end

  assign slot = open_slot[issue_band];
  assign open_ok = open_run[issue_band] && read_written[issue_parity]
                && entry_valid[slot] && entry_parity[slot] == issue_parity
                && entry_last[slot] + 12'd1 == issue_y
                && (issue_step == STEP_MARK || crc_equal[slot]);
  assign first_write = !read_written[issue_parity];

  always_comb begin
    found = 1'b0;
    free_slot = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (free[e]) begin
        found = 1'b1;
        free_slot = 4'(e);
      end
    end
  end

  // Live entries with the row's CRC, summed over the words that a row reads. They are found as
  // the word arrives and counted in the write cycle, to keep the count off the read. Only entries
  // of the row's own parity count, so the other parity's limit, which a frame start can change
  // between the two cycles, never enters.
  logic [ENTRIES-1:0] pick_same;
  logic [4:0]         crowd_count;

  always_ff @(posedge clk) begin
    if (pair_phase == 2'd1) begin
      pick_same <= same_crc;
    end
  end

  always_comb begin
    logic [1:0] pairs [8];
    logic [2:0] quads [4];
    logic [3:0] octets [2];

    for (int i = 0; i < 8; i++) begin
      pairs[i] = {1'b0, pick_same[2*i]} + {1'b0, pick_same[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
    end
    crowd_count = {1'b0, octets[0]} + {1'b0, octets[1]};
    crowd_total = ((crowd_count >= 5'd4) ? 4'd4 : crowd_count[3:0])
                + ((issue_step == STEP_SCAN) ? {1'b0, crowd_sum} : 4'd0);
    crowd = crowd_total >= 4'd4;
  end

  logic        pick_extend;               // rewrite the open run's entry
  logic        pick_write;
  logic        pick_first;
  logic [3:0]  pick_slot;
  logic [ENTRIES-1:0] pick_keep;
  logic        pick_store;
  logic        extend_here;

  assign extend_here = issue_step == STEP_INDEX ? (!open_background[issue_band] && open_address[issue_band] == pair_address && open_ok)
                                                 : open_ok;

  always_comb begin
    case (issue_step)
      STEP_INDEX: pick_store = extend_here || found;
      STEP_SCAN:  pick_store = found;
      default:    pick_store = extend_here;
    endcase
  end

  always_ff @(posedge clk) begin
    if (pair_phase == 2'd1) begin
      pick_extend <= issue_step != STEP_SCAN && extend_here;
      pick_write <= pick_store;
      pick_first <= first_write;
      pick_slot <= (issue_step == STEP_SCAN || (issue_step == STEP_INDEX && !extend_here)) ? free_slot
                 : open_slot[issue_band];
      pick_keep <= keep;
    end
  end

  always_ff @(posedge clk) begin
    if (word_take) begin
      crowd_sum <= '0;
    end else if (step_end && issue_step == STEP_SCAN) begin
      crowd_sum <= crowd ? 3'd4 : crowd_total[2:0];
    end
  end

  assign pair_write = pair_phase == 2'd2 && pick_write;

  // WRITE DATA
  // Built from the word the macros still hold: the new or changed entry in its slot and the
  // other slots as read. The parity's first write to a bucket keeps only the other parity's
  // entries under a set flag and zeroes the rest, so words from earlier frames or from before
  // reset never read back (IX-1). A changed entry is the held one with its end row or bit [0]
  // replaced. Each bit is the held bit, the new entry's bit or 0, and the end row takes the
  // inserted row in both a new entry and an extension.
  logic [44:0] new_head;                  // valid, CRC and start row of a new entry
  logic [5:0]  new_tail;                  // parity and background count
  logic        mark_entry;

  assign new_head = {1'b1, issue_crc, issue_y};
  assign new_tail = {issue_parity, background_count[issue_band]};
  assign mark_entry = issue_step == STEP_MARK;

  for (genvar m = 0; m < 8; m++) begin : g_pair
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [63:0] held;
      logic        here;
      logic        take_held;               // fields other than the end row and bit [0]
      logic        take_new;
      logic        take_row;                // end row from the inserted row
      logic        take_held_end;

      assign held = read_data[m][64*h +: 64];
      assign here = pick_slot == 4'(2 * m + h);
      assign take_held = here ? pick_extend : (!pick_first || pick_keep[2*m+h]);
      assign take_new = here && !pick_extend;
      assign take_row = here && !(pick_extend && mark_entry);
      assign take_held_end = here ? (pick_extend && mark_entry) : (!pick_first || pick_keep[2*m+h]);
      assign pair_data[m][64*h + 19 +: 45] = (held[63:19] & {45{take_held}}) | (new_head & {45{take_new}});
      assign pair_data[m][64*h + 7 +: 12] = (held[18:7] & {12{take_held_end}}) | (issue_y & {12{take_row}});
      assign pair_data[m][64*h + 1 +: 6] = (held[6:1] & {6{take_held}}) | (new_tail & {6{take_new}});
      assign pair_data[m][64*h] = (held[0] && take_held) || (here && pick_extend && mark_entry);
    end
    assign pair_select[m] = pick_first || pick_slot[3:1] == 3'(m);
  end

  // STEP END
  // An index row and a kept background row end their word.

  assign step_end = pair_phase == 2'd2;
  assign insert_done = step_end && (issue_step == STEP_INDEX
                                    || (issue_step == STEP_EXTEND && pick_write)
                                    || (issue_step == STEP_SCAN && (pick_write || issue_scan == 2'd2)));
  assign row_kept = pick_write && issue_step != STEP_MARK;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst || open_valid) begin
        open_run[b] <= 1'b0;
        background_count[b] <= '0;
      end else if (insert_done && issue_band == 2'(b)) begin
        open_run[b] <= row_kept;
        if (!issue_background) begin
          background_count[b] <= '0;
        end else if (background_count[b] != 5'd16) begin
          background_count[b] <= background_count[b] + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_done && row_kept) begin
      open_background[issue_band] <= issue_background;
      open_address[issue_band] <= pair_address;
      open_slot[issue_band] <= pick_slot;
    end
  end

  // A new run whose CRC is already in four live entries of the words its insert reads becomes
  // the next frame's background CRC. Rows sent ahead of the pixels (0 to 127) never count, so a
  // preload changes nothing. Rows 128 on come only after their pixel frame has started.
  assign insert_crowded = insert_done && issue_y >= 12'd128 && crowd
                       && (issue_step == STEP_SCAN || (issue_step == STEP_INDEX && !pick_extend))
                       && !(crowded[issue_band] && crowded_crc[issue_band] == issue_crc);
  assign insert_band = issue_band;
  assign insert_crc = issue_crc;

  // HOLD
  // Raised while a band row other than a band-stripe's first is within eight beats of its end
  // and the row word 128 rows below it (or the frame's last row) is not in. The beats already in
  // flight then stop short of the band row's last beat, whose row event is the lookup.
  logic        near_end;
  logic        hold_armed;
  logic [11:0] hold_y;
  logic [1:0]  hold_band;
  logic [11:0] needed_y;

  assign near_end = beats_left <= 10'd8;
  assign needed_y = (beat_y + 12'd128 >= frame_height) ? frame_height - 12'd1 : beat_y + 12'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_armed <= 1'b0;
      scroll_hold <= 1'b0;
    end else begin
      if (beat_valid) begin
        hold_armed <= near_end && !beat_band_row_last && !beat_frame_first && !beat_fresh
                      && beat_y[3:0] != 4'd0;
      end
      scroll_hold <= hold_armed && !(hold_y < done_rows[frame_parity][hold_band]) && !ended_idle[frame_parity];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hold_y <= needed_y;
      hold_band <= beat_band;
    end
  end

  // VOTE
  logic [3:0][31:0] frame_background;
  logic [3:0][11:0] band_next;
  logic [1:0][3:0][11:0] parity_rows;

  for (genvar b = 0; b < 4; b++) begin : g_band
    assign frame_background[b] = background[frame_parity][b];
    assign band_next[b] = next_lookup[b];
    assign parity_rows[0][b] = done_rows[0][b];
    assign parity_rows[1][b] = done_rows[1][b];
  end

  tenc_scroll_vote #(
    .CANDIDATES (SCROLL_CANDIDATES)
  ) vote (
    .clk                (clk),
    .rst                (rst),
    .beat_valid         (beat_valid),
    .beat_band_row_last (beat_band_row_last),
    .beat_fresh         (beat_fresh),
    .beat_band          (beat_band),
    .beat_row           (beat_y[3:0]),
    .row_valid          (row_valid),
    .row_crc            (row_crc),
    .row_previous_crc   (previous_crc[row_band]),
    .row_same           (row_same),
    .row_background     (row_background),
    .row_display        (row_display),
    .row_band           (row_band),
    .row_y              (row_y),
    .row_in_stripe      (row_in_stripe),
    .row_sy             (row_sy),
    .row_fresh          (row_fresh),
    .row_last           (row_frame_last_band_row),
    .row_parity         (frame_parity),
    .frame_height       (frame_height),
    .background         (frame_background),
    .background_loaded  (background_loaded[frame_parity]),
    .band_next          (band_next),
    .parity_rows        (parity_rows),
    .parity_ended       (ended_idle),
    .lookup_read        (lookup_read),
    .lookup_address     (lookup_address),
    .read_data          (read_data),
    .read_written       (read_written),
    .lookup_crc         (lookup_crc),
    .crc_equal          (crc_equal),
    .precompute_request (precompute_request),
    .precompute_grant   (precompute_grant),
    .precompute_busy    (precompute_busy),
    .dec_valid          (dec_valid),
    .dec_copy           (dec_copy),
    .dec_offset         (dec_offset),
    .dec_display        (dec_display),
    .dec_band           (dec_band),
    .dec_sy             (dec_sy),
    .frame_done         (frame_done),
    .frame_done_parity  (frame_done_parity)
  );

endmodule
