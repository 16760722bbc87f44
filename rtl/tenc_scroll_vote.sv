// Lookups of the scroll index, offset candidates per band and the band-stripe decision.
module tenc_scroll_vote #(
  parameter int CANDIDATES = 8
) (
  input  logic                  clk,
  input  logic                  rst,

  // BAND ROW ENDS ON THE BEAT BUS
  input  logic                  beat_valid,
  input  logic                  beat_band_row_last,
  input  logic                  beat_fresh,
  input  logic [1:0]            beat_band,
  input  logic [3:0]            beat_row,          // row in the stripe

  // ROW EVENTS
  input  logic                  row_valid,
  input  logic [31:0]           row_crc,
  input  logic [31:0]           row_previous_crc,  // the band's row before, c_0 in an initial run
  input  logic                  row_same,          // the row repeats the band's row before
  input  logic                  row_background,    // the row's CRC is its band's background CRC
  input  logic [1:0]            row_display,
  input  logic [1:0]            row_band,
  input  logic [11:0]           row_y,
  input  logic [3:0]            row_in_stripe,
  input  logic [7:0]            row_sy,
  input  logic                  row_fresh,
  input  logic                  row_last,          // last band row of the frame
  input  logic                  row_parity,
  input  logic [11:0]           frame_height,

  // ROWS OF LAST FRAME
  input  logic [3:0][31:0]      background,        // background CRC of each band, frame in progress
  input  logic                  background_loaded,
  input  logic [3:0][11:0]      band_next,         // next row of each band to be looked up
  input  logic [1:0][3:0][11:0] parity_rows,       // rows of each band that are in, each parity
  input  logic [1:0]            parity_ended,      // no more rows come for that parity's frame

  // BANK
  output logic                  lookup_read,
  output logic [7:0]            lookup_address,
  input  logic [7:0][127:0]     read_data,
  input  logic [1:0]            read_written,
  output logic [31:0]           lookup_crc,        // CRC that stage A compares with the entries
  input  logic [15:0]           crc_equal,         // entries whose CRC equals it

  // BACKGROUND PRECOMPUTE
  output logic                  precompute_request,
  input  logic                  precompute_grant,
  output logic                  precompute_busy,   // a precompute read falls in the next three cycles
  output logic [3:0]            precompute_owed,   // of each band, ready and not yet granted

  // DECISIONS
  output logic                  dec_valid,
  output logic                  dec_copy,
  output logic [12:0]           dec_offset,
  output logic [1:0]            dec_display,
  output logic [1:0]            dec_band,
  output logic [7:0]            dec_sy,
  output logic                  frame_done,
  output logic                  frame_done_parity
);

  localparam int ENTRIES = 16;
  localparam int HALF = CANDIDATES / 2;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_JOIN,                              // row m, c_0 and c_m both other than F
    OP_ABOVE,                             // row m, c_0 = F
    OP_BELOW,                             // row m, c_m = F
    OP_COVER,                             // row after m, c_r other than F
    OP_HIT,                               // row after m, c_r = F
    OP_UNIFORM_RUN,                       // row 15 of an initial run, c_0 other than F
    OP_UNIFORM_BACKGROUND                 // row 15 of an initial run, c_0 = F
  } op_t;

  // Bucket floor(crc[11:0] x 60 / 4096), 0 to 59
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] bucket_index(input logic [31:0] crc);
    logic [17:0] scaled;
    scaled = {crc[11:0], 6'd0} - {4'd0, crc[11:0], 2'd0};
    return scaled[17:12];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Offset of a row from y, saturated to 9 bits. Bits 12 to 9 of the difference are formed for
  // both borrows out of the lower nine bits, so only a nine-bit subtract follows the read.
  function automatic logic [8:0] offset_of(input logic [11:0] row, input logic [11:0] y);
    logic [9:0] low;                      // {borrow, difference}
    logic [3:0] high [2];
    logic [1:0] over;
    logic [1:0] under;

    low = {1'b0, row[8:0]} - {1'b0, y[8:0]};
    high[0] = {1'b0, row[11:9]} - {1'b0, y[11:9]};
    high[1] = high[0] - 4'd1;
    for (int b = 0; b < 2; b++) begin
      over[b] = !high[b][3] && (high[b][2:0] != 3'd0 || low[8]);
      under[b] = high[b][3] && (high[b][2:0] != 3'd7 || !low[8]);
    end
    if (over[low[9]]) begin
      return 9'h0FF;
    end else if (under[low[9]]) begin
      return 9'h100;
    end
    return low[8:0];
  endfunction

  // -128 to 128 and not 0
  function automatic logic in_range(input logic [9:0] offset);
    if (offset[9]) begin
      return offset[8:7] == 2'b11;
    end
    return !offset[8] && (!offset[7] || offset[6:0] == 7'd0) && offset != 10'd0;
  endfunction

  // The row after a run at offset hi is in range, tested on hi itself
  function automatic logic after_in_range(input logic [8:0] high);
    if (high[8]) begin
      return (high[7] || high[6:0] == 7'h7F) && high != 9'h1FF;
    end
    return !high[7];
  endfunction

  // x + 1 == y, tested bit by bit without a carry chain
  function automatic logic follows(input logic [8:0] x, input logic [8:0] y);
    logic carry;
    logic equal;

    equal = x[0] != y[0];
    carry = x[0] || !y[0];
    for (int i = 1; i < 9; i++) begin
      equal = equal && (x[i] ^ y[i]) == carry;
      carry = x[i] && !y[i];
    end
    return equal;
  endfunction

  // BAND STATE
  logic [3:0]                   initial_open;
  logic [3:0]                   first_background;     // c_0 = F
  logic [5:0]                   first_index [4];
  logic [3:0]                   spoiled;              // band-stripe began before F was loaded
  logic [CANDIDATES-1:0]        alive [4];
  logic [8:0]                   slot_offset [4][CANDIDATES];
  logic [3:0]                   pending;              // precompute wanted for the band's next row
  logic [3:0]                   hit_done;
  logic [CANDIDATES-1:0]        hit [4];              // slot row of the next row is a background row
  logic [3:0]                   uniform_found;
  logic [8:0]                   uniform_offset [4];

  // ROW EVENT
  logic [1:0] band;
  logic [3:0] row;
  logic       first;
  logic       active;
  logic       pre_read;

  assign band      = row_band;
  assign row       = row_in_stripe;
  assign first     = row == 4'd0;
  assign active    = !row_fresh;

  // The bucket of c_0 is read while the row's last beat is on the bus, a cycle ahead of the
  // event, for every row of an initial run of another CRC than F: row m joins its runs and row 15
  // of a uniform band-stripe takes its offset from them.
  assign pre_read  = beat_valid && beat_band_row_last && !beat_fresh && beat_row != 4'd0
                  && initial_open[beat_band] && !first_background[beat_band];

  // EVENT REGISTERS
  // Row events of any band are at least 16 cycles apart and a lookup takes four, so one set of
  // registers and a shifting stage bit serve every band.
  logic [3:1]  stage;
  op_t         event_op;
  logic [1:0]  event_band;
  logic [3:0]  event_row;
  logic [11:0] event_y;
  logic [7:0]  event_sy;
  logic [1:0]  event_display;
  logic        event_fresh;
  logic        event_last;
  logic        event_parity;
  logic        event_same;                // row_same of the event
  logic        event_background;          // row_background of the event
  logic        event_loaded;              // background_loaded at the event
  logic        event_lookup;              // an active row other than row 0
  logic        event_open;                // the band-stripe was in its initial run
  logic        pre_pending;               // the c_0 bucket read for this event arrives now
  logic        pre_fill;                  // and it is row 15's, which also fills the entry register
  logic [31:0] event_crc;
  logic [11:0] event_height;
  logic [2:0]  event_age;                 // cycles since the last row event, up to 7

  // The row's comparisons arrive late, so the band state is read and written a cycle after the
  // event, at stage 1. Nothing reads it in between.
  logic event_first;
  logic continues;
  logic row_m;
  logic event_main;                       // the row's own bucket is used
  op_t  op;

  assign event_first = event_row == 4'd0;
  assign continues   = !event_first && event_open && event_same;
  assign row_m       = !event_first && event_open && !event_same;
  assign event_main  = event_lookup && !event_background && !(event_open && event_same);

  always_comb begin
    if (event_fresh || event_first) begin
      op = OP_NONE;
    end else if (continues) begin
      if (event_row != 4'd15) begin
        op = OP_NONE;
      end else if (first_background[event_band]) begin
        op = OP_UNIFORM_BACKGROUND;
      end else begin
        op = OP_UNIFORM_RUN;
      end
    end else if (row_m) begin
      if (first_background[event_band]) begin
        op = OP_ABOVE;
      end else if (event_background) begin
        op = OP_BELOW;
      end else begin
        op = OP_JOIN;
      end
    end else if (event_background) begin
      op = OP_HIT;
    end else begin
      op = OP_COVER;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= '0;
      event_age <= 3'd7;
    end else begin
      stage <= {stage[2:1], row_valid};
      if (row_valid) begin
        event_age <= 3'd1;
      end else if (event_age != 3'd7) begin
        event_age <= event_age + 3'd1;
      end
    end
  end

  // Rows of the frame looked up
  logic [3:0][11:0] band_rows;
  logic             rows_ended;

  assign band_rows = parity_rows[event_parity];
  assign rows_ended = parity_ended[event_parity];

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_pending <= 1'b0;
      pre_fill <= 1'b0;
    end else begin
      pre_pending <= pre_read;
      pre_fill <= pre_read && beat_row == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      event_band <= band;
      event_row <= row;
      event_y <= row_y;
      event_sy <= row_sy;
      event_display <= row_display;
      event_fresh <= row_fresh;
      event_last <= row_last;
      event_parity <= row_parity;
      event_same <= row_same;
      event_background <= row_background;
      event_loaded <= background_loaded;
      event_lookup <= active && !first;
      event_open <= initial_open[band];
      event_crc <= row_crc;
      event_height <= frame_height;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      event_op <= op;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      initial_open <= '0;
    end else if (stage[1] && event_first) begin
      initial_open[event_band] <= 1'b1;
    end else if (stage[1] && row_m) begin
      initial_open[event_band] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[1] && event_first) begin
      first_background[event_band] <= event_background;
      first_index[event_band] <= bucket_index(event_crc);
      spoiled[event_band] <= !event_loaded;
    end
  end

  // BACKGROUND PRECOMPUTE SEQUENCE
  // Reads of addresses 60, 61 and 62 at steps 0, 2 and 4, stage A a step later, and each word on
  // the coverage array for two steps. The row word needed is in before the request.
  logic       sweep_active;
  logic [2:0] sweep_step;
  logic [1:0] sweep_band;
  logic       sweep_read;
  logic [3:0] sweep_ready;
  logic [1:0] sweep_pick;

  // ROWS NEEDED FOR A PRECOMPUTE
  // The band's next row plus 128, clamped to the frame height, is registered with the row and
  // height it came from, so that the grant and the bank address wait only on the compare with the
  // rows in. A band whose next row or height changed in the cycle before is not ready yet.
  logic [11:0] need_rows [4];
  logic [3:0]  need_never;                 // clamped to a height of 0
  logic [11:0] need_from [4];
  logic [11:0] need_height;

  always_ff @(posedge clk) begin
    need_height <= frame_height;
    for (int b = 0; b < 4; b++) begin
      logic [12:0] below;

      below = {1'b0, band_next[b]} + 13'd128;
      need_from[b] <= band_next[b];
      if (below >= {1'b0, frame_height}) begin
        need_rows[b] <= frame_height;
        need_never[b] <= frame_height == 12'd0;
      end else begin
        need_rows[b] <= below[11:0] + 12'd1;
        need_never[b] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic       settled;
      logic [1:0] row_in;

      settled = need_from[b] == band_next[b] && need_height == frame_height;
      row_in[0] = !need_never[b] && need_rows[b] <= parity_rows[0][b];
      row_in[1] = !need_never[b] && need_rows[b] <= parity_rows[1][b];
      sweep_ready[b] = pending[b] && settled && (row_in[event_parity] || parity_ended[event_parity]);
    end
    sweep_pick = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (sweep_ready[b]) begin
        sweep_pick = 2'(b);
      end
    end
  end

  assign precompute_request = (|sweep_ready) && !sweep_active && !row_valid && event_age >= 3'd4;
  assign precompute_owed = sweep_ready;
  assign precompute_busy = sweep_active && sweep_step <= 3'd4;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_step <= '0;
    end else if (precompute_grant) begin
      sweep_active <= 1'b1;
      sweep_step <= 3'd1;
    end else if (sweep_active) begin
      sweep_active <= sweep_step != 3'd7;
      sweep_step <= sweep_step + 3'd1;
    end
  end

  // One-hot copy of the band for the stage A operands, which would otherwise share the band's
  // fanout with the slot and address multiplexers.
  logic [3:0] sweep_select;

  always_ff @(posedge clk) begin
    if (precompute_grant) begin
      sweep_band <= sweep_pick;
      sweep_select <= 4'b0001 << sweep_pick;
    end
  end

  assign sweep_read = sweep_active && (sweep_step == 3'd2 || sweep_step == 3'd4);

  // BANK READS
  // The c_0 bucket a cycle ahead of the event, the row's own bucket in the event cycle, and the
  // background words of the precompute. The row's read is made for every row that looks up, and
  // its data is used only when the row needs it, to keep the CRC compares off the enable.
  // The grant is the latest input here, so the precompute's first read is chosen last. A grant
  // never comes with a row event, and a pre-read keeps the address.
  logic       main_read;
  logic [7:0] step_address;

  assign main_read = row_valid && active && !first;
  assign lookup_read = pre_read || main_read || sweep_read || precompute_grant;

  always_comb begin
    if (pre_read) begin
      step_address = {beat_band, first_index[beat_band]};
    end else if (main_read) begin
      step_address = {band, bucket_index(row_crc)};
    end else begin
      step_address = {sweep_band, 4'hF, sweep_step[2:1]};
    end
  end

  assign lookup_address = (precompute_grant && !pre_read) ? {sweep_pick, 4'hF, 2'd0} : step_address;

  // STAGE A
  // Runs on the macro outputs in the cycle the data arrives: the pre-read's in the event cycle,
  // the row's own bucket a cycle later, the precompute's at steps 1, 3 and 5.
  logic        a_pre;
  logic        a_main;
  logic        a_sweep;
  logic        a_fill;                    // the pre-read also fills the entry register
  logic [31:0] a_target;
  logic [11:0] a_y;
  logic [3:0]  a_row;
  logic        a_parity;

  // The pre-read of row 15 also fills the entry register, for a band-stripe still in its initial
  // run. When row 15 ends the run instead, its own read refills the register at stage 1, or with
  // c_15 = F no later step reads the entries.
  assign a_pre    = row_valid && pre_pending;
  assign a_main   = stage[1] && event_main;
  assign a_sweep  = sweep_active && sweep_step[0] && sweep_step != 3'd7;
  assign a_fill   = row_valid && pre_fill;
  assign a_row    = a_pre ? row : event_row;
  assign a_parity = a_pre ? row_parity : event_parity;

  logic [31:0] sweep_crc;
  logic [11:0] sweep_y;

  always_comb begin
    sweep_crc = '0;
    sweep_y = '0;
    for (int b = 0; b < 4; b++) begin
      sweep_crc = sweep_crc | (background[b] & {32{sweep_select[b]}});
      sweep_y = sweep_y | (band_next[b] & {12{sweep_select[b]}});
    end
  end

  always_comb begin
    if (a_pre) begin
      a_target = row_previous_crc;
      a_y = row_y;
    end else if (a_main) begin
      a_target = event_crc;
      a_y = event_y;
    end else begin
      a_target = sweep_crc;
      a_y = sweep_y;
    end
  end

  // Flags of both parities
  logic [1:0] a_written;

  assign a_written[0] = read_written[0] && !a_parity;
  assign a_written[1] = read_written[1] && a_parity;

  assign lookup_crc = a_target;

  logic [ENTRIES-1:0] a_match;
  logic [8:0]         a_low   [ENTRIES];
  logic [8:0]         a_high  [ENTRIES];
  logic [ENTRIES-1:0] a_long;
  logic [ENTRIES-1:0] a_above;
  logic [ENTRIES-1:0] a_below;

  // Offsets are saturated to 9 bits, and a saturated value never makes an in-range offset. The
  // run length comes from the entry itself, beside the offsets. A run holds row a_row when
  // end - start >= a_row - 1. Written entries never end before they start, so the upper eight
  // bits of start and end are equal or one apart, or the run is long enough, and only the lower
  // four bits are subtracted.
  logic [3:0] a_reach;

  assign a_reach = a_row - 4'd1;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_stage_a
    logic        valid;
    logic [30:0] entry;                   // start, end, parity and background fields
    logic [4:0]  low_span;
    logic [5:0]  next_span;

    assign valid = read_data[e/2][64*(e%2) + 63];
    assign entry = read_data[e/2][64*(e%2) +: 31];
    assign low_span = {1'b0, entry[10:7]} - {1'b0, entry[22:19]};
    assign next_span = {low_span[4], low_span} + 6'd16;
    assign a_match[e] = valid && a_written[entry[6]] && crc_equal[e];
    assign a_low[e] = offset_of(entry[30:19], a_y);
    assign a_high[e] = offset_of(entry[18:7], a_y);
    assign a_long[e] = a_row == 4'd0
                       || (entry[18:11] == entry[30:23] ? !low_span[4] && low_span[3:0] >= a_reach
                           : follows({1'b0, entry[30:23]}, {1'b0, entry[18:11]}) ? next_span >= {2'b00, a_reach}
                           : 1'b1);
    assign a_above[e] = entry[5:1] >= {1'b0, a_row};
    assign a_below[e] = entry[0];
  end

  // ENTRY AND RUN REGISTERS
  // Entries of the last bucket read, with offsets from the row looked up. The run register keeps
  // the c_0 runs of the pre-read for the join at row m.
  logic [ENTRIES-1:0] entry_match;
  logic [8:0]         entry_low   [ENTRIES];
  logic [8:0]         entry_high  [ENTRIES];
  logic [ENTRIES-1:0] entry_above;
  logic [ENTRIES-1:0] run_match;          // c_0 run
  logic [ENTRIES-1:0] run_long;           // long enough
  logic [8:0]         run_high    [ENTRIES];
  logic [ENTRIES-1:0] run_below;
  logic [9:0]         run_next    [ENTRIES];  // row after the run
  logic [ENTRIES-1:0] run_ok;             // and that row is at an in-range offset

  always_ff @(posedge clk) begin
    if (a_main || a_sweep || a_fill) begin
      entry_match <= a_match;
      entry_above <= a_above;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_low[e] <= a_low[e];
        entry_high[e] <= a_high[e];
      end
    end
    if (a_pre) begin
      run_match <= a_match;
      run_long <= a_long;
      run_below <= a_below;
      for (int e = 0; e < ENTRIES; e++) begin
        run_high[e] <= a_high[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      run_next[e] = {run_high[e][8], run_high[e]} + 10'd1;
      run_ok[e] = run_match[e] && run_long[e] && after_in_range(run_high[e]);
    end
  end

  // COVERAGE ARRAY
  // Half the slots of one band against every entry in a cycle: the lookup's band in stages B and
  // C, the precompute's band at steps 2 to 7.
  // The slot offsets are registered a cycle ahead, so no multiplexer or counter lies before the
  // compares: the lookup's lower half at stage 1 and upper half at stage 2, the precompute's
  // half at steps 1 to 6. A row's load at stage 5 can fall at the precompute's step 1, and its
  // offsets are then taken from the load.
  logic            array_sweep;
  logic            array_next;            // the precompute uses the array in the next cycle
  logic            array_forward;
  logic [8:0]      array_offset [HALF];
  logic [HALF-1:0] array_hit;

  assign array_next = sweep_active && sweep_step != 3'd0 && sweep_step != 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_sweep <= 1'b0;
    end else begin
      array_sweep <= array_next && !precompute_grant;
    end
  end

  always_comb begin
    for (int s = 0; s < HALF; s++) begin
      logic [8:0] offset;

      offset = array_offset[s];
      array_hit[s] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        array_hit[s] = array_hit[s] | (entry_match[e]
                                       && $signed(offset) >= $signed(entry_low[e])
                                       && $signed(offset) <= $signed(entry_high[e]));
      end
    end
  end

  // CANDIDATES AT ROW M
  // Half the entries in each of stages B and C. A c_m entry joins a c_0 run that ends on the row
  // above its start and is long enough. With c_0 = F the entry needs m background rows above, and
  // with c_m = F the run needs a background row below.
  logic                   candidate_half;     // copy of stage[3] for the join compares
  logic [ENTRIES/2-1:0]   half_candidate;
  logic [ENTRIES-1:0]     low_in_range;

  always_ff @(posedge clk) begin
    candidate_half <= stage[2];
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      low_in_range[e] = in_range({entry_low[e][8], entry_low[e]});
    end
    for (int i = 0; i < ENTRIES / 2; i++) begin
      logic [3:0] e;
      logic       joined;

      e = {stage[3], 3'(i)};
      joined = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        joined = joined | (run_ok[k] && run_next[k][8:0] == entry_low[{candidate_half, 3'(i)}]);
      end
      case (event_op)
        OP_JOIN:  half_candidate[i] = entry_match[e] && joined && low_in_range[e];
        OP_ABOVE: half_candidate[i] = entry_match[e] && entry_above[e] && low_in_range[e];
        OP_BELOW: half_candidate[i] = run_ok[e] && run_below[e];
        default:  half_candidate[i] = 1'b0;
      endcase
    end
  end

  logic [8:0] candidate_offset [ENTRIES];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      candidate_offset[e] = (event_op == OP_BELOW) ? run_next[e][8:0] : entry_low[e];
    end
  end

  // UNIFORM CLAMP UNITS
  // Offsets at which a run holds all 16 rows are low + 15 to high, clamped to the range, and the
  // one nearest 0 is taken, ties negative.
  logic [ENTRIES-1:0] clamp_ok;
  logic [8:0]         clamp_choice [ENTRIES];
  logic [9:0]         leaf_key [ENTRIES];       // distance of the choice from 0, ties negative

  // No clamp is built. The clamped bounds max(lo + 15, -128) and min(hi, 128) are in order
  // exactly when hi - lo >= 15, lo <= 113 and hi >= -128, and their signs are those of lo + 15
  // and hi, so lo is compared with constants.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_clamp
    logic [8:0] low;
    logic [9:0] span;
    logic       low_positive;               // lo + 15 > 0
    logic       low_negative;               // lo + 15 < 0
    logic       high_negative;

    assign low = entry_low[e] + 9'd15;
    assign span = {entry_high[e][8], entry_high[e]} - {entry_low[e][8], entry_low[e]};
    assign low_positive = $signed(entry_low[e]) > -9'sd15;
    assign low_negative = $signed(entry_low[e]) < -9'sd15;
    assign high_negative = entry_high[e][8];
    assign clamp_ok[e] = entry_match[e]
                         && !span[9] && (span[8:4] != 5'd0 || span[3:0] == 4'hF)
                         && $signed(entry_low[e]) <= 9'sd113
                         && $signed(entry_high[e]) >= -9'sd128
                         && !(!low_positive && !low_negative && entry_high[e] == 9'd0);
    assign clamp_choice[e] = high_negative ? entry_high[e]
                           : low_positive ? low
                           : low_negative ? 9'h1FF
                           : 9'd1;

    // The key is twice the distance from 0, less one for a negative choice, so ties go negative.
    // A negative choice's key is then the inverse of 2 x hi, and no negation is built. A missing
    // choice carries the largest key, so they need no found flags.
    assign leaf_key[e] = !clamp_ok[e] ? 10'h3FF
                       : high_negative ? {~entry_high[e], 1'b1}
                       : low_positive ? {low, 1'b0}
                       : low_negative ? {9'd0, 1'b1}
                       : {9'd1, 1'b0};
  end

  // First run with a choice, for c_0 other than F
  logic       first_found;
  logic [8:0] first_choice;

  always_comb begin
    first_found = 1'b0;
    first_choice = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (clamp_ok[e]) begin
        first_found = 1'b1;
        first_choice = clamp_choice[e];
      end
    end
  end

  // Nearest choice over the background words, for c_0 = F. Each word takes its two array steps:
  // the clamp units and a four-way choice leave four choices in the first, and those four meet
  // the choice of the words before in the second. Keys are registered with their choices.
  // Each choice compares every pair of keys side by side. A key wins when it is below every key
  // ahead of it and not above any key after it, so ties go to the first, as in a tree of
  // comparisons.
  logic [9:0] quarter_key [4];
  logic [8:0] quarter_choice [4];
  logic [9:0] partial_key [4];
  logic [8:0] partial_choice [4];
  logic [9:0] sweep_key;                  // key of the sweep's choice so far
  logic [9:0] best_key;
  logic       best_found;
  logic [8:0] best_choice;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [3:0] not_above [4];          // key i is not above key j, for i < j
      logic [3:0] wins;

      for (int i = 0; i < 4; i++) begin
        not_above[i] = '0;
        for (int j = i + 1; j < 4; j++) begin
          not_above[i][j] = leaf_key[4*g+i] <= leaf_key[4*g+j];
        end
      end
      quarter_key[g] = '0;
      quarter_choice[g] = '0;
      for (int i = 0; i < 4; i++) begin
        wins[i] = 1'b1;
        for (int j = 0; j < 4; j++) begin
          if (j < i) begin
            wins[i] = wins[i] && !not_above[j][i];
          end else if (j > i) begin
            wins[i] = wins[i] && not_above[i][j];
          end
        end
        quarter_key[g] = quarter_key[g] | (leaf_key[4*g+i] & {10{wins[i]}});
        quarter_choice[g] = quarter_choice[g] | (clamp_choice[4*g+i] & {9{wins[i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (array_sweep && !sweep_step[0]) begin
      for (int g = 0; g < 4; g++) begin
        partial_key[g] <= quarter_key[g];
        partial_choice[g] <= quarter_choice[g];
      end
    end
  end

  // The choice so far goes first, so it keeps a tie.
  always_comb begin
    logic [9:0] key [5];
    logic [8:0] choice [5];
    logic [4:0] not_above [5];
    logic [4:0] wins;

    key[0] = sweep_key;
    choice[0] = uniform_offset[sweep_band];
    for (int g = 0; g < 4; g++) begin
      key[g+1] = partial_key[g];
      choice[g+1] = partial_choice[g];
    end
    for (int i = 0; i < 5; i++) begin
      not_above[i] = '0;
      for (int j = i + 1; j < 5; j++) begin
        not_above[i][j] = key[i] <= key[j];
      end
    end
    best_key = '0;
    best_choice = '0;
    for (int i = 0; i < 5; i++) begin
      wins[i] = 1'b1;
      for (int j = 0; j < 5; j++) begin
        if (j < i) begin
          wins[i] = wins[i] && !not_above[j][i];
        end else if (j > i) begin
          wins[i] = wins[i] && not_above[i][j];
        end
      end
      best_key = best_key | (key[i] & {10{wins[i]}});
      best_choice = best_choice | (choice[i] & {9{wins[i]}});
    end
    best_found = wins[0] ? uniform_found[sweep_band] : 1'b1;
  end

  // STAGE B
  logic [HALF-1:0]        low_hit;
  logic [ENTRIES/2-1:0]   low_candidate;
  logic                   run_found;
  logic [8:0]             run_choice;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      low_hit <= array_hit;
      low_candidate <= half_candidate;
      run_found <= first_found;
      run_choice <= first_choice;
    end
  end

  // STAGE C
  // Slot votes, row-m candidates and the decision.
  logic [CANDIDATES-1:0] alive_next;
  logic [ENTRIES-1:0]    candidate;
  logic                  found;
  logic [8:0]            found_offset;
  logic                  rows_ok;
  logic [12:0]           below_row;
  logic [11:0]           need;

  assign candidate = {half_candidate, low_candidate};

  always_comb begin
    if (event_op == OP_HIT) begin
      alive_next = alive[event_band] & (hit_done[event_band] ? hit[event_band] : '0);
    end else begin
      alive_next = alive[event_band] & {array_hit, low_hit};
    end
  end

  // Lowest alive slot and first candidate, each half on its own. The lower halves come from
  // registers, so only the upper halves wait for the array and the joins.
  logic       slot_lower_found;
  logic [8:0] slot_lower_offset;
  logic       slot_upper_found;
  logic [8:0] slot_upper_offset;
  logic       candidate_lower_found;
  logic [8:0] candidate_lower_offset;
  logic       candidate_upper_found;
  logic [8:0] candidate_upper_offset;

  always_comb begin
    slot_lower_found = 1'b0;
    slot_lower_offset = '0;
    slot_upper_found = 1'b0;
    slot_upper_offset = '0;
    for (int s = HALF - 1; s >= 0; s--) begin
      if (alive_next[s]) begin
        slot_lower_found = 1'b1;
        slot_lower_offset = slot_offset[event_band][s];
      end
      if (alive_next[HALF + s]) begin
        slot_upper_found = 1'b1;
        slot_upper_offset = array_offset[s];
      end
    end
  end

  always_comb begin
    candidate_lower_found = 1'b0;
    candidate_lower_offset = '0;
    candidate_upper_found = 1'b0;
    candidate_upper_offset = '0;
    for (int e = ENTRIES / 2 - 1; e >= 0; e--) begin
      if (low_candidate[e]) begin
        candidate_lower_found = 1'b1;
        candidate_lower_offset = candidate_offset[e];
      end
      if (half_candidate[e]) begin
        candidate_upper_found = 1'b1;
        candidate_upper_offset = candidate_offset[ENTRIES / 2 + e];
      end
    end
  end

  always_comb begin
    found = 1'b0;
    found_offset = '0;
    case (event_op)
      OP_COVER, OP_HIT: begin
        found = slot_lower_found || slot_upper_found;
        found_offset = slot_lower_found ? slot_lower_offset : slot_upper_offset;
      end
      OP_JOIN, OP_ABOVE, OP_BELOW: begin
        found = candidate_lower_found || candidate_upper_found;
        found_offset = candidate_lower_found ? candidate_lower_offset : candidate_upper_offset;
      end
      OP_UNIFORM_RUN: begin
        found = run_found;
        found_offset = run_choice;
      end
      OP_UNIFORM_BACKGROUND: begin
        found = hit_done[event_band] && uniform_found[event_band];
        found_offset = uniform_offset[event_band];
      end
      default: begin
        found = 1'b0;
      end
    endcase
  end

  // A band-stripe that needs a row word the frame will never get is not copied.
  assign below_row = {1'b0, event_y} + 13'd128;
  assign need = (below_row >= {1'b0, event_height}) ? event_height - 12'd1 : below_row[11:0];
  assign rows_ok = !rows_ended || need < band_rows[event_band];

  logic decide;

  assign decide = stage[3] && event_row == 4'd15;

  always_ff @(posedge clk) begin
    if (rst) begin
      dec_valid <= 1'b0;
      dec_copy <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      dec_valid <= decide;
      frame_done <= decide && event_last;
      if (decide) begin
        dec_copy <= found && !event_fresh && !spoiled[event_band] && rows_ok;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      dec_offset <= {{4{found_offset[8]}}, found_offset};
      dec_display <= event_display;
      dec_band <= event_band;
      dec_sy <= event_sy;
      frame_done_parity <= event_parity;
    end
  end

  // STAGE D
  // Row m loads the slots with its candidates in entry order. Each candidate moves down by the
  // number of non-candidates ahead of it, one bit of that count per layer, lowest bit first, so
  // no two ever meet.
  // The count is registered and the moves made a cycle later. The slots are next read for the
  // precompute's array operands at its step 1, which may be the cycle of the load and then
  // takes the load's offsets, and the entry registers that give the offsets hold until then.
  localparam int LAYERS = 4;

  logic [ENTRIES-1:0]    load_candidate;
  logic                  load_valid;
  logic                  load_move;
  logic [3:0]            gap [ENTRIES];
  logic [3:0]            load_gap [ENTRIES];
  logic [3:0]            ahead [LAYERS+1][ENTRIES];     // non-candidates ahead, summed in a prefix tree
  logic [13:0]           pack [LAYERS+1][ENTRIES];      // {valid, gap, offset}
  logic [CANDIDATES-1:0] load_alive;
  logic [8:0]            load_offset [CANDIDATES];

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
      load_move <= 1'b0;
    end else begin
      load_valid <= stage[3] && (event_op == OP_JOIN || event_op == OP_ABOVE || event_op == OP_BELOW);
      load_move <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      load_candidate <= candidate;
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      ahead[0][e] = (e == 0) ? 4'd0 : 4'(!load_candidate[e-1]);
    end
    for (int k = 0; k < LAYERS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        ahead[k+1][e] = (e >= (1 << k)) ? ahead[k][e] + ahead[k][e - (1 << k)] : ahead[k][e];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      gap[e] = ahead[LAYERS][e];
    end
  end

  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int e = 0; e < ENTRIES; e++) begin
        load_gap[e] <= gap[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      pack[0][e] = {load_candidate[e], load_gap[e], candidate_offset[e]};
    end
    for (int k = 0; k < LAYERS; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (e + (1 << k) < ENTRIES && pack[k][e + (1 << k)][13] && pack[k][e + (1 << k)][9 + k]) begin
          pack[k+1][e] = pack[k][e + (1 << k)];
        end else if (pack[k][e][13] && !pack[k][e][9 + k]) begin
          pack[k+1][e] = pack[k][e];
        end else begin
          pack[k+1][e] = '0;
        end
      end
    end
    for (int slot = 0; slot < CANDIDATES; slot++) begin
      load_alive[slot] = pack[LAYERS][slot][13];
      load_offset[slot] = pack[LAYERS][slot][8:0];
    end
  end

  // SLOTS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int b = 0; b < 4; b++) begin
        alive[b] <= '0;
      end
    end else if (stage[1] && event_first) begin
      alive[event_band] <= '0;
    end else if (load_move) begin
      alive[event_band] <= load_alive;
    end else if (stage[3] && (event_op == OP_COVER || event_op == OP_HIT)) begin
      alive[event_band] <= alive_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load_move) begin
      for (int s = 0; s < CANDIDATES; s++) begin
        slot_offset[event_band][s] <= load_offset[s];
      end
    end
  end

  // ARRAY OPERANDS
  assign array_forward = load_move && event_band == sweep_band;

  always_ff @(posedge clk) begin
    if (array_next) begin
      for (int s = 0; s < HALF; s++) begin
        if (array_forward) begin
          array_offset[s] <= load_offset[HALF * int'(!sweep_step[0]) + s];
        end else begin
          array_offset[s] <= slot_offset[sweep_band][HALF * int'(!sweep_step[0]) + s];
        end
      end
    end else if (stage[1] || stage[2]) begin
      for (int s = 0; s < HALF; s++) begin
        array_offset[s] <= slot_offset[event_band][HALF * int'(stage[2]) + s];
      end
    end
  end

  // PRECOMPUTE STATE
  // Wanted after a row whose band-stripe has live slots, and after row 14 of an initial run of F
  // for the uniform choice. A request not served before the band's next row is dropped, and that
  // row then finds no background row.
  logic want;

  always_comb begin
    case (event_op)
      OP_COVER, OP_HIT:            want = |alive_next;
      OP_JOIN, OP_ABOVE, OP_BELOW: want = |candidate;
      default:                     want = event_row == 4'd14 && initial_open[event_band]
                                          && first_background[event_band];
    endcase
    want = want && !event_fresh && event_row != 4'd15;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      hit_done <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (stage[1] && event_band == 2'(b)) begin
          pending[b] <= 1'b0;
        end else if (precompute_grant && sweep_pick == 2'(b)) begin
          pending[b] <= 1'b0;
        end else if (stage[3] && event_band == 2'(b)) begin
          pending[b] <= want;
        end
        if (stage[3] && event_band == 2'(b)) begin
          hit_done[b] <= 1'b0;
        end else if (sweep_active && sweep_step == 3'd7 && sweep_band == 2'(b)) begin
          hit_done[b] <= 1'b1;
        end
      end
    end
  end

  // The sweep's results are cleared at step 1 rather than with the grant, to keep the grant off
  // their enables. Nothing reads them in between.
  always_ff @(posedge clk) begin
    if (sweep_active && sweep_step == 3'd1) begin
      hit[sweep_band] <= '0;
      uniform_found[sweep_band] <= 1'b0;
      sweep_key <= 10'h3FF;
    end else if (array_sweep) begin
      if (sweep_step[0]) begin
        hit[sweep_band][CANDIDATES-1:HALF] <= hit[sweep_band][CANDIDATES-1:HALF] | array_hit;
        uniform_found[sweep_band] <= best_found;
        sweep_key <= best_key;
        uniform_offset[sweep_band] <= best_choice;
      end else begin
        hit[sweep_band][HALF-1:0] <= hit[sweep_band][HALF-1:0] | array_hit;
      end
    end
  end

endmodule
