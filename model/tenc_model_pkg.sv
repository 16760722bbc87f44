package tenc_model_pkg;

  // COMMAND CODES
  localparam logic [3:0] CMD_COPY_RECT   = 4'd1;
  localparam logic [3:0] CMD_CACHE_REF   = 4'd2;
  localparam logic [3:0] CMD_NEW_TILE    = 4'd3;
  localparam logic [3:0] CMD_FRAME_END   = 4'd4;
  localparam logic [3:0] CMD_CACHE_FLUSH = 4'd5;

  // CRC
  localparam logic [63:0] CRC64_POLY  = 64'h42F0E1EBA9EA3693;
  localparam logic [31:0] CRC32C_POLY = 32'h1EDC6F41;

  // Static methods, so that simulators call them rather than copy them into every caller.
  class tenc_crc;
    static logic [63:0] crc64_table [256];
    static logic [31:0] crc32c_table [256];

    static function void build_crc_tables();
      logic [63:0] value64;
      logic [31:0] value32;
      for (int b = 0; b < 256; b++) begin
        value64 = {b[7:0], 56'd0};
        value32 = {b[7:0], 24'd0};
        for (int i = 0; i < 8; i++) begin
          value64 = value64[63] ? ((value64 << 1) ^ CRC64_POLY) : (value64 << 1);
          value32 = value32[31] ? ((value32 << 1) ^ CRC32C_POLY) : (value32 << 1);
        end
        crc64_table[b] = value64;
        crc32c_table[b] = value32;
      end
    endfunction

    // Beats are fed most significant bit first, so byte 15 goes first.
    static function logic [63:0] crc64_beat(logic [63:0] crc, logic [127:0] beat);
      for (int i = 15; i >= 0; i--) begin
        crc = (crc << 8) ^ crc64_table[crc[63:56] ^ beat[8*i +: 8]];
      end
      return crc;
    endfunction

    static function logic [31:0] crc32c_beat(logic [31:0] crc, logic [127:0] beat);
      for (int i = 15; i >= 0; i--) begin
        crc = (crc << 8) ^ crc32c_table[crc[31:24] ^ beat[8*i +: 8]];
      end
      return crc;
    endfunction

    // Bit-serial forms, used only to check the tables
    static function logic [63:0] crc64_serial(logic [63:0] crc, logic [127:0] data, int bits);
      logic feedback;
      for (int i = bits - 1; i >= 0; i--) begin
        feedback = crc[63] ^ data[i];
        crc = crc << 1;
        if (feedback) crc = crc ^ CRC64_POLY;
      end
      return crc;
    endfunction

    static function logic [31:0] crc32c_serial(logic [31:0] crc, logic [127:0] data, int bits);
      logic feedback;
      for (int i = bits - 1; i >= 0; i--) begin
        feedback = crc[31] ^ data[i];
        crc = crc << 1;
        if (feedback) crc = crc ^ CRC32C_POLY;
      end
      return crc;
    endfunction

    // Returns an empty string when the tables agree with the serial forms and the check value.
    static function string crc_self_check();
      logic [127:0] beat;
      logic [63:0] check64;
      logic [71:0] digits;
      tenc_crc::build_crc_tables();
      for (int n = 0; n < 64; n++) begin
        beat = {$urandom, $urandom, $urandom, $urandom};
        if (tenc_crc::crc64_beat(64'h0123456789ABCDEF ^ {32'd0, n}, beat) != tenc_crc::crc64_serial(64'h0123456789ABCDEF ^ {32'd0, n}, beat, 128))
          return "CRC-64 table disagrees with the serial form";
        if (tenc_crc::crc32c_beat(32'h89ABCDEF ^ n, beat) != tenc_crc::crc32c_serial(32'h89ABCDEF ^ n, beat, 128))
          return "CRC-32C table disagrees with the serial form";
      end
      // "123456789" with all-ones start and no final XOR is CRC-64/WE's check value inverted
      digits = "123456789";
      check64 = tenc_crc::crc64_serial(64'hFFFF_FFFF_FFFF_FFFF, {56'd0, digits}, 72);
      if (check64 != ~64'h62EC59E3F1A4F00A)
        return $sformatf("CRC-64 check value %016h", check64);
      return "";
    endfunction
  endclass

  // CACHE MIRROR
  // The client's copy of the 4-way, 2048-set index with tree PLRU and the empty-way rule.
  class cache_mirror;
    bit          valid [8192];
    logic [38:0] tag   [8192];
    logic [49:0] key   [8192];
    logic [2:0]  plru  [2048];

    function new();
      flush();
    endfunction

    function void flush();
      for (int s = 0; s < 8192; s++) begin
        valid[s] = 0;
        tag[s] = '0;
        key[s] = '0;
      end
      for (int s = 0; s < 2048; s++) plru[s] = '0;
    endfunction

    static function logic [38:0] stored_tag(logic [49:0] k);
      return (k[49:11] == '0) ? 39'd1 : k[49:11];
    endfunction

    function int find(logic [49:0] k);
      int set = int'(k[10:0]);
      for (int way = 0; way < 4; way++) begin
        if (valid[set*4 + way] && tag[set*4 + way] == stored_tag(k)) return way;
      end
      return -1;
    endfunction

    function int victim(int set);
      logic [2:0] bits = plru[set];
      for (int way = 0; way < 4; way++) begin
        if (!valid[set*4 + way]) return way;
      end
      if (!bits[0]) return bits[1] ? 1 : 0;
      return bits[2] ? 3 : 2;
    endfunction

    function void touch(int set, int way);
      plru[set][0] = (way < 2);
      if (way < 2) plru[set][1] = (way == 0);
      else plru[set][2] = (way == 2);
    endfunction

    function void fill(int set, int way, logic [49:0] k);
      valid[set*4 + way] = 1;
      tag[set*4 + way] = stored_tag(k);
      key[set*4 + way] = k;
    endfunction
  endclass

  // SCROLL INDEX
  localparam int SCROLL_RANGE      = 128;  // offsets 1 to 128 rows either way, and the rows sent ahead
  localparam int SCROLL_AHEAD      = 160;  // row words taken at most this far below the next lookup
  localparam int SCROLL_BUCKETS    = 60;   // hashed buckets a band
  localparam int SCROLL_ADDRESSES  = 63;   // hashed buckets and the background bucket's three words
  localparam int SCROLL_ENTRIES    = 16;   // per address
  localparam int SCROLL_CROWDED    = 4;    // live entries of one CRC that make it the next background CRC
  localparam int SCROLL_FROZEN     = 32;   // background CRC tracked over all rows but the last 32

  // The index bank of all four bands with its two frame parities, one band of a frame decided at
  // a time. Each lookup follows the inserts up to SCROLL_RANGE rows below it. Later inserts change
  // nothing that it can see, so this order gives the outcome of every timing.
  class scroll_model;
    int candidates;
    bit parity;                       // of the frame being decided

    bit          written      [2][4][SCROLL_ADDRESSES];
    int          last_row     [2];                      // last row of each parity's frame
    bit          entry_valid  [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];
    bit          entry_parity [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];
    logic [31:0] entry_crc    [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];
    int          entry_start  [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];
    int          entry_end    [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];
    int          entry_above  [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];  // background rows above, up to 16
    bit          entry_below  [4][SCROLL_ADDRESSES][SCROLL_ENTRIES];  // background row directly below

    // side words, the background CRC of each display's next frame
    logic [31:0] side_background [4][4];

    // band in progress
    int          display;
    int          band;
    logic [31:0] background;
    int          background_count;
    bit          run_open;
    bit          run_background;
    int          run_address;
    int          run_slot;
    bit          crowded_valid;
    logic [31:0] crowded;

    // band-stripe in progress
    logic [31:0] first_crc;
    int          initial_rows;
    bit          initial_open;
    int          first_start [$];     // row 0's runs from the latest pre-read, in entry order
    int          first_end   [$];
    bit          first_below [$];
    bit          slot_valid  [16];
    int          slot_offset [16];
    int          slot_mask   [16];

    // decisions, one per stripe of the band
    bit copy [];
    int offset [];
    int slot [];                      // winning candidate slot, -1 for no copy or a uniform band-stripe
    bit uniform [];

    function new(int count);
      candidates = count;
      for (int d = 0; d < 4; d++) begin
        for (int b = 0; b < 4; b++) side_background[d][b] = '0;
      end
      clear();
    endfunction

    // Core reset: the first frame after it takes parity 0
    function void clear();
      parity = 1;
      for (int q = 0; q < 2; q++) begin
        last_row[q] = -1;
        for (int b = 0; b < 4; b++) begin
          for (int a = 0; a < SCROLL_ADDRESSES; a++) written[q][b][a] = 0;
        end
      end
    endfunction

    // Every accepted frame takes the other parity, whose flags were cleared once the frame
    // before it had its first rows in.
    function void next_frame();
      parity = !parity;
      for (int b = 0; b < 4; b++) begin
        for (int a = 0; a < SCROLL_ADDRESSES; a++) written[parity][b][a] = 0;
      end
    endfunction

    static function int bucket_of(logic [31:0] crc);
      return (int'(crc[11:0]) * SCROLL_BUCKETS) / 4096;
    endfunction

    // Free: never written, written under a flag now cleared, or out of reach of every lookup still
    // to come. A lookup of row y reaches up to row y - 129 (the end of row 0's run at offset -128),
    // and rows are taken up to y + 160, hence 289. The other frame's remaining lookups are of its
    // rows from H - 33 on, because a preload waits for that row.
    function bit entry_free(int a, int e, int y);
      bit q = entry_parity[band][a][e];
      if (!entry_valid[band][a][e] || !written[q][band][a]) return 1;
      if (q == parity) return entry_end[band][a][e] < y - (SCROLL_AHEAD + SCROLL_RANGE + 1);
      return entry_end[band][a][e] < last_row[q] - (SCROLL_FROZEN + SCROLL_RANGE + 1);
    endfunction

    function bit entry_current(int a, int e);
      return entry_valid[band][a][e] && entry_parity[band][a][e] == parity && written[parity][band][a];
    endfunction

    // The open run's held word must still end on the row above (V3-6)
    function bit run_ends_above(int y);
      return run_open && entry_current(run_address, run_slot) && entry_end[band][run_address][run_slot] == y - 1;
    endfunction

    function int live_runs(int a, int y, logic [31:0] crc);
      int count = 0;
      for (int e = 0; e < SCROLL_ENTRIES; e++) begin
        if (!entry_free(a, e, y) && entry_parity[band][a][e] == parity && entry_crc[band][a][e] == crc) count++;
      end
      return count;
    endfunction

    // A CRC whose new run finds four live runs of it in the words read is the next frame's
    // background CRC (V3-4). Rows sent ahead do not count, so a preload changes nothing.
    function void note_crowding(int y, logic [31:0] crc, int count);
      if (y >= SCROLL_RANGE && count >= SCROLL_CROWDED) begin
        crowded_valid = 1;
        crowded = crc;
      end
    endfunction

    function int free_slot(int a, int y);
      for (int e = 0; e < SCROLL_ENTRIES; e++) if (entry_free(a, e, y)) return e;
      return -1;
    endfunction

    // The first write of a frame to an address keeps only the other frame's flagged entries (IX-1).
    function void write_entry(int a, int e, int y, logic [31:0] crc);
      if (!written[parity][band][a]) begin
        for (int k = 0; k < SCROLL_ENTRIES; k++) begin
          if (entry_parity[band][a][k] == parity || !written[!parity][band][a]) entry_valid[band][a][k] = 0;
        end
        written[parity][band][a] = 1;
      end
      entry_valid[band][a][e] = 1;
      entry_parity[band][a][e] = parity;
      entry_crc[band][a][e] = crc;
      entry_start[band][a][e] = y;
      entry_end[band][a][e] = y;
      entry_above[band][a][e] = background_count;
      entry_below[band][a][e] = 0;
      run_open = 1;
      run_address = a;
      run_slot = e;
    endfunction

    // Last frame's row word of row y
    function void insert(int y, logic [31:0] crc);
      int a = bucket_of(crc);
      int target = -1;
      int target_address = -1;
      int same = 0;

      // background row: extend the open background run, or mark the run above and start one
      if (crc == background) begin
        if (run_background && run_ends_above(y)) entry_end[band][run_address][run_slot] = y;
        else begin
          if (run_ends_above(y)) entry_below[band][run_address][run_slot] = 1;
          for (int address = SCROLL_BUCKETS; address < SCROLL_ADDRESSES && target < 0; address++) begin
            same += live_runs(address, y, crc);
            target = free_slot(address, y);
            target_address = address;
          end
          note_crowding(y, crc, same);
          if (target < 0) run_open = 0;
          else begin
            write_entry(target_address, target, y, crc);
            run_background = 1;
          end
        end
        if (background_count < 16) background_count++;
        return;
      end

      // extension of the row above's run
      if (!run_background && run_ends_above(y) && run_address == a && entry_crc[band][a][run_slot] == crc) begin
        entry_end[band][a][run_slot] = y;
        background_count = 0;
        return;
      end

      // lowest free slot, or the row is not kept
      note_crowding(y, crc, live_runs(a, y, crc));
      target = free_slot(a, y);
      if (target < 0) run_open = 0;
      else begin
        write_entry(a, target, y, crc);
        run_background = 0;
      end
      background_count = 0;
    endfunction

    static function bit in_range(int row_offset);
      return row_offset != 0 && row_offset >= -SCROLL_RANGE && row_offset <= SCROLL_RANGE;
    endfunction

    // Last frame's row x lies in a background run of this frame's parity.
    function bit background_hit(int x);
      for (int a = SCROLL_BUCKETS; a < SCROLL_ADDRESSES; a++) begin
        for (int e = 0; e < SCROLL_ENTRIES; e++) begin
          if (entry_current(a, e) && entry_crc[band][a][e] == background && entry_start[band][a][e] <= x && x <= entry_end[band][a][e])
            return 1;
        end
      end
      return 0;
    endfunction

    // Pre-read of row 0's bucket: its runs in entry order
    function void read_first_runs();
      int a = bucket_of(first_crc);
      first_start.delete();
      first_end.delete();
      first_below.delete();
      for (int e = 0; e < SCROLL_ENTRIES; e++) begin
        if (entry_current(a, e) && entry_crc[band][a][e] == first_crc) begin
          first_start.push_back(entry_start[band][a][e]);
          first_end.push_back(entry_end[band][a][e]);
          first_below.push_back(entry_below[band][a][e]);
        end
      end
    endfunction

    function void load(int row, int row_offset);
      for (int s = 0; s < candidates; s++) begin
        if (!slot_valid[s]) begin
          slot_valid[s] = 1;
          slot_offset[s] = row_offset;
          slot_mask[s] = (1 << (row + 1)) - 1;
          return;
        end
      end
    endfunction

    // This frame's row y, and at the band-stripe's last row the decision
    function void lookup(int y, logic [31:0] crc);
      int a = bucket_of(crc);
      int row = y % 16;
      int match_start [$];
      int match_end [$];
      int match_above [$];
      int row_offset;
      bit hit;

      // entries of this row's CRC, in entry order (rows with the background CRC read none)
      if (crc != background) begin
        for (int e = 0; e < SCROLL_ENTRIES; e++) begin
          if (entry_current(a, e) && entry_crc[band][a][e] == crc) begin
            match_start.push_back(entry_start[band][a][e]);
            match_end.push_back(entry_end[band][a][e]);
            match_above.push_back(entry_above[band][a][e]);
          end
        end
      end

      if (row == 0) begin
        first_crc = crc;
        initial_rows = 1;
        initial_open = 1;
        first_start.delete();
        first_end.delete();
        first_below.delete();
        foreach (slot_valid[s]) slot_valid[s] = 0;
        return;
      end

      if (initial_open && first_crc != background) read_first_runs();

      if (initial_open && crc == first_crc) initial_rows++;
      else if (initial_open) begin
        // row m: each candidate's rows 0 to m-1 have row 0's CRC and row m has this one
        initial_open = 0;
        if (first_crc == background) begin
          foreach (match_start[i]) begin
            row_offset = match_start[i] - y;
            if (in_range(row_offset) && match_above[i] >= initial_rows) load(row, row_offset);
          end
        end
        else if (crc == background) begin
          foreach (first_start[j]) begin
            row_offset = first_end[j] + 1 - y;
            if (in_range(row_offset) && first_below[j] && first_end[j] - first_start[j] + 1 >= initial_rows) load(row, row_offset);
          end
        end
        else begin
          foreach (match_start[i]) begin
            row_offset = match_start[i] - y;
            hit = 0;
            foreach (first_start[j]) begin
              if (first_end[j] + 1 == match_start[i] && first_end[j] - first_start[j] + 1 >= initial_rows) hit = 1;
            end
            if (hit && in_range(row_offset)) load(row, row_offset);
          end
        end
      end
      else begin
        for (int s = 0; s < candidates; s++) begin
          if (slot_valid[s]) begin
            hit = 0;
            if (crc == background) hit = background_hit(y + slot_offset[s]);
            else begin
              foreach (match_start[i]) begin
                if (match_start[i] <= y + slot_offset[s] && y + slot_offset[s] <= match_end[i]) hit = 1;
              end
            end
            if (hit) slot_mask[s] |= (1 << row);
          end
        end
      end

      if (row == 15) decide(y / 16);
    endfunction

    // Offset nearest 0 in low..high, ties negative; 0 when the range holds no offset
    static function int nearest_offset(int low, int high);
      if (low < -SCROLL_RANGE) low = -SCROLL_RANGE;
      if (high > SCROLL_RANGE) high = SCROLL_RANGE;
      if (low > high || (low == 0 && high == 0)) return 0;
      if (high < 0) return high;
      if (low > 0) return low;
      if (low < 0) return -1;
      return 1;
    endfunction

    function void decide(int stripe);
      int first_row = 16 * stripe;
      int choice;
      copy[stripe] = 0;
      offset[stripe] = 0;
      slot[stripe] = -1;
      uniform[stripe] = 0;

      // uniform band-stripe of the background CRC: nearest 0 over every background run
      if (initial_open && first_crc == background) begin
        for (int a = SCROLL_BUCKETS; a < SCROLL_ADDRESSES; a++) begin
          for (int e = 0; e < SCROLL_ENTRIES; e++) begin
            if (!entry_current(a, e) || entry_crc[band][a][e] != background) continue;
            choice = nearest_offset(entry_start[band][a][e] - first_row, entry_end[band][a][e] - (first_row + 15));
            if (choice == 0) continue;
            if (!copy[stripe] || choice * choice < offset[stripe] * offset[stripe]
                || (choice * choice == offset[stripe] * offset[stripe] && choice < 0)) begin
              copy[stripe] = 1;
              uniform[stripe] = 1;
              offset[stripe] = choice;
            end
          end
        end
        return;
      end

      // uniform band-stripe of another CRC: the first run of row 0's bucket that holds it
      if (initial_open) begin
        foreach (first_start[j]) begin
          choice = nearest_offset(first_start[j] - first_row, first_end[j] - (first_row + 15));
          if (choice != 0) begin
            copy[stripe] = 1;
            uniform[stripe] = 1;
            offset[stripe] = choice;
            return;
          end
        end
        return;
      end

      for (int s = 0; s < candidates; s++) begin
        if (slot_valid[s] && slot_mask[s] == 'hFFFF) begin
          copy[stripe] = 1;
          offset[stripe] = slot_offset[s];
          slot[stripe] = s;
          return;
        end
      end
    endfunction

    // The CRC of the longest run of equal rows among the first count rows, the first on ties
    static function logic [31:0] longest_run(logic [31:0] rows [], int count);
      logic [31:0] best = rows[0];
      int best_length = 0;
      int length = 0;
      for (int y = 0; y < count; y++) begin
        length = (y > 0 && rows[y] == rows[y - 1]) ? length + 1 : 1;
        if (length > best_length) begin
          best_length = length;
          best = rows[y];
        end
      end
      return best;
    endfunction

    // One band of the frame in progress (after next_frame). The first rows_in of last frame's row
    // words arrive, and the band-stripes of stripes below first_fresh are looked up and decided.
    // The band's background CRC comes from the display's side word, and this frame's rows and
    // inserts then set the side word for the display's next frame.
    function void decide_band(int band_number, int rows_high, logic [31:0] previous_rows [], logic [31:0] rows [],
                              int first_fresh, int rows_in, int display_number = 0);
      int stripes = rows_high / 16;
      int lead = (rows_high < SCROLL_RANGE) ? rows_high : SCROLL_RANGE;
      int inserted = 0;
      display = display_number;
      band = band_number;
      copy = new[stripes];
      offset = new[stripes];
      slot = new[stripes];
      uniform = new[stripes];
      foreach (slot[s]) slot[s] = -1;
      background = side_background[display][band];
      background_count = 0;
      run_open = 0;
      run_background = 0;
      initial_open = 0;
      crowded_valid = 0;
      last_row[parity] = rows_high - 1;
      if (rows_in > rows_high) rows_in = rows_high;

      // rows sent ahead, beside last frame's entries
      while (inserted < lead && inserted < rows_in) begin
        insert(inserted, previous_rows[inserted]);
        inserted++;
      end

      // last frame's flags cleared
      for (int a = 0; a < SCROLL_ADDRESSES; a++) written[!parity][band][a] = 0;

      for (int y = 0; y < rows_high && y < 16 * first_fresh; y++) begin
        while (inserted < rows_in && inserted <= y + SCROLL_RANGE) begin
          insert(inserted, previous_rows[inserted]);
          inserted++;
        end
        lookup(y, rows[y]);
      end
      while (inserted < rows_in) begin
        insert(inserted, previous_rows[inserted]);
        inserted++;
      end

      write_side(rows, rows_high);
    endfunction

    // Side word, frozen at row H-33
    function void write_side(logic [31:0] rows [], int rows_high);
      side_background[display][band] = crowded_valid ? crowded : longest_run(rows, rows_high - SCROLL_FROZEN);
    endfunction
  endclass

  // CAPTURED FRAME AND ITS EXPECTED OUTCOME
  class frame_record;
    int display;
    int width;
    int height;
    int tiles_wide;
    int stripes;
    int bands;
    int unsigned pix [];
    bit dirty [];
    int dirty_beat [];                // beat of a dirty tile that carries tuser[1], -1 for every beat
    logic [63:0] hash [];
    logic [31:0] row_crc [];          // [y*4 + band]

    bit dropped;
    bit expect_drop;
    bit fresh;                        // from its first stripe
    int fresh_from;                   // first fresh stripe, stripes when none
    bit prev_wrong_display;           // host sends this frame's hashes under another display
    int prev_junk_words;              // host words ahead of the frame's first hash
    int junk_beats;                   // beats without start-of-frame ahead of the frame
    int gap_before [$];               // beats preceded by one idle cycle
    frame_record prev_source;
    int number;
    bit held [];
    bit copy [];                      // per band-stripe [sy*4 + band]
    int offset [];
    int slot [];
    bit uniform [];
    int held_count [];
    bit scrolled [];                  // built as a scrolled band-stripe
    int expected_commands;

    bit tile_seen [];
    bit copy_seen [];
    int last_tx [];
    longint last_beat_cycle [];
    longint first_command_cycle [];
    int commands_seen;
    logic [63:0] captured [];
    int captured_count;
    bit started;
    bit aborted;

    function new(int d, int w, int h);
      display = d;
      width = w;
      height = h;
      tiles_wide = w / 16;
      stripes = h / 16;
      bands = (tiles_wide + 63) / 64;
      pix = new[w * h];
      dirty = new[tiles_wide * stripes];
      dirty_beat = new[tiles_wide * stripes];
      hash = new[tiles_wide * stripes];
      row_crc = new[h * 4];
      held = new[tiles_wide * stripes];
      tile_seen = new[tiles_wide * stripes];
      captured = new[tiles_wide * stripes];
      copy = new[stripes * 4];
      offset = new[stripes * 4];
      slot = new[stripes * 4];
      uniform = new[stripes * 4];
      held_count = new[stripes * 4];
      scrolled = new[stripes * 4];
      copy_seen = new[stripes * 4];
      last_tx = new[stripes * 4];
      last_beat_cycle = new[stripes * 4];
      first_command_cycle = new[stripes * 4];
      foreach (dirty_beat[i]) dirty_beat[i] = -1;
      foreach (last_tx[i]) last_tx[i] = -1;
      foreach (last_beat_cycle[i]) last_beat_cycle[i] = -1;
      foreach (first_command_cycle[i]) first_command_cycle[i] = -1;
    endfunction

    function int tiles();
      return tiles_wide * stripes;
    endfunction

    function int band_beats(int b);
      int beats = width / 4 - 256 * b;
      return (beats > 256) ? 256 : beats;
    endfunction

    function logic [127:0] beat(int bx, int y);
      int base = y * width + 4 * bx;
      return {pix[base + 3], pix[base + 2], pix[base + 1], pix[base]};
    endfunction

    function void compute_hashes();
      logic [63:0] crc64;
      logic [31:0] crc32;
      for (int sy = 0; sy < stripes; sy++) begin
        for (int tx = 0; tx < tiles_wide; tx++) begin
          crc64 = '1;
          for (int r = 0; r < 16; r++) begin
            for (int k = 0; k < 4; k++) crc64 = tenc_crc::crc64_beat(crc64, beat(4 * tx + k, 16 * sy + r));
          end
          hash[sy * tiles_wide + tx] = crc64;
        end
      end
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < bands; b++) begin
          crc32 = '1;
          for (int k = 0; k < band_beats(b); k++) crc32 = tenc_crc::crc32c_beat(crc32, beat(256 * b + k, y));
          row_crc[y * 4 + b] = crc32;
        end
      end
    endfunction

    // HASH STREAMS
    function logic [63:0] row_word(int y, int b);
      return {18'd0, 2'(b), 12'(y), row_crc[y * 4 + b]};
    endfunction

    // m_hash in the order the block sends it. user is {kind, first word}, kind 1 for a row word.
    // On a stripe's last row a band's row word goes ahead of the band's last tile word, which
    // completes on the same beat.
    function void hash_words(ref logic [63:0] data [$], ref logic [1:0] user [$]);
      int band_end;
      data.delete();
      user.delete();
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < bands; b++) begin
          band_end = (64 * b + 63 < tiles_wide - 1) ? 64 * b + 63 : tiles_wide - 1;
          if (y % 16 == 15) begin
            for (int tx = 64 * b; tx < band_end; tx++) begin
              data.push_back(hash[(y / 16) * tiles_wide + tx]);
              user.push_back(2'b00);
            end
          end
          data.push_back(row_word(y, b));
          user.push_back({1'b1, y == 0 && b == 0});
          if (y % 16 == 15) begin
            data.push_back(hash[(y / 16) * tiles_wide + band_end]);
            user.push_back(2'b00);
          end
        end
      end
    endfunction

    // s_prev for this display's next frame, replayed from this frame's words: the first
    // SCROLL_RANGE rows' row words, then each stripe's tile words followed by the row words
    // SCROLL_RANGE rows below the stripe.
    function void prev_words(ref logic [63:0] data [$], ref logic [1:0] user [$]);
      data.delete();
      user.delete();
      for (int y = 0; y < SCROLL_RANGE && y < height; y++) begin
        for (int b = 0; b < bands; b++) begin
          data.push_back(row_word(y, b));
          user.push_back({1'b1, y == 0 && b == 0});
        end
      end
      for (int sy = 0; sy < stripes; sy++) begin
        for (int tx = 0; tx < tiles_wide; tx++) begin
          data.push_back(hash[sy * tiles_wide + tx]);
          user.push_back(2'b00);
        end
        for (int y = 16 * sy + SCROLL_RANGE; y < 16 * sy + SCROLL_RANGE + 16 && y < height; y++) begin
          for (int b = 0; b < bands; b++) begin
            data.push_back(row_word(y, b));
            user.push_back(2'b10);
          end
        end
      end
    endfunction

    // Positions in the s_prev sequence above, counted from the frame's first word
    function int prev_row_position(int y, int b);
      int lead = (height < SCROLL_RANGE) ? height : SCROLL_RANGE;
      if (y < SCROLL_RANGE) return y * bands + b;
      return bands * lead + bands * (y - SCROLL_RANGE) + ((y - SCROLL_RANGE) / 16 + 1) * tiles_wide + b;
    endfunction

    function int prev_tile_position(int sy, int tx);
      int lead = (height < SCROLL_RANGE) ? height : SCROLL_RANGE;
      int rows_between = (16 * sy + SCROLL_RANGE < height) ? 16 * sy : height - SCROLL_RANGE;
      if (rows_between < 0) rows_between = 0;
      return bands * lead + bands * rows_between + sy * tiles_wide + tx;
    endfunction

    // Held tiles from last frame's hashes, and copy decisions from the row index. A frame is fresh
    // when the caller says so or its geometry differs from the display's previous frame.
    // first_bad_word is the s_prev position of the first word that fails its check, or -1: a
    // stripe whose tile words are not all ahead of it is fresh, and a band-stripe whose row words
    // are not all ahead of it is not copied.
    function void expect_outcome(bit is_fresh, frame_record previous, scroll_model index, int first_bad_word = -1);
      logic [31:0] previous_rows [];
      logic [31:0] rows [];
      int band_fresh;
      int needed_row;
      int rows_in;
      fresh = is_fresh || (previous != null && (previous.width != width || previous.height != height));
      fresh_from = stripes;
      if (fresh) fresh_from = 0;
      else if (first_bad_word >= 0) begin
        for (int sy = stripes - 1; sy >= 0; sy--) begin
          if (prev_tile_position(sy, tiles_wide - 1) >= first_bad_word) fresh_from = sy;
        end
      end

      foreach (held[t]) begin
        if (t / tiles_wide >= fresh_from) held[t] = 1;
        else if (previous == null) held[t] = dirty[t];
        else held[t] = dirty[t] && hash[t] != previous.hash[t];
      end
      foreach (held_count[k]) held_count[k] = 0;
      foreach (held[t]) if (held[t]) held_count[(t / tiles_wide) * 4 + (t % tiles_wide) / 64]++;

      previous_rows = new[height];
      rows = new[height];
      index.next_frame();
      for (int b = 0; b < bands; b++) begin
        band_fresh = (previous == null) ? 0 : fresh_from;
        rows_in = (previous == null || fresh) ? 0 : height;
        if (first_bad_word >= 0 && rows_in > 0) begin
          for (int sy = band_fresh - 1; sy >= 0; sy--) begin
            needed_row = (16 * sy + 15 + SCROLL_RANGE < height) ? 16 * sy + 15 + SCROLL_RANGE : height - 1;
            if (prev_row_position(needed_row, b) >= first_bad_word) band_fresh = sy;
          end
          for (int y = height - 1; y >= 0; y--) if (prev_row_position(y, b) >= first_bad_word) rows_in = y;
        end
        for (int y = 0; y < height; y++) begin
          rows[y] = row_crc[y * 4 + b];
          previous_rows[y] = (previous != null) ? previous.row_crc[y * 4 + b] : '0;
        end
        index.decide_band(b, height, previous_rows, rows, band_fresh, rows_in, display);
        for (int sy = 0; sy < stripes; sy++) begin
          copy[sy * 4 + b] = index.copy[sy];
          offset[sy * 4 + b] = index.offset[sy];
          slot[sy * 4 + b] = index.slot[sy];
          uniform[sy * 4 + b] = index.uniform[sy];
        end
      end

      expected_commands = 1;
      for (int sy = 0; sy < stripes; sy++) begin
        for (int b = 0; b < bands; b++) begin
          if (copy[sy * 4 + b]) expected_commands += (held_count[sy * 4 + b] > 0) ? 1 : 0;
          else expected_commands += held_count[sy * 4 + b];
        end
      end
    endfunction
  endclass

  // CLIENT
  class display_picture;
    int width;
    int height;
    int unsigned current [];
    int unsigned previous [];
  endclass

  // Rebuilds every display's picture from the commands alone, with the cache mirror.
  class client_model;
    cache_mirror cache;
    int unsigned slot_pix [];
    display_picture picture [4];

    function new();
      cache = new();
      slot_pix = new[8192 * 256];
      for (int d = 0; d < 4; d++) begin
        picture[d] = new();
        picture[d].width = 0;
        picture[d].height = 0;
      end
    endfunction

    function void size(int d, int w, int h);
      if (picture[d].width != w || picture[d].height != h) begin
        picture[d].width = w;
        picture[d].height = h;
        picture[d].current = new[w * h];
        picture[d].previous = new[w * h];
      end
    endfunction

    function string copy_rect(frame_record f, int sy, int band, int row_offset);
      display_picture p = picture[f.display];
      int first_column = band * 1024;
      int last_column = (band * 1024 + 1023 < f.width - 1) ? band * 1024 + 1023 : f.width - 1;
      int source;
      if (16 * sy + row_offset < 0 || 16 * sy + 15 + row_offset >= f.height)
        return $sformatf("COPY_RECT source rows %0d..%0d outside the frame", 16 * sy + row_offset, 16 * sy + 15 + row_offset);
      for (int y = 16 * sy; y < 16 * sy + 16; y++) begin
        source = y + row_offset;
        for (int x = first_column; x <= last_column; x++) p.current[y * f.width + x] = p.previous[source * f.width + x];
      end
      return "";
    endfunction

    function void place_tile(frame_record f, int sy, int tx, int slot_index);
      display_picture p = picture[f.display];
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) p.current[(16 * sy + r) * f.width + 16 * tx + c] = slot_pix[slot_index * 256 + r * 16 + c];
      end
    endfunction

    function string cache_ref(frame_record f, int sy, int tx, int slot_index);
      logic [49:0] k = f.hash[sy * f.tiles_wide + tx][49:0];
      int set = slot_index / 4;
      int way = slot_index % 4;
      if (set != int'(k[10:0]))
        return $sformatf("CACHE_REF slot %0d is in set %0d, the tile's key %013h is in set %0d", slot_index, set, k, k[10:0]);
      if (!cache.valid[slot_index])
        return $sformatf("CACHE_REF slot %0d is empty in the client's mirror (key %013h)", slot_index, k);
      if (cache.tag[slot_index] != cache_mirror::stored_tag(k))
        return $sformatf("CACHE_REF slot %0d holds key %013h, the tile's key is %013h", slot_index, cache.key[slot_index], k);
      cache.touch(set, way);
      place_tile(f, sy, tx, slot_index);
      return "";
    endfunction

    function string new_tile(frame_record f, int sy, int tx, int slot_index);
      logic [49:0] k = f.hash[sy * f.tiles_wide + tx][49:0];
      int set = int'(k[10:0]);
      int present = cache.find(k);
      int expected;
      if (present >= 0)
        return $sformatf("NEW_TILE for key %013h, which the mirror holds in slot %0d (a hit was due)", k, set * 4 + present);
      expected = set * 4 + cache.victim(set);
      if (slot_index != expected)
        return $sformatf("NEW_TILE slot %0d, the replacement choice for set %0d is slot %0d (PLRU %03b, ways %0b%0b%0b%0b filled)",
                         slot_index, set, expected, cache.plru[set], cache.valid[set*4+3], cache.valid[set*4+2],
                         cache.valid[set*4+1], cache.valid[set*4]);
      cache.fill(set, slot_index % 4, k);
      cache.touch(set, slot_index % 4);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) slot_pix[slot_index * 256 + r * 16 + c] = f.pix[(16 * sy + r) * f.width + 16 * tx + c];
      end
      place_tile(f, sy, tx, slot_index);
      return "";
    endfunction

    function string frame_end(frame_record f);
      display_picture p = picture[f.display];
      int unsigned wrong = 0;
      string first = "";
      foreach (f.pix[i]) begin
        if (p.current[i] != f.pix[i]) begin
          if (wrong == 0)
            first = $sformatf("pixel x %0d y %0d is %08h, captured %08h", i % f.width, i / f.width, p.current[i], f.pix[i]);
          wrong++;
        end
      end
      p.previous = p.current;
      if (wrong != 0) return $sformatf("rebuilt frame differs from the captured one in %0d pixels, first %s", wrong, first);
      return "";
    endfunction
  endclass

endpackage
