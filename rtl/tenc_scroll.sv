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

  // Row below a limit, compared in groups of three bits to keep the compare a short tree
  function automatic logic row_below(input logic [11:0] row, input logic [11:0] limit);
    logic [3:0] less;
    logic [3:1] equal;
    for (int g = 0; g < 4; g++) begin
      less[g] = row[3*g +: 3] < limit[3*g +: 3];
    end
    for (int g = 1; g < 4; g++) begin
      equal[g] = row[3*g +: 3] == limit[3*g +: 3];
    end
    return less[3] || (equal[3] && (less[2] || (equal[2] && (less[1] || (equal[1] && less[0])))));
  endfunction

  // PIXEL FRAME
  logic [11:0] frame_height;
  logic [1:0]  frame_display;
  logic [7:0]  parity_height [2];         // height / 16 of each parity's pixel frame
  logic        frame_passed;              // past row H - 33, background tracking frozen
  logic [11:0] next_lookup [4];           // each band's next row to be looked up
  logic        tracked;
  logic [3:0]  event_band;                // one-hot band of the row event
  logic        unopened_start;            // a pixel frame starts before its words open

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
      end else if (row_valid && event_band[b]) begin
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

  logic [3:0][31:0] side_read;             // side words as read

  for (genvar b = 0; b < 4; b++) begin : g_background
    assign side_read[b] = read_data[b][31:0];

    always_ff @(posedge clk) begin
      if (load_capture) begin
        background[load_parity][b] <= side_read[b];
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
  logic        row_continues;
  logic        row_longer;                // the run with this row beats the best
  logic [11:0] run_next;

  // BAND STATE OF THE NEXT ROW EVENT
  // Selected from the band row's last beat on the bus, a cycle ahead of the event. Row events
  // are at least 16 cycles apart, so none of these changes in between. Only the background CRC
  // can load in that cycle, and it is taken from the read data then.
  logic [3:0]  run_longer;                // the run with one more row beats the best
  logic [3:0]  one_longer;                // a new run of one row beats it
  logic [31:0] event_previous;
  logic [11:0] event_run_plus;            // run length with one more row
  logic        event_run_longer;
  logic        event_one_longer;
  logic        event_run_best;
  logic [31:0] event_background [2];
  logic        event_first;               // row 0 of the frame
  logic        event_tracked;             // row at most H - 33

  for (genvar b = 0; b < 4; b++) begin : g_longer
    assign run_longer[b] = !row_below(run_length[b], best_length[b]);
    assign one_longer[b] = best_length[b] == 12'd0;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_band_row_last) begin
      for (int b = 0; b < 4; b++) begin
        event_band[b] <= beat_band == 2'(b);
      end
      event_previous <= previous_crc[beat_band];
      event_run_plus <= run_length[beat_band] + 12'd1;
      event_run_longer <= run_longer[beat_band];
      event_one_longer <= one_longer[beat_band];
      event_run_best <= run_best[beat_band];
      event_first <= beat_y == 12'd0;
      event_tracked <= {1'b0, beat_y} + 13'd33 <= {1'b0, frame_height};
      for (int q = 0; q < 2; q++) begin
        if (load_capture && load_parity == 1'(q)) begin
          event_background[q] <= side_read[beat_band];
        end else begin
          event_background[q] <= background[q][beat_band];
        end
      end
    end
  end

  assign tracked = event_tracked;
  assign row_same = row_crc == event_previous;
  assign row_background = row_crc == event_background[frame_parity];
  assign row_continues = !event_first && row_same;
  assign run_next = row_continues ? event_run_plus : 12'd1;
  assign row_longer = row_continues ? event_run_longer : event_one_longer;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (row_valid && event_band[b]) begin
        previous_crc[b] <= row_crc;
      end
      if (row_valid && tracked && event_band[b]) begin
        run_length[b] <= run_next;
        if (event_first || row_longer) begin
          best_length[b] <= run_next;
          run_best[b] <= 1'b1;
        end else if (!row_same) begin
          run_best[b] <= 1'b0;
        end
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
      side_request[b] = (row_valid && tracked && event_band[b]
                         && (event_first || (row_longer && !(row_same && event_run_best))))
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
      if (row_valid && tracked && event_first && event_band[0]) begin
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
  // The number of cycles before the next band row's last beat can reach the bus, at most 15.
  // Insert pairs and the precompute start only where they end before its reads. Each beat sets
  // up the count of the beat that follows it, so the port choice reads flops only. A frame's
  // first beat is at least 15 beats from the end of its band row.
  logic [9:0] width_beats;
  logic       width_end;                 // the band row ends at the display's right edge
  logic [9:0] follow_x;                  // position of the beat that follows
  logic [1:0] follow_band;
  logic       follow_width_end;
  logic [9:0] follow_left;
  logic [3:0] follow_distance;
  logic       follow_near;
  logic [3:0] distance;
  logic [3:0] distance_held;
  logic       near_end;

  assign width_beats = {beat_width_tiles, 2'b00};
  assign width_end = width_beats - 10'd1 <= {beat_band, 8'hFF};

  always_comb begin
    if (!beat_band_row_last) begin
      follow_x = beat_x + 10'd1;
    end else if (width_end) begin
      follow_x = 10'd0;
    end else begin
      follow_x = {beat_band + 2'd1, 8'h00};
    end
  end

  assign follow_band = follow_x[9:8];
  assign follow_width_end = width_beats - 10'd1 <= {follow_band, 8'hFF};
  assign follow_left = follow_width_end ? width_beats - 10'd1 - follow_x : {follow_band, 8'hFF} - follow_x;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      follow_distance <= (follow_left > 10'd15) ? 4'd15 : follow_left[3:0];
      follow_near <= follow_left <= 10'd8;
    end
  end

  assign distance = !beat_valid ? distance_held
                  : beat_frame_first ? 4'd15
                  : follow_distance;
  assign near_end = !beat_frame_first && follow_near;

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
  logic [3:0] precompute_owed;           // of each band, ready and not granted
  logic       precompute_room;
  logic       scroll_hold_last;
  logic       hold_standing;
  logic [1:0] pair_phase;                // 1: the read word arrives, 2: the write
  logic       pair_start;
  logic       pair_write;
  logic [5:0] pair_address;
  logic [5:0] start_address;

  // Every choice but the lookup's is made from flops. The lookup's read takes the port over
  // them at the end.
  logic       pair_ready;
  logic       load_ready;
  logic       side_ready;

  assign pair_ready = issue_valid && pair_phase == 2'd0 && !row_valid && distance >= 4'd3
                   && !load_pending && !side_any && !precompute_busy;
  assign load_ready = load_pending && pair_phase == 2'd0;
  assign side_ready = side_any && !load_pending && pair_phase == 2'd0;

  // A precompute needs seven cycles before the band row's last beat can reach the bus. With the
  // hold up in this cycle and the last, the pixel input takes no beat in this cycle or the next,
  // so the bus stands two cycles longer than distance counts.
  assign hold_standing = scroll_hold && scroll_hold_last;
  assign precompute_room = (distance >= 4'd7) || (hold_standing && distance >= 4'd5);

  assign precompute_grant = precompute_request && precompute_room && pair_phase == 2'd0;
  assign load_issue = load_ready && !lookup_read;
  assign side_issue = side_ready && !lookup_read;
  assign pair_start = pair_ready && !lookup_read && !(precompute_request && precompute_room);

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

  // A granted precompute reads, so the pair's read needs no term for it.
  logic [7:0] other_address;
  logic [7:0] side_select;

  assign bank_read = lookup_read || pair_ready || load_ready;

  always_comb begin
    if (pair_phase == 2'd2) begin
      other_address = {issue_band, pair_address};
    end else if (issue_valid && !load_pending && !side_any) begin
      other_address = {issue_band, start_address};
    end else if (load_pending) begin
      other_address = {load_display, 6'd63};
    end else begin
      other_address = {frame_display, 6'd63};
    end
  end

  assign bank_address = lookup_read ? lookup_address : other_address;

  assign side_select = {4'd0, side_all ? 4'hF : side_pending};
  assign write_select = pair_write ? pair_select
                      : side_issue ? side_select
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

  // An entry of the frame being filled is out of reach 289 rows above the row inserted. One of the
  // other frame is out of reach 162 rows above that frame's last row, because its lookups still to
  // come are of rows H - 32 on, as no preload starts before then.
  logic signed [12:0] own_limit;
  logic signed [12:0] other_limit;
  logic              own_reach;          // the limit is above row 0
  logic              other_reach;
  logic [31:0]       compare_crc;
  logic [31:0]       lookup_crc;
  logic [ENTRIES-1:0] crc_equal;

  assign own_limit = $signed({1'b0, issue_y}) - 13'sd289;
  assign other_limit = $signed({1'b0, parity_height[!issue_parity], 4'd0}) - 13'sd162;
  assign own_reach = own_limit > 13'sd0;
  assign other_reach = other_limit > 13'sd0;

  // One set of CRC comparators serves the pick and the lookups' stage A, whose words never
  // arrive in the same cycle.
  assign compare_crc = (pair_phase != 2'd0) ? issue_crc : lookup_crc;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pick
    logic flag;
    logic own;
    logic own_old;
    logic other_old;
    logic old_entry;
    logic live_entry;

    assign entry_word[e] = read_data[e/2][64*(e%2) +: 64];
    assign entry_valid[e] = entry_word[e][63];
    assign entry_last[e] = entry_word[e][18:7];
    assign entry_parity[e] = entry_word[e][6];
    assign crc_equal[e] = entry_word[e][62:31] == compare_crc;
    assign flag = entry_parity[e] ? read_written[1] : read_written[0];
    assign own = entry_parity[e] == issue_parity;

    // Both limits are compared, and the entry's parity picks a result rather than a limit.
    assign own_old = own_reach && row_below(entry_last[e], own_limit[11:0]);
    assign other_old = other_reach && row_below(entry_last[e], other_limit[11:0]);
    assign old_entry = own ? own_old : other_old;
    assign live_entry = entry_valid[e] && flag && !old_entry;
    assign free[e] = !live_entry;
    assign keep[e] = entry_valid[e] && flag && !own;
    assign same_crc[e] = live_entry && own && crc_equal[e];
  end

  // OPEN RUN OF THE PAIR
  // Taken when the pair starts, from flops that hold still until its write. A frame that opens
  // in that cycle clears the open runs first.
  logic [ENTRIES-1:0] open_select;        // the open run's slot, one bit a slot
  logic [3:0]         open_slot_held;
  logic               open_here;          // an open run that this row can extend or mark here
  logic [11:0]        issue_above;        // the row above the inserted one
  logic               step_index;
  logic               step_scan;
  logic               step_mark;
  logic               crowded_same;       // the band's crowded CRC is already this row's

  always_ff @(posedge clk) begin
    if (pair_start) begin
      for (int e = 0; e < ENTRIES; e++) begin
        open_select[e] <= open_slot[issue_band] == 4'(e);
      end
      open_slot_held <= open_slot[issue_band];
      open_here <= !open_valid && open_run[issue_band]
                && (issue_step != STEP_INDEX
                    || (!open_background[issue_band] && open_address[issue_band] == start_address));
      issue_above <= issue_y - 12'd1;
      step_index <= issue_step == STEP_INDEX;
      step_scan <= issue_step == STEP_SCAN;
      step_mark <= issue_step == STEP_MARK;
    end
  end

  // Every entry is checked as the open run's in parallel, and the slot then picks one result.
  logic [ENTRIES-1:0] slot_ok;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_open
    assign slot_ok[e] = entry_valid[e] && entry_parity[e] == issue_parity
                     && entry_last[e] == issue_above
                     && (step_mark || crc_equal[e]);
  end

  assign open_ok = open_here && read_written[issue_parity] && |(slot_ok & open_select);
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
  logic [2:0]         crowd_count;        // up to four

  always_ff @(posedge clk) begin
    if (pair_phase == 2'd1) begin
      pick_same <= same_crc;
    end
  end

  // The count saturates at four, its only threshold, so every sum in the tree stays small.
  always_comb begin
    logic [2:0] quads [4];
    logic [2:0] halves [2];
    logic [3:0] sum;

    for (int i = 0; i < 4; i++) begin
      quads[i] = 3'(pick_same[4*i]) + 3'(pick_same[4*i+1]) + 3'(pick_same[4*i+2]) + 3'(pick_same[4*i+3]);
    end
    for (int i = 0; i < 2; i++) begin
      sum = {1'b0, quads[2*i]} + {1'b0, quads[2*i+1]};
      halves[i] = sum[3:2] != 2'd0 ? 3'd4 : sum[2:0];
    end
    sum = {1'b0, halves[0]} + {1'b0, halves[1]};
    crowd_count = sum[3:2] != 2'd0 ? 3'd4 : sum[2:0];
    crowd_total = {1'b0, crowd_count} + ((issue_step == STEP_SCAN) ? {1'b0, crowd_sum} : 4'd0);
    crowd = crowd_total >= 4'd4;
  end

  logic        pick_extend;               // rewrite the open run's entry
  logic        pick_write;
  logic        pick_first;
  logic [3:0]  pick_slot;
  logic [ENTRIES-1:0] pick_keep;
  logic        pick_store;
  logic        use_free;

  assign use_free = step_scan || (step_index && !open_ok);
  assign pick_store = use_free ? found : open_ok;

  always_ff @(posedge clk) begin
    if (pair_phase == 2'd1) begin
      pick_extend <= !step_scan && open_ok;
      pick_write <= pick_store;
      pick_first <= first_write;
      pick_slot <= use_free ? free_slot : open_slot_held;
      pick_keep <= keep;
      crowded_same <= crowded[issue_band] && crowded_crc[issue_band] == issue_crc
                   && !(beat_valid && beat_frame_first);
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
                       && !crowded_same;
  assign insert_band = issue_band;
  assign insert_crc = issue_crc;

  // HOLD
  // Raised while a band row other than a band-stripe's first is within eight beats of its end
  // and the row word 128 rows below it (or the frame's last row) is not in. The beats already in
  // flight then stop short of the band row's last beat, whose row event is the lookup. Once the
  // row word is in, the hold stays up until the band's precompute that it made ready is granted,
  // which the standing bus allows (precompute_room).
  logic        hold_armed;
  logic [11:0] hold_y;
  logic [3:0]  hold_band;                 // one bit a band
  logic [11:0] needed_y;
  logic [1:0]  hold_met;                  // of each parity, the row is in or none will come
  logic        hold_owed;                 // the held band's precompute is ready and not granted

  assign hold_owed = |(precompute_owed & hold_band);

  assign needed_y = (beat_y + 12'd128 >= frame_height) ? frame_height - 12'd1 : beat_y + 12'd128;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_armed <= 1'b0;
      scroll_hold <= 1'b0;
      scroll_hold_last <= 1'b0;
    end else begin
      if (beat_valid) begin
        hold_armed <= near_end && !beat_band_row_last && !beat_frame_first && !beat_fresh
                      && beat_y[3:0] != 4'd0;
      end
      scroll_hold <= hold_armed
                     && (!hold_met[frame_parity] || (scroll_hold && hold_owed && distance >= 4'd5));
      scroll_hold_last <= scroll_hold;
    end
  end

  for (genvar q = 0; q < 2; q++) begin : g_hold
    logic [11:0] hold_done;

    always_comb begin
      hold_done = '0;
      for (int b = 0; b < 4; b++) begin
        hold_done = hold_done | (done_rows[q][b] & {12{hold_band[b]}});
      end
    end

    assign hold_met[q] = row_below(hold_y, hold_done) || ended_idle[q];
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      hold_y <= needed_y;
      for (int b = 0; b < 4; b++) begin
        hold_band[b] <= beat_band == 2'(b);
      end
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
    .row_previous_crc   (event_previous),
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
    .precompute_owed    (precompute_owed),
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
