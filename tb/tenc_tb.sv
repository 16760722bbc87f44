`timescale 1ns/1ps

package tenc_bench_pkg;
  import tenc_model_pkg::*;

  class axi_request;
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          response;          // expected response, -1 for either
    bit          check;
    logic [31:0] expected;
    logic [31:0] mask;
    string       what;
    bit          now;               // drive in this cycle, whatever the register-clock phase
    bit          may_abort;         // a register reset may cut it
  endclass

  typedef class prev_job;

  // A captured frame with what the bench adds to the model's record: the hash words it expects and
  // those it receives, split by kind as the host stores them, and its own view of the scrolls.
  class bench_frame extends frame_record;
    logic [63:0] expect_data [$];
    logic [1:0]  expect_user [$];
    logic [63:0] tile_area [$];
    logic [63:0] row_area [$];
    int          words_seen;
    prev_job     job;
    int          first_bad_word;    // s_prev position of the first word that fails its check, or -1
    int          short_words;       // the host sends only this many words, or all when -1
    string       scroll_case;       // the figures that its band-stripes count in
    bit          measure_streams;
    longint      row_key [];        // [y*4 + band]
    bit          agree [];          // [sy*4 + band], last frame's rows stand at one offset in range
    int          agree_offset [];
    bit          due [];            // [sy*4 + band], a changed tile is dirty
    int          stall_cycles;      // cycles with a beat offered and s_pix_tready low
    int          first_stall_beat;
    int          last_stall_beat;
    int          words_before_start;  // s_prev words of the frame taken before its first beat
    logic [31:0] background [4];    // the background CRC that the model gives the frame
    bench_frame  reference;         // the same frame sent before, whose commands it must repeat
    logic [63:0] copy_command [];   // [sy*4 + band]
    logic [63:0] tile_command [];   // [sy*tiles_wide + tx]

    function new(int d, int w, int h);
      super.new(d, w, h);
      words_seen = 0;
      job = null;
      first_bad_word = -1;
      short_words = -1;
      scroll_case = "";
      measure_streams = 0;
      stall_cycles = 0;
      first_stall_beat = -1;
      last_stall_beat = -1;
      words_before_start = 0;
      foreach (background[b]) background[b] = '0;
      reference = null;
      copy_command = new[stripes * 4];
      tile_command = new[tiles_wide * stripes];
      foreach (copy_command[k]) copy_command[k] = '0;
      foreach (tile_command[t]) tile_command[t] = '0;
    endfunction

    function string stall_text();
      string text = $sformatf("%0d s_prev words taken before its first beat", words_before_start);
      if (stall_cycles == 0) return {"no stall, ", text};
      return $sformatf("%0d stall cycles between beats %0d (row %0d) and %0d (row %0d), %s", stall_cycles, first_stall_beat,
                       first_stall_beat / (width / 4), last_stall_beat, last_stall_beat / (width / 4), text);
    endfunction

    // The band-stripe's rows as the vote sees them: initial run, background rows and the model's choice.
    function string rows_text(int sy, int b);
      logic [31:0] first = row_crc[16 * sy * 4 + b];
      int m = 16;
      int blank = 0;
      int k = sy * 4 + b;
      for (int r = 15; r > 0; r--) if (row_crc[(16 * sy + r) * 4 + b] != first) m = r;
      for (int r = 0; r < 16; r++) blank += (row_crc[(16 * sy + r) * 4 + b] == background[b]);
      return $sformatf("m %0d, row 0 %s the background CRC, %0d background rows; model copy %0d offset %0d slot %0d uniform %0d",
                       m, (first == background[b]) ? "has" : "has not", blank, copy[k], offset[k], slot[k], uniform[k]);
    endfunction

    function int word_count();
      return tiles() + height * bands;
    endfunction

    // A 64-bit key of each band row's pixels. Rows with equal keys are taken as equal.
    function void make_row_keys();
      longint key;
      if (row_key.size() != 0) return;
      row_key = new[height * 4];
      for (int y = 0; y < height; y++) begin
        for (int b = 0; b < bands; b++) begin
          key = 64'hCBF2_9CE4_8422_2325;
          for (int x = 1024 * b; x < 1024 * b + 4 * band_beats(b); x++) key = (key ^ longint'(pix[y * width + x])) * 64'h0000_0100_0000_01B3;
          row_key[y * 4 + b] = key;
        end
      end
    endfunction

    // From the two frames' pixels alone: the band-stripes whose 16 rows stand in last frame at one
    // offset from -128 to 128, and those with a changed dirty tile.
    function void find_scrolls(bench_frame previous);
      int t;
      bit same;
      agree = new[stripes * 4];
      agree_offset = new[stripes * 4];
      due = new[stripes * 4];
      if (previous == null || previous.width != width || previous.height != height) return;
      make_row_keys();
      previous.make_row_keys();
      for (int sy = 0; sy < stripes; sy++) begin
        for (int tx = 0; tx < tiles_wide; tx++) begin
          t = sy * tiles_wide + tx;
          if (dirty[t] && hash[t] != previous.hash[t]) due[sy * 4 + tx / 64] = 1;
        end
        for (int b = 0; b < bands; b++) begin
          for (int row_offset = -128; row_offset <= 128 && !agree[sy * 4 + b]; row_offset++) begin
            if (row_offset == 0 || 16 * sy + row_offset < 0 || 16 * sy + 15 + row_offset >= height) continue;
            same = 1;
            for (int r = 0; r < 16 && same; r++) same = (row_key[(16 * sy + r) * 4 + b] == previous.row_key[(16 * sy + r + row_offset) * 4 + b]);
            if (same) begin
              agree[sy * 4 + b] = 1;
              agree_offset[sy * 4 + b] = row_offset;
            end
          end
        end
      end
    endfunction
  endclass

  // HOST STREAM ENGINE
  // One frame's words on s_prev. The engine keeps the m_hash words of the display's previous frame
  // in a tile area and a row area and reads them with two pointers: the first rows, then stripe by
  // stripe its tile words and the rows 128 below it.
  class prev_job;
    bench_frame target;
    bench_frame source;               // null when the frame is fresh and any values do
    int  tdest;
    bit  random_fields;               // row and band fields need not be right
    int  junk_left;                   // words without tuser ahead of the frame
    int  count;
    int  sent;
    int  bad_position;                // a row word with a wrong row, or -1
    int  bands;
    int  tiles_wide;
    int  stripes;
    int  height;
    int  row_pointer;
    int  tile_pointer;
    int  phase;                       // 0 first rows, 1 a stripe's tile words, 2 the rows below it
    int  left;
    int  stripe;

    function new(bench_frame f, bench_frame last);
      target = f;
      source = last;
      tdest = f.display;
      random_fields = 0;
      junk_left = f.prev_junk_words;
      count = f.word_count();
      sent = 0;
      bad_position = -1;
      bands = f.bands;
      tiles_wide = f.tiles_wide;
      stripes = f.stripes;
      height = f.height;
      row_pointer = 0;
      tile_pointer = 0;
      phase = 0;
      stripe = 0;
      left = bands * ((height < 128) ? height : 128);
    endfunction

    function int rows_below(int sy);
      int rows = height - 128 - 16 * sy;
      if (rows < 0) return 0;
      return (rows > 16) ? 16 : rows;
    endfunction

    function bit done();
      return sent == count;
    endfunction

    function void step();
      sent++;
      if (phase == 1) tile_pointer++;
      else row_pointer++;
      left--;
      while (left == 0 && stripe < stripes) begin
        if (phase == 1) begin
          phase = 2;
          left = bands * rows_below(stripe);
          if (left == 0) begin
            stripe++;
            phase = 1;
            left = (stripe < stripes) ? tiles_wide : 0;
          end
        end
        else begin
          if (phase == 2) stripe++;
          phase = 1;
          left = (stripe < stripes) ? tiles_wide : 0;
        end
      end
    endfunction

    // The word at the pointers; ready is 0 while the source has not sent it yet.
    function logic [63:0] word(output bit is_row, output bit ready);
      logic [63:0] data;
      int y = row_pointer / bands;
      int b = row_pointer % bands;
      is_row = (phase != 1);
      ready = 1;
      data = {$urandom, $urandom};
      if (is_row) begin
        if (source != null) begin
          ready = row_pointer < source.row_area.size();
          if (ready) data = source.row_area[row_pointer];
        end
        else if (!random_fields) data = {18'd0, 2'(b), 12'(y), data[31:0]};
        if (sent == bad_position) data[43:32] = data[43:32] + 12'd1;
      end
      else if (source != null) begin
        ready = tile_pointer < source.tile_area.size();
        if (ready) data = source.tile_area[tile_pointer];
      end
      return data;
    endfunction
  endclass

  // Frame content for the tests: random, copied, scrolled, patterned, text-like and steered tiles.
  class frame_maker;
    int unsigned patterns [16][256];
    int unsigned rule_row [3840];
    int candidates;

    localparam int unsigned BLANK = 32'hFFFF_FFFF;
    localparam int unsigned GREY = 32'hC0C0_C0C0;

    function new();
      for (int p = 0; p < 16; p++) begin
        for (int i = 0; i < 256; i++) patterns[p][i] = $urandom;
      end
      foreach (rule_row[x]) rule_row[x] = (x % 7 < 4) ? 32'h4060_8080 : BLANK;
    endfunction

    // FRAME CONTENT
    function bench_frame new_frame(int d, int w, int h);
      bench_frame f = new(d, w, h);
      return f;
    endfunction

    function void fill_random(frame_record f, int y0, int y1, int x0, int x1);
      for (int y = y0; y < y1; y++) begin
        for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = $urandom;
      end
    endfunction

    // Rows y0..y1-1 of columns x0..x1-1 take last frame's rows at y + row_offset, or random rows past its edge.
    function void copy_rows(frame_record f, frame_record source, int y0, int y1, int x0, int x1, int row_offset);
      int from;
      for (int y = y0; y < y1; y++) begin
        from = y + row_offset;
        for (int x = x0; x < x1; x++) begin
          if (from >= 0 && from < source.height) f.pix[y * f.width + x] = source.pix[from * source.width + x];
          else f.pix[y * f.width + x] = $urandom;
        end
      end
    endfunction

    function void copy_all(frame_record f, frame_record source);
      f.pix = source.pix;
    endfunction

    // The same pixels, hashes and dirty flags, to be sent again.
    function bench_frame repeat_frame(bench_frame source);
      bench_frame f = new_frame(source.display, source.width, source.height);
      f.pix = source.pix;
      f.hash = source.hash;
      f.row_crc = source.row_crc;
      f.dirty = source.dirty;
      f.dirty_beat = source.dirty_beat;
      f.reference = source;
      return f;
    endfunction

    function void put_pattern(frame_record f, int sy, int tx, int p);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) f.pix[(16 * sy + r) * f.width + 16 * tx + c] = patterns[p][16 * r + c];
      end
    endfunction

    function void put_random_tile(frame_record f, int sy, int tx);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) f.pix[(16 * sy + r) * f.width + 16 * tx + c] = $urandom;
      end
    endfunction

    function void copy_tile(frame_record f, int sy, int tx, frame_record source, int source_sy, int source_tx);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++)
          f.pix[(16 * sy + r) * f.width + 16 * tx + c] = source.pix[(16 * source_sy + r) * source.width + 16 * source_tx + c];
      end
    endfunction

    function bit tile_differs(frame_record f, frame_record previous, int sy, int tx);
      for (int r = 0; r < 16; r++) begin
        for (int c = 0; c < 16; c++) begin
          if (f.pix[(16 * sy + r) * f.width + 16 * tx + c] != previous.pix[(16 * sy + r) * f.width + 16 * tx + c]) return 1;
        end
      end
      return 0;
    endfunction

    // Hashes, then dirty flags: every changed tile, plus some unchanged ones. A tile whose hash is
    // unchanged is taken as unchanged.
    function void finish_frame(frame_record f, frame_record previous, int extra_dirty_percent = 10);
      int t;
      hash_frame(f);
      for (int sy = 0; sy < f.stripes; sy++) begin
        for (int tx = 0; tx < f.tiles_wide; tx++) begin
          t = sy * f.tiles_wide + tx;
          if (previous == null) f.dirty[t] = 1;
          else if (previous.width != f.width || previous.height != f.height) f.dirty[t] = 1;
          else f.dirty[t] = (f.hash[t] != previous.hash[t]) || ($urandom_range(99) < extra_dirty_percent);
          f.dirty_beat[t] = ($urandom_range(1) == 0) ? -1 : int'($urandom_range(63));
        end
      end
    endfunction

    // The record's tile hashes and band-row CRCs as compute_hashes gives them, in one pass over the
    // pixels. A whole 3840x2160 frame takes several seconds through the record's beat function.
    function void hash_frame(frame_record f);
      logic [63:0] tile_crc [240];
      logic [31:0] band_crc [4];
      logic [31:0] pixel;
      logic [7:0]  data;
      int base;
      int tx;
      int b;
      for (int y = 0; y < f.height; y++) begin
        if (y % 16 == 0) foreach (tile_crc[i]) tile_crc[i] = '1;
        foreach (band_crc[i]) band_crc[i] = '1;
        for (int x = 0; x < f.width; x += 4) begin
          base = y * f.width + x;
          tx = x / 16;
          b = x / 1024;
          for (int k = 3; k >= 0; k--) begin
            pixel = f.pix[base + k];
            for (int i = 3; i >= 0; i--) begin
              data = pixel[8 * i +: 8];
              tile_crc[tx] = (tile_crc[tx] << 8) ^ tenc_crc::crc64_table[tile_crc[tx][63:56] ^ data];
              band_crc[b] = (band_crc[b] << 8) ^ tenc_crc::crc32c_table[band_crc[b][31:24] ^ data];
            end
          end
        end
        for (int i = 0; i < f.bands; i++) f.row_crc[y * 4 + i] = band_crc[i];
        if (y % 16 == 15) begin
          for (int i = 0; i < f.tiles_wide; i++) f.hash[(y / 16) * f.tiles_wide + i] = tile_crc[i];
        end
      end
    endfunction

    function int band_x0(int band);
      return band * 1024;
    endfunction

    function int band_x1(frame_record f, int band);
      return (band * 1024 + 1024 < f.width) ? band * 1024 + 1024 : f.width;
    endfunction

    // A mixed frame: each band-stripe unchanged, scrolled, patterned, new, or mixed per tile.
    function bench_frame evolve(bench_frame previous);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      int choice;
      int row_offset;
      int x0;
      int x1;
      int pick;
      copy_all(f, previous);
      for (int sy = 0; sy < f.stripes; sy++) begin
        for (int b = 0; b < f.bands; b++) begin
          x0 = band_x0(b);
          x1 = band_x1(f, b);
          choice = $urandom_range(99);
          if (choice < 25) begin
          end
          else if (choice < 50) begin
            do row_offset = int'($urandom_range(f.height - 16)) - 16 * sy; while (row_offset == 0);
            copy_rows(f, previous, 16 * sy, 16 * sy + 16, x0, x1, row_offset);
          end
          else if (choice < 70) begin
            for (int tx = x0 / 16; tx < x1 / 16; tx++) put_pattern(f, sy, tx, $urandom_range(15));
          end
          else if (choice < 85) begin
            fill_random(f, 16 * sy, 16 * sy + 16, x0, x1);
          end
          else begin
            for (int tx = x0 / 16; tx < x1 / 16; tx++) begin
              pick = $urandom_range(3);
              if (pick == 1) put_pattern(f, sy, tx, $urandom_range(15));
              else if (pick == 2) put_random_tile(f, sy, tx);
            end
          end
        end
      end
      finish_frame(f, previous);
      return f;
    endfunction

    function bench_frame fresh_content(int d, int w, int h);
      bench_frame f = new_frame(d, w, h);
      fill_random(f, 0, h, 0, w);
      for (int n = 0; n < f.tiles() / 8; n++) put_pattern(f, $urandom_range(f.stripes - 1), $urandom_range(f.tiles_wide - 1), $urandom_range(15));
      finish_frame(f, null);
      return f;
    endfunction

    // Random rows only, so every band row differs from every other.
    function bench_frame distinct_page(int d, int w, int h);
      bench_frame f = new_frame(d, w, h);
      fill_random(f, 0, h, 0, w);
      finish_frame(f, null);
      return f;
    endfunction

    // TEXT PAGES
    // Lines of 16 text rows at a pitch of 20 rows, ragged on the right, with wider blank gaps and a
    // two-row rule now and then. Blank rows are equal across the page, and some text rows repeat the
    // row above.
    function void text_rows(frame_record f, int y0, int y1, int x0, int x1);
      int y = y0;
      int kind;
      int rows;
      int line_end;
      while (y < y1) begin
        kind = $urandom_range(99);
        if (kind < 8) begin
          rows = 24 + $urandom_range(48);
          for (int n = 0; n < rows && y < y1; n++) blank_row(f, y++, x0, x1);
        end
        else if (kind < 12) begin
          for (int n = 0; n < 2 && y < y1; n++) begin
            for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = rule_row[x];
            y++;
          end
          for (int n = 0; n < 4 && y < y1; n++) blank_row(f, y++, x0, x1);
        end
        else begin
          line_end = 16 * (1 + $urandom_range(f.width / 16 - 1));
          if ($urandom_range(3) == 0) line_end = f.width;
          for (int n = 0; n < 16 && y < y1; n++) begin
            if (n > 0 && $urandom_range(9) == 0) copy_rows(f, f, y, y + 1, x0, x1, -1);
            else begin
              for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = (x < line_end) ? $urandom : BLANK;
            end
            y++;
          end
          for (int n = 0; n < 4 && y < y1; n++) blank_row(f, y++, x0, x1);
        end
      end
    endfunction

    function void blank_row(frame_record f, int y, int x0, int x1);
      for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = BLANK;
    endfunction

    function bench_frame text_page(int d, int w, int h);
      bench_frame f = new_frame(d, w, h);
      text_rows(f, 0, h, 0, w);
      finish_frame(f, null);
      return f;
    endfunction

    // A document of pages of nine lines, each of 16 text rows and 4 blank rows, with 30 grey rows
    // between pages. The grey gap is the longest run, while the blank rows repeat far more often.
    function void document_rows(frame_record f, int y0, int y1, int x0, int x1);
      int y = y0;
      while (y < y1) begin
        for (int line = 0; line < 9 && y < y1; line++) begin
          fill_random(f, y, (y + 16 < y1) ? y + 16 : y1, x0, x1);
          y += 16;
          for (int n = 0; n < 4 && y < y1; n++) blank_row(f, y++, x0, x1);
        end
        for (int n = 0; n < 30 && y < y1; n++) begin
          for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = GREY;
          y++;
        end
      end
    endfunction

    // The previous frame scrolled up by the given rows, with new document rows at the bottom
    function bench_frame document_scroll(bench_frame previous, int rows);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      copy_rows(f, previous, 0, f.height - rows, 0, f.width, rows);
      document_rows(f, f.height - rows, f.height, 0, f.width);
      finish_frame(f, previous);
      return f;
    endfunction

    // RULED LINES
    // Lines of seven random rows, each ruled off by one row, with 16 grey rows after every twelve
    // lines. The grey gap is the longest run, and the rule row repeats every eight rows.
    function void ruled_rows(frame_record f, int y0, int y1, int x0, int x1);
      int y = y0;
      while (y < y1) begin
        for (int line = 0; line < 12 && y < y1; line++) begin
          fill_random(f, y, (y + 7 < y1) ? y + 7 : y1, x0, x1);
          y += 7;
          if (y < y1) begin
            for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = rule_row[x];
            y++;
          end
        end
        for (int n = 0; n < 16 && y < y1; n++) begin
          for (int x = x0; x < x1; x++) f.pix[y * f.width + x] = GREY;
          y++;
        end
      end
    endfunction

    function bench_frame ruled_scroll(bench_frame previous, int rows);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      copy_rows(f, previous, 0, f.height - rows, 0, f.width, rows);
      ruled_rows(f, f.height - rows, f.height, 0, f.width);
      finish_frame(f, previous);
      return f;
    endfunction

    // SCROLLS
    // In columns x0..x1-1 each region of rows takes last frame's rows at its own offset. Rows whose
    // source lies outside the frame are new, of the page's kind.
    function void scroll_columns(frame_record f, frame_record previous, int x0, int x1, int first_row [$], int row_offset [$], bit text);
      int last;
      int from;
      int y;
      int run_end;
      foreach (first_row[i]) begin
        last = (i + 1 < first_row.size()) ? first_row[i + 1] : f.height;
        y = first_row[i];
        while (y < last) begin
          from = y + row_offset[i];
          if (from >= 0 && from < f.height) begin
            copy_rows(f, previous, y, y + 1, x0, x1, row_offset[i]);
            y++;
          end
          else begin
            run_end = y;
            while (run_end < last && (run_end + row_offset[i] < 0 || run_end + row_offset[i] >= f.height)) run_end++;
            if (text) text_rows(f, y, run_end, x0, x1);
            else fill_random(f, y, run_end, x0, x1);
            y = run_end;
          end
        end
      end
    endfunction

    function bench_frame scroll_regions(bench_frame previous, int first_row [$], int row_offset [$], bit text);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      scroll_columns(f, previous, 0, f.width, first_row, row_offset, text);
      finish_frame(f, previous);
      return f;
    endfunction

    function bench_frame scroll_all(bench_frame previous, int row_offset);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      copy_rows(f, previous, 0, f.height, 0, f.width, row_offset);
      finish_frame(f, previous);
      return f;
    endfunction

    // KEYS IN CHOSEN SETS
    // The hash is affine in the tile's bits, so flipping bits of the last pixel steers key[10:0].
    function bit steer_tile(frame_record f, int sy, int tx, int set);
      logic [10:0] effect [32];
      logic [10:0] basis [11];
      logic [31:0] basis_flips [11];
      logic [10:0] want;
      logic [31:0] flips;
      logic [63:0] h;
      int unsigned pixel_index = (16 * sy + 15) * f.width + 16 * tx + 15;
      int bit_index;
      // pixel 15 of the last row is in the last beat's [127:96], fed first of that beat
      for (int j = 0; j < 32; j++) begin
        h = tenc_crc::crc64_serial(64'd0, 128'(1) << (96 + j), 128);
        effect[j] = h[10:0];
      end
      for (int i = 0; i < 11; i++) basis[i] = '0;
      for (int j = 0; j < 32; j++) begin
        logic [10:0] v = effect[j];
        logic [31:0] m = 32'(1) << j;
        for (int i = 10; i >= 0; i--) begin
          if (v[i]) begin
            if (basis[i] == '0) begin
              basis[i] = v;
              basis_flips[i] = m;
              break;
            end
            v ^= basis[i];
            m ^= basis_flips[i];
          end
        end
      end
      h = tile_hash_of(f, sy, tx);
      want = h[10:0] ^ 11'(set);
      flips = '0;
      for (int i = 10; i >= 0; i--) begin
        if (want[i]) begin
          want ^= basis[i];
          flips ^= basis_flips[i];
        end
      end
      f.pix[pixel_index] ^= flips;
      h = tile_hash_of(f, sy, tx);
      bit_index = int'(h[10:0]);
      return bit_index == set;
    endfunction

    function logic [63:0] tile_hash_of(frame_record f, int sy, int tx);
      logic [63:0] crc = '1;
      for (int r = 0; r < 16; r++) begin
        for (int k = 0; k < 4; k++) crc = tenc_crc::crc64_beat(crc, f.beat(4 * tx + k, 16 * sy + r));
      end
      return crc;
    endfunction

    // A no-scroll decision that fails only on the 16th row, 64 misses, then the narrowest last band; both cache phases.
    function bench_frame late_case(bench_frame previous);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      int last = f.bands - 1;
      int late = f.bands - 2;
      int row_offset [3] = '{5, -3, -7};
      copy_all(f, previous);
      for (int sy = 0; sy < 3; sy++) begin
        copy_rows(f, previous, 16 * sy, 16 * sy + 15, band_x0(late), band_x1(f, late), row_offset[sy]);
        fill_random(f, 16 * sy + 15, 16 * sy + 16, band_x0(late), band_x1(f, late));
        fill_random(f, 16 * sy, 16 * sy + 16, band_x0(last), band_x1(f, last));
      end
      f.gap_before.push_back(16 * (f.width / 4));
      fill_random(f, 48, 64, band_x0(late), band_x1(f, late));
      copy_rows(f, previous, 48, 64, band_x0(last), band_x1(f, last), -20);
      if (late > 0) begin
        copy_rows(f, previous, 32, 48, 0, band_x1(f, 0), 9);
      end
      finish_frame(f, previous, 0);
      return f;
    endfunction

    // A copy of a frame with a few changed tiles and no other dirty flag.
    function bench_frame touch_up(bench_frame previous, int changes);
      bench_frame f = new_frame(previous.display, previous.width, previous.height);
      copy_all(f, previous);
      for (int n = 0; n < changes; n++) put_random_tile(f, $urandom_range(f.stripes - 1), $urandom_range(f.tiles_wide - 1));
      finish_frame(f, previous, 0);
      return f;
    endfunction

    // INDEX BUCKETS
    // A band row's bucket is floor(crc[11:0] x 60 / 4096) of its CRC-32C.
    function int band_bucket(frame_record f, int y, int band);
      logic [31:0] crc = '1;
      for (int k = 0; k < f.band_beats(band); k++) crc = tenc_crc::crc32c_beat(crc, f.beat(256 * band + k, y));
      return (int'(crc[11:0]) * 60) / 4096;
    endfunction

    // A random row of band 0 in the given bucket.
    function bit steer_row(frame_record f, int y, int bucket);
      for (int tries = 0; tries < 4000; tries++) begin
        fill_random(f, y, y + 1, 0, band_x1(f, 0));
        if (band_bucket(f, y, 0) == bucket) return 1;
      end
      return 0;
    endfunction

    // One random row repeated at the given rows of a band, in a bucket that no other row of the band uses.
    function bit shared_row(frame_record f, int band, int rows [$]);
      int others [$];
      int bucket;
      bit clash;
      int tries = 0;
      for (int y = 0; y < f.height; y++) begin
        if (!(y inside {rows})) others.push_back(band_bucket(f, y, band));
      end
      do begin
        fill_random(f, rows[0], rows[0] + 1, band_x0(band), band_x1(f, band));
        for (int i = 1; i < rows.size(); i++) copy_rows(f, f, rows[i], rows[i] + 1, band_x0(band), band_x1(f, band), rows[0] - rows[i]);
        bucket = band_bucket(f, rows[0], band);
        clash = 0;
        foreach (others[i]) clash |= (others[i] == bucket);
        tries++;
      end while (clash && tries < 400);
      return !clash;
    endfunction

  endclass

endpackage

module tenc_tb;
  import tenc_model_pkg::*;
  import tenc_bench_pkg::*;

  localparam int RESET_ACT_CYCLES = 4;     // two synchronizer edges and the edge in which the core reset rises
  localparam int INIT_CYCLES = 2048;       // cache clear after a core reset
  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 20000;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_PARAM = 8'h0C;
  localparam logic [7:0] REG_CNT_NEW = 8'h30;
  localparam logic [7:0] REG_CNT_REF = 8'h34;
  localparam logic [7:0] REG_CNT_COPY = 8'h38;
  localparam logic [7:0] REG_CNT_FRAME = 8'h3C;
  localparam logic [7:0] REG_ERR = 8'h40;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  function automatic logic [7:0] reg_geom(int d);
    return 8'h10 + 8'(8 * d);
  endfunction

  function automatic logic [7:0] reg_frame(int d);
    return 8'h14 + 8'(8 * d);
  endfunction

  // DUT PORTS
  logic          clk;
  logic          rst_n;
  logic          s_axil_aresetn;
  logic          test_mode;
  logic          scan_en;
  logic [23:0]   scan_in;
  logic [23:0]   scan_out;
  logic          reg_clk_phase;
  logic [127:0]  s_pix_tdata;
  logic          s_pix_tvalid;
  logic          s_pix_tready;
  logic          s_pix_tlast;
  logic [1:0]    s_pix_tuser;
  logic [1:0]    s_pix_tdest;
  logic [63:0]   s_prev_tdata;
  logic          s_prev_tvalid;
  logic          s_prev_tready;
  logic [1:0]    s_prev_tuser;
  logic [1:0]    s_prev_tdest;
  logic [63:0]   m_hash_tdata;
  logic          m_hash_tvalid;
  logic          m_hash_tready;
  logic [1:0]    m_hash_tuser;
  logic [1:0]    m_hash_tdest;
  logic [63:0]   m_cmd_tdata;
  logic          m_cmd_tvalid;
  logic          m_cmd_tready;
  logic [7:0]    s_axil_awaddr;
  logic [2:0]    s_axil_awprot;
  logic          s_axil_awvalid;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic          s_axil_wvalid;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready;
  logic [7:0]    s_axil_araddr;
  logic [2:0]    s_axil_arprot;
  logic          s_axil_arvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready;

  tenc dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .reg_clk_phase  (reg_clk_phase),
    .s_pix_tdata    (s_pix_tdata),
    .s_pix_tvalid   (s_pix_tvalid),
    .s_pix_tready   (s_pix_tready),
    .s_pix_tlast    (s_pix_tlast),
    .s_pix_tuser    (s_pix_tuser),
    .s_pix_tdest    (s_pix_tdest),
    .s_prev_tdata   (s_prev_tdata),
    .s_prev_tvalid  (s_prev_tvalid),
    .s_prev_tready  (s_prev_tready),
    .s_prev_tuser   (s_prev_tuser),
    .s_prev_tdest   (s_prev_tdest),
    .m_hash_tdata   (m_hash_tdata),
    .m_hash_tvalid  (m_hash_tvalid),
    .m_hash_tready  (m_hash_tready),
    .m_hash_tuser   (m_hash_tuser),
    .m_hash_tdest   (m_hash_tdest),
    .m_cmd_tdata    (m_cmd_tdata),
    .m_cmd_tvalid   (m_cmd_tvalid),
    .m_cmd_tready   (m_cmd_tready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready)
  );

  // RUN STATE
  string   test_name;
  int      seed;
  real     period_ns;
  real     high_ns;
  real     low_ns;
  real     guard_ns;
  longint  cycle;
  longint  max_cycles;
  longint  last_progress;
  event    sample_point;
  bit      judging;
  bit      finished;

  client_model  client;
  scroll_model  index;
  int           candidates;
  frame_maker   maker;

  // EXPECTATION QUEUES AND HOST STATE
  bench_frame  pix_queue [$];
  prev_job     prev_queue [$];
  bench_frame  hash_queue [$];
  bench_frame  cmd_queue [$];
  bench_frame  last_record [4];
  bench_frame  sent_record [4];       // as frames are queued, for the host's plan
  bit          display_fresh [4];
  int          frame_number [4];

  // register values the core uses
  bit          cfg_enable;
  logic [31:0] cfg_geom [4];

  int flush_expected;
  bit flush_first;
  int core_resets;
  int reg_resets;

  // command counts since the last reset that may clear the counters
  int unsigned count_new;
  int unsigned count_ref;
  int unsigned count_copy;
  int unsigned count_frame;
  bit counters_known;

  // figures
  bit      measure_latency;
  int      max_latency;
  int      latency_count [64];
  string   late_text;
  int      prev_leftover_words;
  string   run_problem;               // a figure out of its limit, reported once the others are printed
  longint  first_pixel_cycle;
  longint  last_pixel_cycle;
  bit      reset_cut_beat;            // a beat was taken in the edge in which the last core reset rose
  longint  pixel_beats;
  int      scroll_offered [string];
  int      scroll_found [string];
  string   scroll_missed [string];
  string   scroll_cases [$];

  // stream rates of one frame
  longint  stream_first [2];
  longint  stream_last [2];
  int      stream_words [2];
  int      stream_window [2];
  longint  stream_window_start [2];
  int      stream_peak [2];
  longint  wide_first_cycle;
  longint  wide_last_cycle;
  longint  wide_beats;

  // STALL SETTINGS
  int      pix_idle_percent;
  int      prev_idle_percent;
  int      hash_ready_percent;
  int      cmd_ready_percent;
  longint  cmd_hold_until;
  int      leftover_beats;

  // triggers on accepted beats
  bench_frame  trigger_frame [$];
  int          trigger_beat [$];
  int          trigger_action [$];     // 0 event only, otherwise cycles of m_cmd_tready low
  bit          trigger_fired [$];

  // ERRORS
  task automatic fail(input string message);
    if (!finished) begin
      finished = 1;
      $display("ERROR at %0t ns, cycle %0d, test %s: %s", $realtime, cycle, test_name, message);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic string frame_name(frame_record f);
    return $sformatf("display %0d frame %0d (%0dx%0d)", f.display, f.number, f.width, f.height);
  endfunction

  // CLOCK
  initial begin
    clk = 0;
    rst_n = 0;
    s_axil_aresetn = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    s_pix_tdata = '0;
    s_pix_tvalid = 0;
    s_pix_tlast = 0;
    s_pix_tuser = '0;
    s_pix_tdest = '0;
    s_prev_tdata = '0;
    s_prev_tvalid = 0;
    s_prev_tuser = 0;
    s_prev_tdest = '0;
    m_hash_tready = 0;
    m_cmd_tready = 0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_awvalid = 0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 0;
    s_axil_bready = 0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_arvalid = 0;
    s_axil_rready = 0;
    cycle = 0;
    period_ns = 0.943;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    high_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = period_ns - high_ns;
    guard_ns = (low_ns > 0.2) ? 0.05 : low_ns / 4.0;
    forever begin
      #(low_ns - guard_ns);
      -> sample_point;
      #(guard_ns);
      clk = 1;
      cycle++;
      if (!finished && cycle > max_cycles) fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      if (!finished && judging && work_pending() && cycle - last_progress > STALL_LIMIT)
        fail($sformatf("watchdog: no transfer on any stream for %0d cycles with work pending (%s)", STALL_LIMIT, pending_text()));
      #(high_ns);
      clk = 0;
    end
  end

  // RESET TRACKING
  int      core_low;
  longint  core_release_cycle;
  bit      core_acted;
  int      reg_low;
  int      reg_low_edges;
  longint  reg_release_cycle;
  bit      reg_acted;
  bit      reg_phase_last;

  always @(sample_point) begin
    reg_phase_last = reg_clk_phase;

    // core reset
    if (!rst_n) begin
      core_low++;
      if (core_low == RESET_ACT_CYCLES) core_reset_acted();
    end
    else begin
      if (core_low >= RESET_ACT_CYCLES) core_release_cycle = cycle;
      core_low = 0;
    end
    if (judging && !finished && core_quiet()) begin
      if (s_pix_tready !== 1'b0) fail({"s_pix_tready is not 0 ", quiet_text()});
      if (s_prev_tready !== 1'b0) fail({"s_prev_tready is not 0 ", quiet_text()});
      if (m_hash_tvalid !== 1'b0) fail({"m_hash_tvalid is not 0 ", quiet_text()});
      if (m_cmd_tvalid !== 1'b0) fail({"m_cmd_tvalid is not 0 ", quiet_text()});
    end

    // register reset
    if (!s_axil_aresetn) begin
      reg_low++;
      if (reg_clk_phase && reg_low >= 3) reg_low_edges++;
      if (reg_low_edges == 2 && reg_clk_phase && reg_low >= 3) reg_reset_acted();
    end
    else begin
      if (reg_low > 0) begin
        reg_release_cycle = cycle;
        reg_acted = (reg_low_edges >= 2);
      end
      reg_low = 0;
      reg_low_edges = 0;
    end
    if (judging && !finished && reg_clk_phase && reg_quiet()) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
        fail($sformatf("AXI4-Lite ready (aw %b w %b ar %b) while the register reset is asserted",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail($sformatf("AXI4-Lite response valid (b %b r %b) while the register reset is asserted", s_axil_bvalid, s_axil_rvalid));
    end
  end

  function automatic bit core_quiet();
    if (core_low >= RESET_ACT_CYCLES) return 1;
    return core_acted && (cycle - core_release_cycle < INIT_CYCLES);
  endfunction

  function automatic string quiet_text();
    if (core_low > 0)
      return $sformatf("after clk edge %0d counted from the fall of rst_n, while the core is in reset (the core reset rises and the input readies fall in edge %0d)",
                       core_low - 1, RESET_ACT_CYCLES - 1);
    return $sformatf("%0d cycles after rst_n rose, while the core is in reset or initializing", cycle - core_release_cycle);
  endfunction

  function automatic bit reg_quiet();
    if (!s_axil_aresetn) return reg_low_edges >= 2;
    return reg_acted && (cycle - reg_release_cycle <= 2);
  endfunction

  // Everything the core held is gone: the frame on the bus, every expectation, the index and the mirror.
  function automatic void core_reset_acted();
    judging = 1;
    core_acted = 1;
    core_resets++;
    reset_cut_beat = (last_pixel_cycle == cycle - 1);
    if (pix_phase == PIX_FRAME) begin
      pix_frame.aborted = 1;
      if (pix_frame.started && leftover_beats > 0) begin
        pix_phase = PIX_LEFTOVER;
        pix_leftover_left = leftover_beats;
      end
      else begin
        pix_phase = PIX_IDLE;
        pix_frame = null;
      end
    end
    else if (pix_phase == PIX_JUNK) begin
      pix_phase = PIX_IDLE;
      pix_frame = null;
    end
    // A frame's words that the block has begun to take run on and must be dropped by it. The host
    // then plans every queued frame again, each display starting fresh.
    if (prev_current != null) begin
      if (prev_current.sent > 0) prev_leftover = 1;
      else prev_current = null;
    end
    prev_queue.delete();
    hash_queue.delete();
    cmd_queue.delete();
    for (int d = 0; d < 4; d++) begin
      display_fresh[d] = 1;
      frame_number[d] = 0;
      frame_number_known[d] = 1;
      last_record[d] = null;
      sent_record[d] = null;
    end
    foreach (pix_queue[i]) plan_prev(pix_queue[i]);
    if (index != null) index.clear();
    flush_expected = 1;
    flush_first = 1;
  endfunction

  function automatic void reg_reset_acted();
    reg_resets++;
    cfg_enable = 0;
    for (int d = 0; d < 4; d++) cfg_geom[d] = '0;
    if (reg_resets > 1) counters_known = 0;
  endfunction

  function automatic bit work_pending();
    return pix_phase != PIX_IDLE || pix_queue.size() != 0 || cmd_queue.size() != 0 || hash_queue.size() != 0 ||
           prev_current != null || prev_queue.size() != 0 || flush_expected != 0;
  endfunction

  function automatic string pending_text();
    string text = $sformatf("pixel phase %0d at beat %0d, %0d frames queued, %0d awaiting commands, %0d awaiting hashes, %0d hash frames to send, %0d flushes due",
                            pix_phase, pix_index, pix_queue.size(), cmd_queue.size(), hash_queue.size(), prev_queue.size() + (prev_current != null),
                            flush_expected);
    if (prev_current != null) text = {text, $sformatf(", %0d of %0d s_prev words taken", prev_current.sent, prev_current.count)};
    if (hash_queue.size() != 0) text = {text, $sformatf(", %0d of %0d m_hash words seen", hash_queue[0].words_seen, hash_queue[0].expect_data.size())};
    return text;
  endfunction

  // PIXEL SOURCE
  typedef enum int {PIX_IDLE, PIX_JUNK, PIX_FRAME, PIX_LEFTOVER} pix_phase_t;
  pix_phase_t   pix_phase;
  bench_frame   pix_frame;
  int           pix_index;
  int           pix_junk_left;
  int           pix_leftover_left;
  bit           pix_handshake;
  bit           pix_gap_done;
  bit           pix_hold;

  always @(sample_point) begin
    pix_handshake = s_pix_tvalid && s_pix_tready;
    if (pix_handshake && judging && !finished) pixel_accepted();
    if (s_pix_tvalid && !s_pix_tready && judging && rst_n && !core_quiet() && pix_phase == PIX_FRAME) begin
      if (pix_frame.stall_cycles == 0) pix_frame.first_stall_beat = pix_index;
      pix_frame.last_stall_beat = pix_index;
      pix_frame.stall_cycles++;
    end
  end

  function automatic void pixel_accepted();
    int x;
    int y;
    int b;
    last_progress = cycle;
    if (first_pixel_cycle < 0) first_pixel_cycle = cycle;
    last_pixel_cycle = cycle;
    pixel_beats++;
    if (pix_phase != PIX_FRAME) return;
    if (pix_frame.measure_streams) begin
      if (wide_first_cycle < 0) wide_first_cycle = cycle;
      wide_last_cycle = cycle;
      wide_beats++;
    end
    x = pix_index % (pix_frame.width / 4);
    y = pix_index / (pix_frame.width / 4);
    if (pix_index == 0) begin
      pix_frame.started = 1;
      if (pix_frame.job != null) pix_frame.words_before_start = pix_frame.job.sent;
    end
    if (y % 16 == 15) begin
      b = x / 256;
      if (x == 256 * b + pix_frame.band_beats(b) - 1) pix_frame.last_beat_cycle[(y / 16) * 4 + b] = cycle;
    end
    foreach (trigger_frame[i]) begin
      if (trigger_frame[i] == pix_frame && trigger_beat[i] == pix_index && !trigger_fired[i]) begin
        trigger_fired[i] = 1;
        if (trigger_action[i] > 0) cmd_hold_until = cycle + trigger_action[i];
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!finished && !(s_pix_tvalid && !pix_handshake && !core_quiet())) begin
      if (s_pix_tvalid && pix_handshake) pixel_advance();
      s_pix_tvalid = 0;
      s_pix_tuser = '0;
      s_pix_tlast = 0;
      if (pix_phase == PIX_IDLE && pix_queue.size() != 0 && !pix_hold && !axi_pending && !axi_busy) begin
        pix_frame = pix_queue.pop_front();
        frame_start(pix_frame);
        pix_index = 0;
        pix_gap_done = 0;
        pix_junk_left = pix_frame.junk_beats;
        pix_phase = (pix_junk_left > 0) ? PIX_JUNK : PIX_FRAME;
      end
      if (pix_phase != PIX_IDLE) pixel_drive();
    end
  end

  function automatic void pixel_advance();
    case (pix_phase)
      PIX_JUNK: begin
        pix_junk_left--;
        if (pix_junk_left == 0) pix_phase = PIX_FRAME;
      end
      PIX_FRAME: begin
        pix_index++;
        pix_gap_done = 0;
        if (pix_index == pix_frame.width / 4 * pix_frame.height) begin
          pix_phase = PIX_IDLE;
          pix_frame = null;
        end
      end
      PIX_LEFTOVER: begin
        pix_index++;
        pix_leftover_left--;
        if (pix_leftover_left <= 0 || pix_index == pix_frame.width / 4 * pix_frame.height) begin
          pix_phase = PIX_IDLE;
          pix_frame = null;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void pixel_drive();
    int x;
    int y;
    int t;
    bench_frame f = pix_frame;
    if (pix_phase == PIX_FRAME && !pix_gap_done) begin
      foreach (f.gap_before[i]) begin
        if (f.gap_before[i] == pix_index) begin
          pix_gap_done = 1;
          return;
        end
      end
    end
    if (pix_idle_percent > 0 && $urandom_range(99) < pix_idle_percent) return;
    s_pix_tvalid = 1;
    s_pix_tdest = 2'(f.display);
    if (pix_phase == PIX_JUNK) begin
      s_pix_tdata = {$urandom, $urandom, $urandom, $urandom};
      s_pix_tuser = {1'($urandom), 1'b0};
      s_pix_tlast = 0;
      return;
    end
    x = pix_index % (f.width / 4);
    y = pix_index / (f.width / 4);
    t = (y / 16) * f.tiles_wide + x / 4;
    s_pix_tdata = f.beat(x, y);
    s_pix_tlast = (x == f.width / 4 - 1);
    s_pix_tuser[0] = (pix_index == 0) && (pix_phase == PIX_FRAME);
    s_pix_tuser[1] = f.dirty[t] && (f.dirty_beat[t] < 0 || f.dirty_beat[t] == (y % 16) * 4 + x % 4);
  endfunction

  // The frame's outcome is fixed when it goes on the bus, from the state the bench holds at that time.
  function automatic void frame_start(bench_frame f);
    int d = f.display;
    bench_frame source;
    bit geometry_ok = (f.width % 64 == 0) && f.width >= 64 && f.width <= 3840 && (f.height % 16 == 0) && f.height >= 64 && f.height <= 2160;
    f.dropped = !(cfg_enable && cfg_geom[d][31] && geometry_ok &&
                  cfg_geom[d][11:0] == 12'(f.width) && cfg_geom[d][27:16] == 12'(f.height));
    if (f.expect_drop != f.dropped) begin
      $display("ERROR bench set-up: %s is %s by the register values, the test meant otherwise", frame_name(f),
               f.dropped ? "dropped" : "kept");
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
    if (f.dropped) begin
      frame_number_known[d] = 0;
      return;
    end
    source = last_record[d];
    if (source != null && (source.width != f.width || source.height != f.height)) source = null;
    if (f.job == null || f.job.source != source) begin
      $display("ERROR bench set-up: the host planned the hashes of %s from another frame than the display's last", frame_name(f));
      finished = 1;
      $display("BENCH FAIL");
      $finish;
    end
    f.number = frame_number[d];
    frame_number[d]++;
    for (int b = 0; b < 4; b++) f.background[b] = index.side_background[d][b];
    f.expect_outcome(display_fresh[d] || f.prev_wrong_display, last_record[d], index, f.first_bad_word);
    f.hash_words(f.expect_data, f.expect_user);
    f.find_scrolls(f.fresh ? null : last_record[d]);
    display_fresh[d] = 0;
    last_record[d] = f;
    hash_queue.push_back(f);
    cmd_queue.push_back(f);
    client.size(d, f.width, f.height);
  endfunction

  bit frame_number_known [4];

  // HOST: LAST FRAME'S HASHES ON S_PREV
  // The host knows each frame that will be accepted when it is queued, so it offers the frame's
  // words as soon as those of the frame before are taken, and the block may take the first rows
  // ahead of the pixels.
  prev_job      prev_current;
  bit           prev_leftover;
  bit           prev_handshake;

  function automatic void plan_prev(bench_frame f);
    int d = f.display;
    bench_frame last = sent_record[d];
    prev_job job;
    if (f.expect_drop) return;
    if (last != null && (last.width != f.width || last.height != f.height)) last = null;
    job = new(f, last);
    if (f.prev_wrong_display) job.tdest = (d + 1) % 4;

    // The block checks no row or band field in a display's first frame after a core reset.
    job.random_fields = (sent_record[d] == null) && !f.prev_wrong_display;
    if (f.short_words >= 0) job.count = f.short_words;
    else if (f.first_bad_word >= 0) job.bad_position = f.first_bad_word;
    f.job = job;
    sent_record[d] = f;
    prev_queue.push_back(job);
  endfunction

  always @(sample_point) begin
    prev_handshake = s_prev_tvalid && s_prev_tready;
    if (prev_handshake && judging) last_progress = cycle;
  end

  always @(negedge clk) begin
    if (!finished && !(s_prev_tvalid && !prev_handshake && !core_quiet())) begin
      if (s_prev_tvalid && prev_handshake) prev_advance();
      s_prev_tvalid = 0;
      s_prev_tuser = '0;
      if (prev_current == null && prev_queue.size() != 0) begin
        prev_current = prev_queue.pop_front();
        prev_leftover = 0;
      end
      if (prev_current != null) prev_drive();
    end
  end

  function automatic void prev_advance();
    if (prev_current == null) return;
    if (prev_current.junk_left > 0) begin
      prev_current.junk_left--;
      return;
    end
    if (prev_leftover) prev_leftover_words++;
    else if (prev_current.target.measure_streams) stream_word(1);
    prev_current.step();
    if (prev_current.done()) prev_current = null;
  endfunction

  function automatic void prev_drive();
    bit is_row;
    bit ready;
    logic [63:0] data;
    if (prev_idle_percent > 0 && $urandom_range(99) < prev_idle_percent) return;
    s_prev_tdest = 2'(prev_current.tdest);
    if (prev_current.junk_left > 0) begin
      s_prev_tvalid = 1;
      s_prev_tuser = {1'($urandom), 1'b0};
      s_prev_tdata = {$urandom, $urandom};
      return;
    end
    data = prev_current.word(is_row, ready);
    if (!ready && !prev_leftover) return;
    if (!prev_offer_allowed(is_row)) return;
    s_prev_tvalid = 1;
    s_prev_tuser = {is_row, prev_current.sent == 0};
    s_prev_tdata = data;
  endfunction

  // Words a cycle on one hash stream (0 m_hash, 1 s_prev), over the frame and at the densest
  // 64-cycle window.
  function automatic void stream_word(int n);
    if (stream_first[n] < 0) begin
      stream_first[n] = cycle;
      stream_window_start[n] = cycle;
    end
    if (cycle - stream_window_start[n] >= 64) begin
      stream_window_start[n] = cycle;
      stream_window[n] = 0;
    end
    stream_window[n]++;
    if (stream_window[n] > stream_peak[n]) stream_peak[n] = stream_window[n];
    stream_last[n] = cycle;
    stream_words[n]++;
  endfunction

  // HASH MONITOR
  bit          hash_stalled;
  logic [67:0] hash_held;

  always @(sample_point) begin
    if (judging && !finished) hash_monitor();
  end

  always @(negedge clk) begin
    if (!finished) m_hash_tready = (hash_ready_percent >= 100) || ($urandom_range(99) < hash_ready_percent);
  end

  function automatic string hash_word_name(bench_frame f, int i);
    int tile = 0;
    if (f.expect_user[i][1]) return $sformatf("row word of row %0d band %0d", f.expect_data[i][43:32], f.expect_data[i][45:44]);
    for (int n = 0; n < i; n++) tile += !f.expect_user[n][1];
    return $sformatf("tile word of stripe %0d tile %0d", tile / f.tiles_wide, tile % f.tiles_wide);
  endfunction

  task automatic hash_monitor();
    bench_frame f;
    int i;
    if (hash_stalled && core_low == 0 && !core_quiet()) begin
      if (!m_hash_tvalid || {m_hash_tuser, m_hash_tdest, m_hash_tdata} != hash_held)
        fail("m_hash changed or dropped tvalid before its transfer");
    end
    hash_stalled = m_hash_tvalid && !m_hash_tready;
    hash_held = {m_hash_tuser, m_hash_tdest, m_hash_tdata};
    if (!(m_hash_tvalid && m_hash_tready)) return;
    last_progress = cycle;
    if (hash_queue.size() == 0) fail($sformatf("m_hash word %016h with no frame in progress", m_hash_tdata));
    f = hash_queue[0];
    i = f.words_seen;
    if (m_hash_tdest != 2'(f.display) || m_hash_tuser != f.expect_user[i] || m_hash_tdata != f.expect_data[i])
      fail($sformatf("m_hash word %0d of %s (%s): got %016h tuser %02b tdest %0d, expected %016h tuser %02b tdest %0d",
                     i, frame_name(f), hash_word_name(f, i), m_hash_tdata, m_hash_tuser, m_hash_tdest,
                     f.expect_data[i], f.expect_user[i], f.display));

    // stored by kind, as the host keeps them
    if (m_hash_tuser[1]) f.row_area.push_back(m_hash_tdata);
    else f.tile_area.push_back(m_hash_tdata);
    if (f.measure_streams) stream_word(0);
    f.words_seen++;
    if (f.words_seen == f.expect_data.size()) void'(hash_queue.pop_front());
  endtask

  // COMMAND MONITOR AND CLIENT
  bit          cmd_stalled;
  logic [63:0] cmd_held;

  always @(sample_point) begin
    if (judging && !finished) command_monitor();
  end

  always @(negedge clk) begin
    if (!finished) begin
      if (cycle < cmd_hold_until) m_cmd_tready = 0;
      else m_cmd_tready = (cmd_ready_percent >= 100) || ($urandom_range(99) < cmd_ready_percent);
    end
  end

  task automatic command_monitor();
    if (cmd_stalled && core_low == 0 && !core_quiet()) begin
      if (!m_cmd_tvalid || m_cmd_tdata != cmd_held) fail("m_cmd changed or dropped tvalid before its transfer");
    end
    cmd_stalled = m_cmd_tvalid && !m_cmd_tready;
    cmd_held = m_cmd_tdata;
    if (m_cmd_tvalid && m_cmd_tready) begin
      last_progress = cycle;
      command(m_cmd_tdata);
    end
  endtask

  function automatic string held_text(bench_frame f, int sy, int tx);
    int t = sy * f.tiles_wide + tx;
    int k = sy * 4 + tx / 64;
    string compared = "differs from";
    if (f.job != null && f.job.source != null) begin
      if (f.job.source.hash[t] == f.hash[t]) compared = "equal to";
    end
    return $sformatf("tile dirty %0d, hash %s last frame's, fresh %0d; band-stripe with %0d held tiles, %s; %s",
                     f.dirty[t], compared, f.fresh, f.held_count[k],
                     f.agree[k] ? $sformatf("its rows stand in last frame at offset %0d", f.agree_offset[k]) : "its rows stand in last frame at no offset in range",
                     f.rows_text(sy, tx / 64));
  endfunction

  task automatic command(logic [63:0] data);
    logic [3:0] kind = data[63:60];
    int display = int'(data[59:58]);
    int sy = int'(data[57:50]);
    int tx = int'(data[49:42]);
    int band = int'(data[43:42]);
    int slot = int'(data[12:0]);
    int row_offset = int'($signed(data[28:16]));
    int k;
    int t;
    string problem;
    string kind_name;
    bench_frame f;

    if (flush_first && kind != CMD_CACHE_FLUSH)
      fail($sformatf("command %016h before the CACHE_FLUSH that ends the initialization after a core reset", data));
    if (kind == CMD_CACHE_FLUSH) begin
      if (data[59:0] != '0) fail($sformatf("CACHE_FLUSH %016h has nonzero unused bits", data));
      if (flush_expected <= 0) fail("CACHE_FLUSH that no core reset or flush request asked for");
      flush_expected--;
      flush_first = 0;
      client.cache.flush();
      return;
    end
    if (kind < CMD_COPY_RECT || kind > CMD_FRAME_END) fail($sformatf("command %016h has an unknown type", data));
    if (cmd_queue.size() == 0) fail($sformatf("command %016h with no frame in progress", data));
    f = cmd_queue[0];
    if (display != f.display)
      fail($sformatf("command %016h for display %0d while %s is in progress", data, display, frame_name(f)));

    case (kind)
      CMD_COPY_RECT: begin
        if (data[49:44] != '0 || data[41:29] != '0 || data[15:0] != '0)
          fail($sformatf("COPY_RECT %016h has nonzero unused bits", data));
        k = sy * 4 + band;
        if (sy >= f.stripes || band >= f.bands) fail($sformatf("COPY_RECT %016h outside %s", data, frame_name(f)));
        problem = repeat_problem(f, k, -1, data);
        if (problem != "") fail(problem);
        if (!f.copy[k] || f.held_count[k] == 0)
          fail($sformatf("COPY_RECT stripe %0d band %0d offset %0d in %s: expected %s (%0d held tiles; the rows %s; %s)",
                         sy, band, row_offset, frame_name(f), f.copy[k] ? "a copy" : "no copy", f.held_count[k],
                         f.agree[k] ? $sformatf("stand in last frame at offset %0d", f.agree_offset[k]) : "stand in last frame at no offset in range",
                         f.rows_text(sy, band)));
        if (row_offset != f.offset[k])
          fail($sformatf("COPY_RECT stripe %0d band %0d in %s: offset %0d, expected %0d (%s; %s)", sy, band, frame_name(f), row_offset,
                         f.offset[k], f.rows_text(sy, band), prev_timing_text()));
        if (f.copy_seen[k]) fail($sformatf("second COPY_RECT for stripe %0d band %0d in %s", sy, band, frame_name(f)));
        f.copy_seen[k] = 1;
        f.copy_command[k] = data;
        problem = client.copy_rect(f, sy, band, row_offset);
        if (problem != "") fail(problem);
        count_copy++;
        first_command(f, k);
      end

      CMD_CACHE_REF, CMD_NEW_TILE: begin
        if (data[41:13] != '0) fail($sformatf("command %016h has nonzero unused bits", data));
        if (sy >= f.stripes || tx >= f.tiles_wide) fail($sformatf("command %016h outside %s", data, frame_name(f)));
        t = sy * f.tiles_wide + tx;
        k = sy * 4 + tx / 64;
        if (kind == CMD_NEW_TILE) kind_name = "NEW_TILE";
        else kind_name = "CACHE_REF";
        problem = repeat_problem(f, k, t, data);
        if (problem != "") fail(problem);
        if (f.held[t] && f.copy[k]) fail(copy_lost_text(f, sy, tx / 64, kind_name));
        if (!f.held[t] || f.copy[k])
          fail($sformatf("%s for stripe %0d tile %0d of %s, which must send nothing (%s)", kind_name, sy, tx, frame_name(f),
                         held_text(f, sy, tx)));
        if (f.tile_seen[t]) fail($sformatf("second command for stripe %0d tile %0d of %s", sy, tx, frame_name(f)));
        if (tx <= f.last_tx[k])
          fail($sformatf("stripe %0d tile %0d of %s sent after tile %0d of its band-stripe", sy, tx, frame_name(f), f.last_tx[k]));
        f.tile_seen[t] = 1;
        f.tile_command[t] = data;
        f.last_tx[k] = tx;
        if (kind == CMD_NEW_TILE) begin
          problem = client.new_tile(f, sy, tx, slot);
          count_new++;
        end
        else begin
          problem = client.cache_ref(f, sy, tx, slot);
          if (problem == "") problem = slot_pixels(f, sy, tx, slot);
          count_ref++;
        end
        if (problem != "") fail($sformatf("stripe %0d tile %0d of %s: %s", sy, tx, frame_name(f), problem));
        first_command(f, k);
      end

      CMD_FRAME_END: begin
        if (data[57:32] != '0 || data[15:0] != '0) fail($sformatf("FRAME_END %016h has nonzero unused bits", data));
        if (int'(data[31:16]) != (f.number & 16'hFFFF))
          fail($sformatf("FRAME_END for display %0d carries frame %0d, expected %0d", display, data[31:16], f.number));
        problem = missing_repeats(f);
        if (problem != "") fail(problem);
        problem = missing_commands(f);
        if (problem != "") fail($sformatf("FRAME_END of %s before %s", frame_name(f), problem));
        problem = client.frame_end(f);
        if (problem != "") fail($sformatf("FRAME_END of %s: %s", frame_name(f), problem));
        count_frame++;
        scroll_score(f);
        void'(cmd_queue.pop_front());
      end

      default: ;
    endcase
  endtask

  // COMMANDS OF A REPEATED FRAME
  // A frame sent again from the same state after a core reset must get exactly the commands it
  // got the first time, whatever the stream timing.
  function automatic string command_text(logic [63:0] data);
    case (data[63:60])
      4'd0:          return "no command";
      CMD_COPY_RECT: return $sformatf("COPY_RECT offset %0d", $signed(data[28:16]));
      CMD_CACHE_REF: return $sformatf("CACHE_REF slot %0d", data[12:0]);
      CMD_NEW_TILE:  return $sformatf("NEW_TILE slot %0d", data[12:0]);
      default:       return $sformatf("command %016h", data);
    endcase
  endfunction

  function automatic string repeat_problem(bench_frame f, int k, int t, logic [63:0] data);
    bench_frame r = f.reference;
    logic [63:0] earlier;
    string place;
    if (r == null) return "";
    earlier = (t < 0 || r.copy_command[k] != '0) ? r.copy_command[k] : r.tile_command[t];
    if (data == earlier) return "";
    place = (t < 0) ? $sformatf("stripe %0d band %0d", k / 4, k % 4) : $sformatf("stripe %0d tile %0d", t / f.tiles_wide, t % f.tiles_wide);
    return $sformatf("%s of %s got %s, and %s when the same frame was sent before (%s)", place, frame_name(f), command_text(data),
                     command_text(earlier), f.rows_text(k / 4, k % 4));
  endfunction

  function automatic string missing_repeats(bench_frame f);
    bench_frame r = f.reference;
    if (r == null) return "";
    foreach (r.copy_command[k]) begin
      if (r.copy_command[k] != f.copy_command[k])
        return $sformatf("FRAME_END of %s with no %s for stripe %0d band %0d, which it got when sent before", frame_name(f),
                         command_text(r.copy_command[k]), k / 4, k % 4);
    end
    foreach (r.tile_command[t]) begin
      if (r.tile_command[t] != f.tile_command[t])
        return $sformatf("FRAME_END of %s with no %s for stripe %0d tile %0d, which it got when sent before", frame_name(f),
                         command_text(r.tile_command[t]), t / f.tiles_wide, t % f.tiles_wide);
    end
    return "";
  endfunction

  // The client's slot must hold the referenced tile's own pixels.
  function automatic string slot_pixels(bench_frame f, int sy, int tx, int slot);
    int unsigned value;
    for (int r = 0; r < 16; r++) begin
      for (int c = 0; c < 16; c++) begin
        value = f.pix[(16 * sy + r) * f.width + 16 * tx + c];
        if (client.slot_pix[slot * 256 + 16 * r + c] != value)
          return $sformatf("CACHE_REF slot %0d shows %08h at row %0d column %0d of the tile, captured %08h", slot,
                           client.slot_pix[slot * 256 + 16 * r + c], r, c, value);
      end
    end
    return "";
  endfunction

  function automatic string missing_commands(bench_frame f);
    for (int sy = 0; sy < f.stripes; sy++) begin
      for (int b = 0; b < f.bands; b++) begin
        if (f.copy[sy * 4 + b] && f.held_count[sy * 4 + b] > 0 && !f.copy_seen[sy * 4 + b])
          return $sformatf("the COPY_RECT of stripe %0d band %0d (offset %0d)", sy, b, f.offset[sy * 4 + b]);
      end
      for (int tx = 0; tx < f.tiles_wide; tx++) begin
        if (f.held[sy * f.tiles_wide + tx] && !f.copy[sy * 4 + tx / 64] && !f.tile_seen[sy * f.tiles_wide + tx])
          return $sformatf("a command for stripe %0d tile %0d (%s)", sy, tx, held_text(f, sy, tx));
      end
    end
    return "";
  endfunction

  task automatic first_command(bench_frame f, int k);
    int latency;
    if (f.first_command_cycle[k] >= 0) return;
    f.first_command_cycle[k] = cycle;
    if (f.last_beat_cycle[k] < 0)
      fail($sformatf("first command of stripe %0d band %0d of %s before its last beat was accepted", k / 4, k % 4, frame_name(f)));
    latency = int'(cycle - f.last_beat_cycle[k]);
    if (measure_latency && latency > max_latency) max_latency = latency;
    if (measure_latency && latency > 10 && late_text == "")
      late_text = $sformatf("stripe %0d band %0d of %s: last beat at cycle %0d, first command %016h at cycle %0d",
                            k / 4, k % 4, frame_name(f), f.last_beat_cycle[k], m_cmd_tdata, cycle);
    latency_count[(latency < 63) ? latency : 63]++;
  endtask

  // Band-stripes that agree with last frame and need a command, against those sent as copy-rects
  function automatic void scroll_score(bench_frame f);
    int k;
    string name = f.scroll_case;
    if (name == "") return;
    if (!scroll_offered.exists(name)) begin
      scroll_offered[name] = 0;
      scroll_found[name] = 0;
      scroll_missed[name] = "";
      scroll_cases.push_back(name);
    end
    if (f.fresh) return;
    for (int sy = 0; sy < f.fresh_from; sy++) begin
      for (int b = 0; b < f.bands; b++) begin
        k = sy * 4 + b;
        if (f.first_bad_word >= 0) begin
          if (f.prev_row_position((16 * sy + 143 < f.height) ? 16 * sy + 143 : f.height - 1, b) >= f.first_bad_word) continue;
        end
        if (f.agree[k] && f.due[k]) begin
          scroll_offered[name]++;
          if (f.copy_seen[k]) scroll_found[name]++;
          else if (scroll_missed[name] == "")
            scroll_missed[name] = $sformatf("stripe %0d band %0d of %s, whose rows stand in last frame at offset %0d (model: %s)",
                                            sy, b, frame_name(f), f.agree_offset[k],
                                            f.copy[k] ? $sformatf("copy at %0d", f.offset[k]) : "no copy");
        end
      end
    end
  endfunction

  // Every case fails on a missed band-stripe, but for the mixed pages of the scroll and geometry runs.
  // Their rows are random, and the index may drop a row when 16 others share its bucket, so their
  // figures are only printed.
  task automatic scroll_figures();
    string problem = "";
    foreach (scroll_cases[i]) begin
      $display("FIGURE scroll_found_%s %0d", scroll_cases[i], scroll_found[scroll_cases[i]]);
      $display("FIGURE scroll_offered_%s %0d", scroll_cases[i], scroll_offered[scroll_cases[i]]);
      if (scroll_cases[i] == "pages" || scroll_cases[i] == "edges") begin
        if (scroll_found[scroll_cases[i]] < scroll_offered[scroll_cases[i]])
          $display("NOTE case %s: %0d of %0d agreeing band-stripes sent as copy-rects; the first missed is %s", scroll_cases[i],
                   scroll_found[scroll_cases[i]], scroll_offered[scroll_cases[i]], scroll_missed[scroll_cases[i]]);
      end
      else if (scroll_found[scroll_cases[i]] < scroll_offered[scroll_cases[i]] && problem == "")
        problem = $sformatf("case %s: %0d of %0d agreeing band-stripes sent as copy-rects; the first missed is %s", scroll_cases[i],
                            scroll_found[scroll_cases[i]], scroll_offered[scroll_cases[i]], scroll_missed[scroll_cases[i]]);
    end
    if (problem != "") fail(problem);
  endtask

  // AXI4-LITE MASTER
  // The tests queue requests and one process runs them in order, checking each response as it comes.
  // Inputs change only at the clk falling edge after a register-clock edge, unless a request asks for now.
  axi_request  axi_queue [$];
  bit          axi_pending;
  bit          axi_busy;
  logic [31:0] axi_last_data;

  task automatic wait_reg_edge();
    bit edge_seen;
    do begin
      @(sample_point);
      edge_seen = reg_clk_phase;
      @(negedge clk);
    end while (!edge_seen);
  endtask

  initial begin : axi_master
    axi_request request;
    bit address_done;
    bit data_done;
    bit response_done;
    bit address_before;
    bit data_before;
    bit aborted;
    int edges;
    logic [1:0] response;
    logic [31:0] data;
    axi_pending = 0;
    axi_busy = 0;
    forever begin
      wait (axi_pending);
      axi_busy = 1;
      request = axi_queue.pop_front();
      axi_pending = (axi_queue.size() != 0);
      if (!request.now && !reg_phase_last) wait_reg_edge();
      if (request.write) begin
        s_axil_awaddr = request.address;
        s_axil_awvalid = 1;
        s_axil_wdata = request.data;
        s_axil_wstrb = request.strobe;
        s_axil_wvalid = 1;
        s_axil_bready = 1;
        if (request.address == REG_CTRL && request.strobe[0] && request.data[1]) flush_expected++;
      end
      else begin
        s_axil_araddr = request.address;
        s_axil_arvalid = 1;
        s_axil_rready = 1;
      end
      address_done = 0;
      data_done = !request.write;
      response_done = 0;
      aborted = 0;
      edges = 0;
      response = 2'bxx;
      data = 'x;
      while (!response_done) begin
        @(sample_point);
        if (reg_clk_phase && s_axil_aresetn) begin
          address_before = address_done;
          data_before = data_done;
          if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready)) address_done = 1;
          if (s_axil_wvalid && s_axil_wready) data_done = 1;
          if ((s_axil_bvalid && s_axil_bready) || (s_axil_rvalid && s_axil_rready)) begin
            if (!(address_before && data_before))
              fail($sformatf("AXI4-Lite response for %02h before its address and data were accepted", request.address));
            response_done = 1;
            response = request.write ? s_axil_bresp : s_axil_rresp;
            data = s_axil_rdata;
          end
          edges++;
          last_progress = cycle;
        end
        @(negedge clk);
        if (!s_axil_aresetn && !response_done) begin
          aborted = 1;
          break;
        end
        if (address_done) begin
          s_axil_awvalid = 0;
          s_axil_arvalid = 0;
        end
        if (data_done) s_axil_wvalid = 0;
        if (edges > 2000) fail($sformatf("AXI4-Lite access to %02h not completed in 2000 register-clock cycles", request.address));
      end
      s_axil_awvalid = 0;
      s_axil_wvalid = 0;
      s_axil_bready = 0;
      s_axil_arvalid = 0;
      s_axil_rready = 0;

      if (aborted) begin
        if (!request.may_abort)
          fail($sformatf("AXI4-Lite %s of %02h (%s) cut by a register reset", request.write ? "write" : "read", request.address, request.what));
      end
      else begin
        if (request.response >= 0 && response != 2'(request.response))
          fail($sformatf("AXI4-Lite %s of %02h (%s) answered %02b, expected %02b", request.write ? "write" : "read",
                         request.address, request.what, response, 2'(request.response)));
        if (request.check && (data & request.mask) !== (request.expected & request.mask))
          fail($sformatf("register %02h (%s) reads %08h, expected %08h under mask %08h", request.address, request.what,
                         data, request.expected, request.mask));
        if (request.write && response == OKAY) write_done(request);
        axi_last_data = data;
      end
      axi_busy = 0;
    end
  end

  // The register values that the core will use, as the bench writes them.
  function automatic void write_done(axi_request request);
    if (request.address == REG_CTRL && request.strobe[0]) cfg_enable = request.data[0];
    for (int d = 0; d < 4; d++) begin
      if (request.address == reg_geom(d)) begin
        for (int lane = 0; lane < 4; lane++)
          if (request.strobe[lane]) cfg_geom[d][8 * lane +: 8] = request.data[8 * lane +: 8];
        cfg_geom[d] &= 32'h8FFF_0FFF;
      end
    end
  endfunction

  function automatic void post(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int response,
                               bit check, logic [31:0] expected, logic [31:0] mask, string what, bit now, bit may_abort);
    axi_request request = new();
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.response = response;
    request.check = check;
    request.expected = expected;
    request.mask = mask;
    request.what = what;
    request.now = now;
    request.may_abort = may_abort;
    axi_queue.push_back(request);
    axi_pending = 1;
  endfunction

  function automatic void write_reg(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    post(1, address, data, strobe, OKAY, 0, '0, '0, "", 0, 0);
  endfunction

  function automatic void expect_reg(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    post(0, address, '0, '0, OKAY, 1, expected, mask, what, 0, 0);
  endfunction

  task automatic reg_sync();
    while (axi_pending || axi_busy) @(negedge clk);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] data);
    post(0, address, '0, '0, OKAY, 0, '0, '0, "", 0, 0);
    reg_sync();
    data = axi_last_data;
  endtask

  // SET-UP AND COMMON STEPS
  task automatic start_run(input longint cycles);
    logic [31:0] data;
    string problem;
    max_cycles = cycles;
    problem = tenc_crc::crc_self_check();
    if (problem != "") fail({"model self-check: ", problem});
    check_hash_frame();

    // both resets together at their minimum lengths, from whatever state the design starts in
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(negedge clk);
        s_axil_aresetn = 1;
      end
    join
    m_hash_tready = 1;
    wait_quiet();

    expect_reg(REG_ID, 32'h54454E43, 32'hFFFF_FFFF, "ID");
    read_reg(REG_PARAM, data);
    candidates = int'(data[7:0]);
    if (candidates != 4 && candidates != 8 && candidates != 12 && candidates != 16)
      fail($sformatf("PARAM gives %0d scroll candidates; the specification allows 4, 8, 12 and 16", candidates));
    index = new(candidates);
    maker.candidates = candidates;
    expect_reg(REG_CTRL, 32'h0, 32'h3, "CTRL after reset");
    for (int d = 0; d < 4; d++) expect_reg(reg_geom(d), 32'h0, 32'h8FFF_0FFF, "DISP_GEOM after reset");
    expect_reg(REG_STATUS, 32'h4, 32'h7, "STATUS idle");
    for (int d = 0; d < 4; d++) expect_reg(reg_frame(d), 32'h0, 32'hFFFF, "DISP_FRAME after reset");
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR after reset");

    // The host offers a frame's hashes as soon as the frame is queued, so the checks above must be
    // done before any stray word can set ERR_PREV.
    reg_sync();
  endtask

  // The bench's own hash pass against the record's, on a frame of two bands
  task automatic check_hash_frame();
    frame_record f = new(0, 1088, 32);
    frame_record g = new(0, 1088, 32);
    maker.fill_random(f, 0, 32, 0, 1088);
    g.pix = f.pix;
    f.compute_hashes();
    maker.hash_frame(g);
    if (f.hash != g.hash || f.row_crc != g.row_crc) fail("bench set-up: the bench's hash pass disagrees with the model's");
  endtask

  // Waits until every queued frame has been sent, answered and hashed, and every flush seen.
  task automatic wait_quiet();
    reg_sync();
    while (work_pending()) @(negedge clk);
  endtask

  function automatic void configure(int d, int w, int h, bit enable = 1);
    write_reg(reg_geom(d), {enable, 3'b000, 12'(h), 4'h0, 12'(w)});
  endfunction

  task automatic check_counters();
    logic [31:0] data;
    if (!counters_known) return;
    expect_reg(REG_CNT_NEW, count_new, 32'hFFFF_FFFF, "CNT_NEW");
    expect_reg(REG_CNT_REF, count_ref, 32'hFFFF_FFFF, "CNT_REF");
    expect_reg(REG_CNT_COPY, count_copy, 32'hFFFF_FFFF, "CNT_COPY");
    expect_reg(REG_CNT_FRAME, count_frame, 32'hFFFF_FFFF, "CNT_FRAME");
  endtask

  task automatic check_frame_counters();
    for (int d = 0; d < 4; d++) begin
      if (frame_number_known[d]) expect_reg(reg_frame(d), 32'(frame_number[d]), 32'hFFFF, $sformatf("DISP_FRAME[%0d]", d));
    end
  endtask

  // Adopts the frame counter after a dropped frame, which the contract leaves open.
  task automatic adopt_frame_counter(input int d, input int previous_count);
    logic [31:0] data;
    read_reg(reg_frame(d), data);
    if (int'(data[15:0]) != previous_count && int'(data[15:0]) != previous_count + 1)
      fail($sformatf("DISP_FRAME[%0d] reads %0d after a dropped frame, expected %0d or %0d", d, data[15:0], previous_count, previous_count + 1));
    $display("NOTE display %0d frame counter %s a dropped frame (%0d before, %0d after)", d,
             int'(data[15:0]) == previous_count ? "does not count" : "counts", previous_count, data[15:0]);
    frame_number[d] = int'(data[15:0]);
    frame_number_known[d] = 1;
  endtask

  task automatic end_run();
    wait_quiet();
    repeat (20) @(negedge clk);
    scroll_figures();
    if (run_problem != "") fail(run_problem);
    if (cmd_stalled || m_cmd_tvalid) fail("m_cmd holds a command after every frame has ended");
    if (m_hash_tvalid) fail("m_hash holds a word after every frame has ended");
    check_counters();
    check_frame_counters();
    expect_reg(REG_STATUS, 32'h4, 32'h7, "STATUS idle at the end");
    reg_sync();
    if (!finished) begin
      finished = 1;
      $display("run %s: %0d cycles, %0d beats, %0d FRAME_END, %0d NEW_TILE, %0d CACHE_REF, %0d COPY_RECT, %0d core and %0d register resets",
               test_name, cycle, pixel_beats, count_frame, count_new, count_ref, count_copy, core_resets, reg_resets);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  function automatic void send(bench_frame f);
    pix_queue.push_back(f);
    plan_prev(f);
  endfunction

  function automatic void add_trigger(bench_frame f, int beat, int hold_cycles);
    trigger_frame.push_back(f);
    trigger_beat.push_back(beat);
    trigger_action.push_back(hold_cycles);
    trigger_fired.push_back(0);
  endfunction

  // Beat index of the last beat of a band-stripe.
  function automatic int band_end_beat(frame_record f, int sy, int band);
    return (16 * sy + 15) * (f.width / 4) + 256 * band + f.band_beats(band) - 1;
  endfunction

  task automatic wait_trigger(input int id);
    while (!trigger_fired[id]) @(negedge clk);
  endtask

  // MAIN
  initial begin
    judging = 0;
    finished = 0;
    max_cycles = 100000;
    last_progress = 0;
    pix_phase = PIX_IDLE;
    pix_frame = null;
    pix_hold = 0;
    prev_current = null;
    prev_leftover = 0;
    core_low = 0;
    core_acted = 0;
    core_release_cycle = 0;
    reg_low = 0;
    reg_low_edges = 0;
    reg_acted = 0;
    reg_release_cycle = 0;
    reg_phase_last = 0;
    flush_expected = 0;
    flush_first = 0;
    core_resets = 0;
    reg_resets = 0;
    count_new = 0;
    count_ref = 0;
    count_copy = 0;
    count_frame = 0;
    counters_known = 1;
    measure_latency = 0;
    max_latency = 0;
    prev_leftover_words = 0;
    late_text = "";
    run_problem = "";
    foreach (latency_count[n]) latency_count[n] = 0;
    first_pixel_cycle = -1;
    last_pixel_cycle = -1;
    reset_cut_beat = 0;
    pixel_beats = 0;
    wide_first_cycle = -1;
    wide_last_cycle = -1;
    wide_beats = 0;
    foreach (stream_words[n]) begin
      stream_first[n] = -1;
      stream_last[n] = -1;
      stream_words[n] = 0;
      stream_window[n] = 0;
      stream_window_start[n] = 0;
      stream_peak[n] = 0;
    end
    pix_idle_percent = 0;
    prev_idle_percent = 0;
    hash_ready_percent = 100;
    cmd_ready_percent = 100;
    cmd_hold_until = 0;
    leftover_beats = 24;
    hash_stalled = 0;
    cmd_stalled = 0;
    cfg_enable = 0;
    index = null;
    for (int d = 0; d < 4; d++) begin
      cfg_geom[d] = '0;
      last_record[d] = null;
      sent_record[d] = null;
      display_fresh[d] = 1;
      frame_number[d] = 0;
      frame_number_known[d] = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    client = new();
    maker = new();

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "resets":       run_resets();
      "backpressure": run_backpressure();
      "cache":        run_cache();
      "scroll":       run_scroll();
      "geometry":     run_geometry();
      "registers":    run_registers();
      "tall":         run_tall();
      "text":         run_text();
      "wide":         run_wide();
      "copy_every":   run_copy_every();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  end

  // WORKLOAD
  // Four displays, one of them 3840 wide, every sink ready; the pixel rate must not drop below four a cycle.
  // The second frames go smallest first, because a frame that follows a much smaller one may wait for
  // the first rows of last frame's hashes, and that stall is allowed.
  task automatic run_workload();
    bench_frame f [4];
    bench_frame sent_frames [$];
    int width [4] = '{3840, 1024, 256, 64};
    real rate;
    string text;
    start_run(260000);
    for (int d = 0; d < 4; d++) configure(d, width[d], 64);
    write_reg(REG_CTRL, 32'h1);
    for (int d = 0; d < 4; d++) begin
      f[d] = maker.fresh_content(d, width[d], 64);
      send(f[d]);
      sent_frames.push_back(f[d]);
    end
    for (int d = 3; d >= 0; d--) begin
      f[d] = maker.evolve(f[d]);
      send(f[d]);
      sent_frames.push_back(f[d]);
    end
    wait_quiet();
    rate = 4.0 * real'(pixel_beats) / real'(last_pixel_cycle - first_pixel_cycle + 1);
    text = $sformatf("%.3f", rate);
    $display("FIGURE pixels_per_cycle %s", text);
    $display("FIGURE cycles %0d", last_pixel_cycle - first_pixel_cycle + 1);
    if (text != "4.000") begin
      foreach (sent_frames[i]) $display("NOTE %s: %s", frame_name(sent_frames[i]), sent_frames[i].stall_text());
      fail($sformatf("sustained rate %s pixels a cycle (%0d beats in %0d cycles), required 4.000", text, pixel_beats,
                     last_pixel_cycle - first_pixel_cycle + 1));
    end
    end_run();
  endtask

  // LATENCY
  task automatic run_latency();
    string text;
    bench_frame f [3];
    int width [3] = '{3840, 2560, 1280};
    int display [3] = '{2, 3, 0};
    bench_frame narrow;
    start_run(290000);
    measure_latency = 1;
    for (int d = 0; d < 3; d++) configure(display[d], width[d], 64);
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);
    for (int d = 0; d < 3; d++) begin
      f[d] = maker.fresh_content(display[d], width[d], 64);
      send(f[d]);
    end

    // The first 3840-wide frame that is not fresh follows two 64x64 frames of another display, so
    // its preload has only the second of them.
    narrow = maker.fresh_content(1, 64, 64);
    send(narrow);
    narrow = maker.evolve(narrow);
    send(narrow);
    for (int d = 0; d < 3; d++) begin
      f[d] = maker.late_case(f[d]);
      send(f[d]);
    end
    wait_quiet();
    frame_start_figure(f[0], "wide_after_small", STALL_WIDE_AFTER_SMALL);
    for (int d = 0; d < 3; d++) begin
      for (int sy = 0; sy < 3; sy++) begin
        if (f[d].copy[sy * 4 + f[d].bands - 2])
          fail($sformatf("bench set-up: the late band-stripe of display %0d stripe %0d is modelled as a copy", display[d], sy));
      end
    end
    text = "";
    for (int n = 0; n < 64; n++) if (latency_count[n] > 0) text = {text, $sformatf(" %0d:%0d", n, latency_count[n])};
    $display("band-stripes by cycles from last beat to first command (cycles:count):%s", text);
    $display("FIGURE stripe_command_latency %0d", max_latency);
    if (max_latency > 10)
      fail($sformatf("a band-stripe's first command left %0d cycles after its last beat, limit 10; the first over the limit was %s",
                     max_latency, late_text));
    end_run();
  endtask

  // RESETS
  task automatic pulse_core_reset(input int length);
    rst_n = 0;
    repeat (length) @(negedge clk);
    rst_n = 1;
  endtask

  task automatic pulse_reg_reset(input int length);
    s_axil_aresetn = 0;
    repeat (length) @(negedge clk);
    s_axil_aresetn = 1;
  endtask

  task automatic run_resets();
    bench_frame a;
    bench_frame b;
    bench_frame b_kept;
    bench_frame dropped;
    logic [31:0] data;
    logic [1:0] response;
    bit aborted;
    int id;
    int skew;
    int previous_count;
    start_run(200000);
    configure(0, 256, 64);
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);
    a = maker.fresh_content(0, 256, 64);
    send(a);
    b = maker.fresh_content(1, 64, 64);
    send(b);
    a = maker.evolve(a);
    send(a);

    // core reset alone, mid-frame, then a pixel beat and a register write in the first cycle after
    a = maker.evolve(a);
    send(a);
    id = trigger_frame.size();
    add_trigger(a, 200 + $urandom_range(1800), 0);
    wait_trigger(id);
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    post(1, reg_geom(3), 32'h8040_0080, 4'hF, OKAY, 0, '0, '0, "write in the first cycle after a core reset", 1, 0);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS init busy after a core reset");
    expect_reg(reg_geom(3), 32'h8040_0080, 32'h8FFF_0FFF, "DISP_GEOM[3] written after a core reset");
    expect_reg(reg_geom(0), cfg_geom[0], 32'h8FFF_0FFF, "DISP_GEOM[0] kept through a core reset");
    expect_reg(REG_CTRL, 32'h1, 32'h1, "CTRL kept through a core reset");
    a = maker.touch_up(a, 3);
    b = maker.touch_up(b, 1);
    pix_hold = 0;
    send(a);
    send(b);
    wait_quiet();
    expect_reg(REG_ERR, 32'h1, 32'h1, "ERR_SYNC after beats of the cut frame");
    write_reg(REG_ERR, 32'h7);
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR cleared");

    // core reset alone, mid-frame, rising in the edge that takes a beat; the rest of the cut frame is
    // never sent and the bus stays idle until s_pix_tready rises after init, so the next frames start
    // clean and no sync error may be flagged
    leftover_beats = 0;
    a = maker.evolve(a);
    send(a);
    id = trigger_frame.size();
    add_trigger(a, 200 + $urandom_range(1800), 0);
    wait_trigger(id);
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    if (!reset_cut_beat) fail("bench set-up: no beat was taken in the edge in which the core reset rose");
    while (s_pix_tready !== 1'b1) @(negedge clk);
    a = maker.touch_up(a, 3);
    b = maker.touch_up(b, 1);
    pix_hold = 0;
    send(a);
    send(b);
    wait_quiet();
    expect_reg(REG_ERR, 32'h0, 32'h1, "ERR_SYNC after a core reset whose cut frame was not sent on");
    write_reg(REG_ERR, 32'h7);
    leftover_beats = 24;

    // register reset alone, mid-frame; the frame finishes, the next is dropped
    a = maker.evolve(a);
    send(a);
    b_kept = b;
    dropped = maker.evolve(b);
    dropped.expect_drop = 1;
    send(dropped);
    id = trigger_frame.size();
    add_trigger(a, 200 + $urandom_range(3000), 0);
    wait_trigger(id);
    previous_count = frame_number[1];
    pulse_reg_reset(REG_RESET_CYCLES);
    post(1, reg_geom(3), 32'h8040_0040, 4'hF, OKAY, 0, '0, '0, "write in the first cycle after a register reset", 1, 0);
    expect_reg(reg_geom(3), 32'h8040_0040, 32'h8FFF_0FFF, "DISP_GEOM[3] written after a register reset");
    expect_reg(REG_CTRL, 32'h0, 32'h3, "CTRL after a register reset");
    expect_reg(reg_geom(0), 32'h0, 32'h8FFF_0FFF, "DISP_GEOM[0] after a register reset");
    wait_quiet();
    adopt_frame_counter(1, previous_count);
    // Whether a frame dropped with CTRL.enable low counts in ERR_FRAME is left open; report what is seen.
    read_reg(REG_ERR, data);
    $display("NOTE ERR_FRAME %s a frame dropped while the block is disabled", data[1] ? "counts" : "does not count");
    write_reg(REG_ERR, 32'h7);
    configure(0, 256, 64);
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);
    a = maker.evolve(a);
    send(a);
    b = maker.evolve(b_kept);
    send(b);
    wait_quiet();

    // both resets at their minimum lengths, at a random skew, mid-frame
    a = maker.evolve(a);
    send(a);
    id = trigger_frame.size();
    add_trigger(a, 200 + $urandom_range(1800), 0);
    wait_trigger(id);
    pix_hold = 1;
    skew = int'($urandom_range(16)) - 8;
    fork
      begin
        if (skew > 0) repeat (skew) @(negedge clk);
        pulse_core_reset(CORE_RESET_CYCLES);
      end
      begin
        if (skew < 0) repeat (-skew) @(negedge clk);
        pulse_reg_reset(REG_RESET_CYCLES);
      end
    join
    post(1, reg_geom(0), 32'h8040_0100, 4'hF, OKAY, 0, '0, '0, "write in the first cycle after both resets", 1, 0);
    expect_reg(REG_CTRL, 32'h0, 32'h1, "CTRL enable after both resets");
    expect_reg(reg_geom(1), 32'h0, 32'h8FFF_0FFF, "DISP_GEOM[1] after both resets");
    expect_reg(reg_geom(0), 32'h8040_0100, 32'h8FFF_0FFF, "DISP_GEOM[0] written after both resets");
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);
    a = maker.touch_up(a, 2);
    b = maker.touch_up(b, 0);
    pix_hold = 0;
    send(a);
    send(b);
    wait_quiet();
    reset_while_draining(2);

    // register reset in each core cycle of a write, then of a read
    for (int k = 0; k < 12; k++) begin
      wait_reg_edge();
      post(1, reg_geom(2), 32'h8040_0040 + k, 4'hF, -1, 0, '0, '0, "write cut by a register reset", 1, 1);
      repeat (k) @(negedge clk);
      pulse_reg_reset(REG_RESET_CYCLES);
      reg_sync();
      post(1, reg_geom(3), 32'h8040_0100 + k, 4'hF, OKAY, 0, '0, '0, "write in the first cycle after a register reset", 0, 0);
      expect_reg(reg_geom(2), 32'h0, 32'hFFFF_FFFF, $sformatf("DISP_GEOM[2] after a reset %0d cycles into its write", k));
      expect_reg(reg_geom(3), 32'h8040_0100 + k, 32'h8FFF_0FFF, "DISP_GEOM[3] after a register reset");
      reg_sync();
    end
    for (int k = 0; k < 10; k++) begin
      wait_reg_edge();
      post(0, REG_ID, '0, '0, OKAY, 1, 32'h54454E43, 32'hFFFF_FFFF, "ID read cut by a register reset", 1, 1);
      repeat (k) @(negedge clk);
      pulse_reg_reset(REG_RESET_CYCLES);
      reg_sync();
      post(0, REG_ID, '0, '0, OKAY, 1, 32'h54454E43, 32'hFFFF_FFFF, "ID read in the first cycle after a register reset", 0, 0);
      reg_sync();
    end

    if (prev_leftover_words == 0) fail("bench set-up: no core reset cut a frame of last frame's hashes");
    $display("%0d hash words of cut frames were sent after the core resets", prev_leftover_words);

    // the core ran on through every register reset
    configure(0, 256, 64);
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);
    a = maker.evolve(a);
    send(a);
    b = maker.evolve(b);
    send(b);
    end_run();
  endtask

  // RESET WHILE DRAINING
  // A 1024x64 frame fills the command FIFO behind a stalled m_cmd at the end of its stripe 0,
  // while m_hash collects row words. m_cmd_tready then stays 1, and rst_n falls a few cycles
  // later while commands still move, at another spacing in each pass. m_hash_tready rises just
  // before the edge in which the core reset rises. The reset monitor checks that nothing moves
  // from that edge on, and here every command that moved must be counted.
  task automatic reset_while_draining(input int d);
    int spacing [6] = '{0, 1, 2, 4, 7, 11};
    int hold = 200;
    logic [7:0] address [4] = '{REG_CNT_NEW, REG_CNT_REF, REG_CNT_COPY, REG_CNT_FRAME};
    string name [4] = '{"CNT_NEW", "CNT_REF", "CNT_COPY", "CNT_FRAME"};
    logic [31:0] start_count [4];
    logic [31:0] end_count [4];
    int unsigned seen [4];
    int unsigned moved [4];
    int total;
    bench_frame f;
    int id;
    configure(d, 1024, 64);
    reg_sync();
    foreach (spacing[n]) begin
      f = maker.fresh_content(d, 1024, 64);
      send(f);
      id = trigger_frame.size();
      add_trigger(f, band_end_beat(f, 0, 0) - 40, hold);
      wait_trigger(id);
      hash_ready_percent = 0;
      foreach (address[i]) read_reg(address[i], start_count[i]);
      seen = '{count_new, count_ref, count_copy, count_frame};

      while (cycle < cmd_hold_until) @(negedge clk);
      repeat (spacing[n]) @(negedge clk);
      pix_hold = 1;
      rst_n = 0;
      repeat (2) @(negedge clk);
      if (!m_hash_tvalid) fail("bench set-up: m_hash holds no word at the core reset");
      hash_ready_percent = 100;
      repeat (CORE_RESET_CYCLES - 2) @(negedge clk);
      rst_n = 1;
      while (flush_expected != 0) @(negedge clk);

      moved = '{count_new - seen[0], count_ref - seen[1], count_copy - seen[2], count_frame - seen[3]};
      total = moved[0] + moved[1] + moved[2] + moved[3];
      if (total < spacing[n] + 3)
        fail($sformatf("bench set-up: %0d commands moved in the %0d cycles from the rise of m_cmd_tready to the edge in which the readies fall",
                       total, spacing[n] + 3));
      foreach (address[i]) read_reg(address[i], end_count[i]);
      foreach (address[i]) begin
        if (end_count[i] - start_count[i] != moved[i])
          fail($sformatf("%s stepped by %0d over a core reset %0d cycles after m_cmd_tready rose, while %0d of its commands moved (%0d commands in all)",
                         name[i], end_count[i] - start_count[i], spacing[n], moved[i], total));
      end
      pix_hold = 0;
    end
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    bench_frame a;
    bench_frame c;
    bench_frame previous;
    int id;
    start_run(300000);
    pix_idle_percent = 15;
    prev_idle_percent = 30;
    hash_ready_percent = 70;
    cmd_ready_percent = 70;
    configure(0, 1024, 64);
    configure(1, 3840, 64);
    write_reg(REG_CTRL, 32'h1);
    a = maker.fresh_content(0, 1024, 64);
    send(a);
    previous = a;
    a = maker.evolve(previous);
    maker.fill_random(a, 16, 32, 0, 1024);
    maker.finish_frame(a, previous);
    send(a);
    add_trigger(a, band_end_beat(a, 1, 0) - 8, 1200);
    c = maker.fresh_content(1, 3840, 64);
    send(c);
    add_trigger(c, band_end_beat(c, 1, 3) - 4, 1200);
    id = trigger_frame.size();
    add_trigger(c, band_end_beat(c, 2, 1), 0);
    wait_trigger(id);
    write_reg(REG_CTRL, 32'h3);
    end_run();
  endtask

  // CACHE
  task automatic run_cache();
    bench_frame f0;
    bench_frame f;
    bench_frame previous;
    int set_a;
    int set_b;
    int set_c;
    int set_d;
    int count;
    int order [16] = '{0, 1, 2, 3, 4, 0, 5, 1, 0, 0, 2, 4, 5, 3, 1, 0};
    int id;
    start_run(240000);
    configure(0, 1024, 64);
    write_reg(REG_CTRL, 32'h1);

    // stripe 0: the cases of the cache pipeline, looked up back to back in a fresh frame
    f0 = maker.new_frame(0, 1024, 64);
    maker.fill_random(f0, 0, 64, 0, 1024);
    set_a = $urandom_range(2047);
    set_b = $urandom_range(2047);
    set_c = (set_b & 12'h7F0) | ((set_b + 1 + $urandom_range(14)) & 4'hF);
    set_d = $urandom_range(2047);
    for (int tx = 0; tx < 8; tx++) maker.put_pattern(f0, 0, tx, 0);
    for (int tx = 8; tx < 13; tx++) begin
      maker.put_random_tile(f0, 0, tx);
      if (!maker.steer_tile(f0, 0, tx, set_a)) fail("bench set-up: a tile could not be steered into its set");
    end
    maker.copy_tile(f0, 0, 13, f0, 0, 8);
    maker.copy_tile(f0, 0, 14, f0, 0, 9);
    maker.copy_tile(f0, 0, 15, f0, 0, 10);
    for (int tx = 16; tx < 32; tx++) begin
      maker.put_random_tile(f0, 0, tx);
      if (!maker.steer_tile(f0, 0, tx, (tx % 2 == 0) ? set_b : set_c)) fail("bench set-up: a tile could not be steered into its set");
    end
    for (int n = 0; n < 6; n++) begin
      maker.put_random_tile(f0, 0, 32 + n);
      if (!maker.steer_tile(f0, 0, 32 + n, set_d)) fail("bench set-up: a tile could not be steered into its set");
    end
    for (int n = 0; n < 16; n++) maker.copy_tile(f0, 0, 48 + n, f0, 0, 32 + order[n]);
    for (int n = 0; n < 10; n++) maker.copy_tile(f0, 0, 38 + n, f0, 0, 16 + n);

    // stripe 1 revisits stripe 0's tiles backwards, hits and replacements mixed
    for (int tx = 0; tx < 64; tx++) maker.copy_tile(f0, 1, tx, f0, 0, 63 - tx);
    for (int tx = 0; tx < 64; tx += 3) maker.put_pattern(f0, 2, tx, 1 + tx % 5);
    maker.finish_frame(f0, null);
    send(f0);

    // flush during traffic
    f = maker.evolve(f0);
    for (int tx = 0; tx < 64; tx += 2) maker.copy_tile(f, 3, tx, f0, 0, tx);
    maker.finish_frame(f, f0);
    send(f);
    id = trigger_frame.size();
    add_trigger(f, 5000, 0);
    wait_trigger(id);
    write_reg(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL flush busy");
    expect_reg(REG_STATUS, 32'h2, 32'h2, "STATUS flush busy");

    // flush while a band-stripe of new tiles waits for its lookups
    previous = f;
    f = maker.evolve(previous);
    maker.fill_random(f, 16, 32, 0, 1024);
    for (int tx = 0; tx < 64; tx += 4) maker.copy_tile(f, 2, tx, f0, 0, tx);
    maker.finish_frame(f, previous);
    send(f);
    id = trigger_frame.size();
    add_trigger(f, band_end_beat(f, 1, 0), 0);
    wait_trigger(id);
    write_reg(REG_CTRL, 32'h3);
    wait_quiet();
    expect_reg(REG_CTRL, 32'h1, 32'h3, "CTRL after the flush");

    previous = f;
    f = maker.evolve(previous);
    for (int tx = 0; tx < 64; tx++) maker.copy_tile(f, 0, tx, f0, 0, tx);
    maker.finish_frame(f, previous);
    send(f);
    stalled_commands(1);
    fresh_stripes_stalled(2);
    end_run();
  endtask

  // KEYS OF FRESH STRIPES
  // The first frame after a core reset, 1024x2160, is fresh in every stripe. m_cmd stalls from the
  // first row after stripe 2 to past the end of stripe 4, so most of stripe 2's lookup keys are
  // still unread when stripe 4's hashes are due in the same ping-pong buffer. Stripe 4's tiles
  // differ from stripe 2's, and stripes 5 to 7 repeat stripe 2's tiles in another order. The frame
  // is cut by a core reset once stripes 2 to 7 have been answered, which keeps the run short.
  task automatic fresh_stripes_stalled(input int d);
    bench_frame f;
    int s = 4;
    int hold = 33 * 256 + 256;
    int id;
    int seen;
    longint start;
    configure(d, 1024, 2160);
    wait_quiet();
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    f = maker.new_frame(d, 1024, 2160);
    maker.fill_random(f, 0, 2160, 0, 1024);
    for (int j = 1; j <= 3; j++) begin
      for (int tx = 0; tx < 64; tx++) maker.copy_tile(f, s + j, tx, f, s - 2, (5 * tx + 17 * j) % 64);
    end
    maker.finish_frame(f, null);
    send(f);
    id = trigger_frame.size();
    add_trigger(f, 16 * (s - 1) * 256, hold);
    pix_hold = 0;
    wait_trigger(id);
    repeat (hold - 2) @(negedge clk);
    seen = 0;
    for (int tx = 0; tx < 64; tx++) seen += f.tile_seen[(s - 2) * 64 + tx];
    if (seen > 32) fail($sformatf("bench set-up: %0d of stripe %0d's 64 tiles were answered before m_cmd moved again", seen, s - 2));
    start = cycle;
    do begin
      @(negedge clk);
      seen = 0;
      for (int t = (s - 2) * 64; t < (s + 4) * 64; t++) seen += f.tile_seen[t];
    end while (seen < 6 * 64 && cycle - start < 40000 && !finished);
    if (seen < 6 * 64) fail($sformatf("%0d of the 384 tiles of stripes %0d to %0d answered", seen, s - 2, s + 3));
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    pix_hold = 0;
    $display("NOTE stripe %0d's keys were looked up after a stall of m_cmd, and stripes %0d to %0d repeated its tiles", s - 2, s + 1, s + 3);
  endtask

  // SCROLL
  task automatic run_scroll();
    bench_frame s;
    bench_frame r0;
    bench_frame r1;
    bench_frame r2;
    bench_frame q0;
    bench_frame q1;
    bench_frame q2;
    bench_frame q3;
    int pair_rows [$];
    int first_rows [$];
    int second_rows [$];
    int others [$];
    int first_bucket;
    int second_bucket;
    int true_row;
    bit clash;
    int tries;
    start_run(640000);
    configure(0, 256, 256);
    configure(1, 256, 64);
    configure(2, 64, 64);
    configure(3, 64, 1024);
    write_reg(REG_CTRL, 32'h1);

    // whole-page scrolls on a square display and a tall narrow one
    s = maker.fresh_content(0, 256, 256);
    send(s);
    s = maker.scroll_all(s, 21);
    s.scroll_case = "pages";
    send(s);
    s = maker.scroll_all(s, -37);
    s.scroll_case = "pages";
    send(s);
    s = maker.fresh_content(3, 64, 1024);
    send(s);
    s = maker.scroll_all(s, 19);
    s.scroll_case = "pages";
    send(s);

    // Rows A and B follow each other at as many places of last frame as there are candidates, so row 1
    // of stripe 1 loads every slot. The true source, rows 47 to 62, is the last pair inserted and so the
    // last candidate. A and B each have a bucket that no other row uses, so no entry of theirs is lost.
    true_row = 47;
    for (int i = 0; i < candidates - 1; i++) pair_rows.push_back(2 + 3 * i);
    pair_rows.push_back(true_row);
    foreach (pair_rows[i]) begin
      first_rows.push_back(pair_rows[i]);
      second_rows.push_back(pair_rows[i] + 1);
    end
    r0 = maker.new_frame(1, 256, 64);
    tries = 0;
    do begin
      maker.fill_random(r0, 0, 64, 0, 256);
      for (int i = 1; i < first_rows.size(); i++) begin
        maker.copy_rows(r0, r0, first_rows[i], first_rows[i] + 1, 0, 256, first_rows[0] - first_rows[i]);
        maker.copy_rows(r0, r0, second_rows[i], second_rows[i] + 1, 0, 256, second_rows[0] - second_rows[i]);
      end
      first_bucket = maker.band_bucket(r0, first_rows[0], 0);
      second_bucket = maker.band_bucket(r0, second_rows[0], 0);
      clash = (first_bucket == second_bucket);
      for (int y = 0; y < 64; y++) begin
        if (!(y inside {first_rows}) && !(y inside {second_rows})) begin
          others.push_back(maker.band_bucket(r0, y, 0));
          clash |= (others[$] == first_bucket || others[$] == second_bucket);
        end
      end
      others.delete();
      tries++;
    end while (clash && tries < 2000);
    if (clash) fail("bench set-up: no rows found for the repeated pair whose buckets no other row uses");
    maker.finish_frame(r0, null);
    send(r0);
    r1 = maker.new_frame(1, 256, 64);
    maker.copy_all(r1, r0);
    maker.fill_random(r1, 0, 16, 0, 256);
    maker.copy_rows(r1, r0, 16, 32, 0, 256, true_row - 16);
    maker.finish_frame(r1, r0);
    r1.scroll_case = "pages";
    send(r1);
    r2 = maker.scroll_all(r1, 11);
    r2.scroll_case = "pages";
    send(r2);
    r2 = maker.scroll_all(r2, -9);
    r2.scroll_case = "pages";
    send(r2);

    // Rows from two frames back give no copy, in the other parity (q2) or in their own (q3), where
    // they lie in macro words that were written before the parity's flags were cleared.
    q0 = maker.fresh_content(2, 64, 64);
    send(q0);
    q1 = maker.new_frame(2, 64, 64);
    maker.fill_random(q1, 0, 64, 0, 64);
    maker.finish_frame(q1, q0);
    send(q1);
    q2 = maker.new_frame(2, 64, 64);
    maker.copy_all(q2, q1);
    maker.copy_rows(q2, q0, 0, 16, 0, 64, 20);
    maker.copy_rows(q2, q1, 32, 48, 0, 64, 5);
    maker.finish_frame(q2, q1);
    q2.scroll_case = "pages";
    send(q2);
    q3 = maker.new_frame(2, 64, 64);
    maker.copy_all(q3, q2);
    maker.copy_rows(q3, q0, 16, 32, 0, 64, 24);
    maker.copy_rows(q3, q2, 32, 48, 0, 64, -13);
    maker.finish_frame(q3, q2);
    q3.scroll_case = "pages";
    send(q3);
    wait_quiet();

    if (!(r1.copy[4] && r1.offset[4] == true_row - 16 && r1.slot[4] == candidates - 1))
      fail($sformatf("bench set-up: the repeated-pair case is modelled as copy %0d at offset %0d from slot %0d, meant a copy at %0d from slot %0d",
                     r1.copy[4], r1.offset[4], r1.slot[4], true_row - 16, candidates - 1));
    if (q2.copy[0] || q3.copy[4]) fail("bench set-up: rows from two frames back are modelled as a copy");
    if (!(q2.copy[8] && q3.copy[8])) fail("bench set-up: the scrolls beside the rows from two frames back are not modelled as copies");
    row_not_kept(2);
    full_buckets(2);
    last_band_tail(1);
    preload_with_gaps(0);
    end_run();
  endtask

  // PRELOAD WITH GAPS
  // Ten 128x288 frames of distinct rows. Each frame holds a block of 16 rows at rows 122 and 156,
  // and the next frame shows it at rows 64 to 79, where offsets 58 and 92 both agree. The frames
  // run after a core reset with s_prev offered in every cycle, then after another with s_prev
  // offered at about 0.85 of the rate that the pixels need, and must get the same commands.
  task automatic preload_with_gaps(input int d);
    bench_frame first [10];
    bench_frame f;
    bench_frame previous;
    int beats;
    configure(d, 128, 288);
    write_reg(REG_ERR, 32'h7);
    wait_quiet();
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    pix_hold = 0;
    previous = null;
    foreach (first[n]) begin
      first[n] = maker.new_frame(d, 128, 288);
      maker.fill_random(first[n], 0, 288, 0, 128);
      if (previous != null) maker.copy_rows(first[n], previous, 64, 80, 0, 128, 58);
      maker.copy_rows(first[n], first[n], 156, 172, 0, 128, -34);
      maker.finish_frame(first[n], previous);
      send(first[n]);
      previous = first[n];
    end
    wait_quiet();
    expect_reg(REG_ERR, 32'h0, 32'h4, "ERR_PREV after frames with s_prev in every cycle");
    for (int n = 1; n < 10; n++) begin
      if (!(first[n].copy[16] && first[n].offset[16] inside {58, 92}))
        fail($sformatf("bench set-up: stripe 4 of %s is modelled as copy %0d at offset %0d, meant a copy at 58 or 92", frame_name(first[n]),
                       first[n].copy[16], first[n].offset[16]));
    end

    beats = first[0].width / 4 * first[0].height;
    prev_idle_percent = 100 - (85 * first[0].word_count() + beats / 2) / beats;
    reg_sync();
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    pix_hold = 0;
    foreach (first[n]) begin
      f = maker.repeat_frame(first[n]);
      send(f);
    end
    wait_quiet();
    prev_idle_percent = 0;
    expect_reg(REG_ERR, 32'h0, 32'h4, "ERR_PREV after frames with s_prev at 0.85 of the rate that the pixels need");
  endtask

  // ROW NOT KEPT
  // On a 64x256 display, sixteen rows of distinct CRCs in one bucket lie at rows 64 to 94. Rows X, Y
  // and the blank row follow at 98 to 100, and X2, Y2, X2 at 148 to 150, where Y and Y2 fall in the
  // full bucket and are not kept. The blank rows at 100 to 129 are the frame's longest run, so they
  // are the next frame's background rows. The next frame has X and fifteen blank rows at 96, and X2
  // three times and then rows 151 on at 144. Neither band-stripe stands in the first frame at any
  // offset, and a run of X or X2 still open after the row that was not kept would copy one.
  task automatic row_not_kept(input int d);
    bench_frame a;
    bench_frame b;
    int full;
    int tries;
    int kept;
    configure(d, 64, 256);
    a = maker.distinct_page(d, 64, 256);
    for (int y = 100; y < 130; y++) maker.blank_row(a, y, 0, 64);
    full = maker.band_bucket(a, 99, 0);
    for (int y = 64; y < 96; y += 2) begin
      if (!maker.steer_row(a, y, full)) fail("bench set-up: no row found for the full bucket");
    end
    if (!maker.steer_row(a, 149, full)) fail("bench set-up: no row found for the full bucket");
    tries = 0;
    while (maker.band_bucket(a, 98, 0) == full || maker.band_bucket(a, 148, 0) == full) begin
      maker.fill_random(a, 98, 99, 0, 64);
      maker.fill_random(a, 148, 149, 0, 64);
      tries++;
      if (tries > 100) fail("bench set-up: rows X and X2 fall in the full bucket");
    end
    maker.copy_rows(a, a, 150, 151, 0, 64, -2);
    maker.finish_frame(a, null);
    send(a);

    b = maker.new_frame(d, 64, 256);
    maker.copy_all(b, a);
    maker.copy_rows(b, a, 96, 97, 0, 64, 2);
    for (int y = 97; y < 112; y++) maker.blank_row(b, y, 0, 64);
    for (int y = 144; y < 147; y++) maker.copy_rows(b, a, y, y + 1, 0, 64, 148 - y);
    maker.copy_rows(b, a, 147, 160, 0, 64, 4);
    maker.finish_frame(b, a, 0);
    b.scroll_case = "pages";
    send(b);
    wait_quiet();
    kept = 0;
    for (int e = 0; e < 16; e++) begin
      if (index.entry_valid[0][full][e] && (index.entry_crc[0][full][e] == a.row_crc[99 * 4] || index.entry_crc[0][full][e] == a.row_crc[149 * 4]))
        kept++;
    end
    if (kept != 0 || b.background[0] != a.row_crc[100 * 4])
      fail("bench set-up: rows Y and Y2 are kept, or the blank row is not the background CRC, in the model of the second frame");
    if (b.copy[24] || b.copy[36] || b.agree[24] || b.agree[36] || b.held_count[24] == 0 || b.held_count[36] == 0)
      fail($sformatf("bench set-up: the band-stripes after a row not kept are modelled as copy %0d and %0d, agreeing %0d and %0d, with %0d and %0d held tiles",
                     b.copy[24], b.copy[36], b.agree[24], b.agree[36], b.held_count[24], b.held_count[36]));
  endtask

  // FULL BUCKETS
  // Four buckets of a 64x256 frame take rows from 128 on only, so the next frame's first write to
  // each clears every older entry, and no other row of the frame falls in them. Bucket P holds fifteen rows from 130 to
  // 158 and then row 224, bucket Q fifteen rows from 160 to 174 and then row 225, so the band-stripe
  // copied from rows 224 to 239 joins the last entry of one bucket to the last entry of the other,
  // while the earlier runs of P end above its row 1. Bucket S has row 176 first, and bucket R has
  // twelve rows from 129 to 151 and then row 177, so the band-stripe copied from rows 176 to 191
  // joins entry 0 to entry 12.
  task automatic full_buckets(input int d);
    bench_frame a;
    bench_frame b;
    int target [4] = '{224, 225, 176, 177};
    int bucket [4];
    int steered [4][$];
    int tries;
    bit clash;
    configure(d, 64, 256);
    a = maker.distinct_page(d, 64, 256);
    for (int i = 0; i < 15; i++) steered[0].push_back(130 + 2 * i);
    for (int i = 0; i < 15; i++) steered[1].push_back(160 + i);
    for (int i = 0; i < 12; i++) steered[3].push_back(129 + 2 * i);

    // target rows in four buckets of their own
    tries = 0;
    do begin
      foreach (target[i]) maker.fill_random(a, target[i], target[i] + 1, 0, 64);
      foreach (target[i]) bucket[i] = maker.band_bucket(a, target[i], 0);
      clash = 0;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < i; j++) clash |= (bucket[i] == bucket[j]);
      end
      tries++;
    end while (clash && tries < 1000);
    if (clash) fail("bench set-up: no four target rows in distinct buckets");

    // steered rows, and every other row out of the four buckets
    for (int i = 0; i < 4; i++) begin
      foreach (steered[i][n]) begin
        if (!maker.steer_row(a, steered[i][n], bucket[i])) fail("bench set-up: no row found for a full bucket");
      end
    end
    for (int y = 1; y < 256; y++) begin
      if (y inside {target} || y inside {steered[0]} || y inside {steered[1]} || y inside {steered[3]}) continue;
      tries = 0;
      while (maker.band_bucket(a, y, 0) inside {bucket} && tries < 100) begin
        maker.fill_random(a, y, y + 1, 0, 64);
        tries++;
      end
    end
    maker.finish_frame(a, null);
    send(a);

    b = maker.new_frame(d, 64, 256);
    maker.copy_all(b, a);
    maker.copy_rows(b, a, 208, 224, 0, 64, 16);
    maker.copy_rows(b, a, 144, 160, 0, 64, 32);
    maker.finish_frame(b, a, 0);
    send(b);

    wait_quiet();
    if (!(index.entry_valid[0][bucket[0]][15] && index.entry_start[0][bucket[0]][15] == 224
          && index.entry_valid[0][bucket[1]][15] && index.entry_start[0][bucket[1]][15] == 225
          && index.entry_valid[0][bucket[2]][0] && index.entry_start[0][bucket[2]][0] == 176
          && index.entry_valid[0][bucket[3]][12] && index.entry_start[0][bucket[3]][12] == 177))
      fail("bench set-up: the target rows of the full buckets are not modelled in their entries");
    if (!(b.copy[52] && b.offset[52] == 16 && b.copy[36] && b.offset[36] == 32))
      fail($sformatf("bench set-up: the band-stripes from the full buckets are modelled as copy %0d offset %0d and copy %0d offset %0d",
                     b.copy[52], b.offset[52], b.copy[36], b.offset[36]));
  endtask

  // LAST BAND AT THE FRAME END
  // Back-to-back 3136x64 frames whose fourth band copies its last two band-stripes. The next
  // frame's rows start to come in while these are decided, in one frame of each parity.
  task automatic last_band_tail(input int d);
    bench_frame f;
    bench_frame next;
    bench_frame copied [$];
    configure(d, 3136, 64);
    f = maker.fresh_content(d, 3136, 64);
    send(f);
    for (int n = 0; n < 3; n++) begin
      next = maker.new_frame(d, 3136, 64);
      maker.copy_all(next, f);
      if (n < 2) maker.copy_rows(next, f, 32, 64, 3072, 3136, -20 - n);
      else maker.fill_random(next, 0, 16, 3072, 3136);
      maker.finish_frame(next, f, 0);
      send(next);
      if (n < 2) copied.push_back(next);
      f = next;
    end
    wait_quiet();
    foreach (copied[i]) begin
      if (!(copied[i].copy[11] && copied[i].copy[15] && copied[i].held_count[11] > 0 && copied[i].held_count[15] > 0))
        fail($sformatf("bench set-up: the last band-stripes of band 3 in %s are not modelled as copies with held tiles", frame_name(copied[i])));
    end
  endtask

  // GEOMETRY
  task automatic run_geometry();
    bench_frame g;
    bench_frame previous;
    bench_frame h;
    bench_frame k;
    bench_frame z;
    start_run(400000);
    configure(0, 1792, 64);
    configure(1, 64, 64);
    configure(2, 64, 64);
    configure(3, 128, 64, 0);
    write_reg(REG_CTRL, 32'h1);

    // stray beats and hash words ahead of the first frame
    g = maker.fresh_content(0, 1792, 64);
    g.junk_beats = 10;
    g.prev_junk_words = 5;
    send(g);

    // copy-rects from the first and last rows into the first and last stripes, in both bands
    previous = g;
    g = maker.new_frame(0, 1792, 64);
    maker.copy_all(g, previous);
    maker.copy_rows(g, previous, 0, 16, 1024, 1792, 30);
    maker.copy_rows(g, previous, 48, 64, 1024, 1792, -40);
    maker.copy_rows(g, previous, 0, 16, 0, 1024, 48);
    maker.copy_rows(g, previous, 48, 64, 0, 1024, -48);
    maker.fill_random(g, 16, 32, 1024, 1792);
    maker.finish_frame(g, previous);
    g.scroll_case = "edges";
    send(g);

    // smallest display, scrolled at both ends
    h = maker.fresh_content(1, 64, 64);
    send(h);
    previous = h;
    h = maker.new_frame(1, 64, 64);
    maker.copy_all(h, previous);
    maker.copy_rows(h, previous, 0, 16, 0, 64, 48);
    maker.copy_rows(h, previous, 48, 64, 0, 64, -48);
    maker.fill_random(h, 16, 48, 0, 64);
    maker.finish_frame(h, previous);
    h.scroll_case = "edges";
    send(h);

    // hashes under the wrong display make a fresh frame
    k = maker.fresh_content(2, 64, 64);
    send(k);
    previous = k;
    k = maker.new_frame(2, 64, 64);
    maker.fill_random(k, 0, 64, 0, 64);
    maker.finish_frame(k, previous, 100);
    k.prev_wrong_display = 1;
    send(k);

    // a disabled display's frame is dropped
    z = maker.fresh_content(3, 128, 64);
    z.expect_drop = 1;
    send(z);
    h = maker.evolve(h);
    send(h);
    wait_quiet();
    adopt_frame_counter(3, 0);
    expect_reg(REG_ERR, 32'h7, 32'h7, "ERR_SYNC, ERR_FRAME and ERR_PREV");
    write_reg(REG_ERR, 32'h2);
    expect_reg(REG_ERR, 32'h5, 32'h7, "ERR after clearing ERR_FRAME");
    write_reg(REG_ERR, 32'h5);
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR after clearing all");
    k = maker.evolve(k);
    send(k);
    narrow_last_band(3);
    misaligned_row(1);
    bands_back_to_back(2);
    end_run();
  endtask

  // MISALIGNED HASH STREAM
  // A 64x256 display whose host sends row 202 where row 201 is due. Stripes 0 to 3 are decided from
  // the words ahead of it, stripe 4 needs rows up to 207 and gets no copy, and stripe 5 on is fresh.
  // Then a frame is sent short, so the next frame's first word stands where stripe 10's tile words
  // are due, and stripes 10 on are fresh. The frame after each is aligned again.
  task automatic misaligned_row(input int d);
    bench_frame m;
    configure(d, 64, 256);
    m = maker.distinct_page(d, 64, 256);
    send(m);
    m = maker.scroll_all(m, 5);
    m.first_bad_word = m.prev_row_position(201, 0);
    m.scroll_case = "edges";
    send(m);
    wait_quiet();
    expect_reg(REG_ERR, 32'h4, 32'h4, "ERR_PREV after a misaligned row word");
    if (!(m.fresh_from == 5 && m.copy[0] && m.copy[12] && !m.copy[16]))
      fail("bench set-up: the misaligned row word is not modelled as the case means it");
    write_reg(REG_ERR, 32'h4);
    m = maker.scroll_all(m, -7);
    m.scroll_case = "edges";
    send(m);
    wait_quiet();
    expect_reg(REG_ERR, 32'h0, 32'h4, "ERR_PREV after an aligned frame");

    m = maker.scroll_all(m, 3);
    m.short_words = m.prev_tile_position(10, 0);
    m.first_bad_word = m.short_words;
    m.scroll_case = "edges";
    send(m);
    m = maker.scroll_all(m, -2);
    m.scroll_case = "edges";
    send(m);
    wait_quiet();
    expect_reg(REG_ERR, 32'h4, 32'h4, "ERR_PREV after a frame sent short");
    if (m.fresh || m.fresh_from != 16) fail("bench set-up: the frame after a short one is not modelled as aligned");
    write_reg(REG_ERR, 32'h4);
  endtask

  // NARROW LAST BAND
  // A 3136-pixel display, whose band 3 is 64 pixels wide. The run that a copy needs is the last of
  // its bucket's 16 entries in bands 0 and 2, and the fourth in band 3, and band 2's vote runs beside
  // band 3's rows.
  task automatic narrow_last_band(input int d);
    bench_frame w0;
    bench_frame w1;
    int deep [$];
    int fourth [$] = '{40, 4, 8, 12};
    configure(d, 3136, 64);

    // Row 40 of the first frame recurs at 15 rows above it in bands 0 and 2, and at three in band 3.
    deep.push_back(40);
    for (int i = 0; i < 15; i++) deep.push_back(2 + 2 * i);
    w0 = maker.new_frame(d, 3136, 64);
    maker.fill_random(w0, 0, 64, 0, 3136);
    if (!maker.shared_row(w0, 0, deep) || !maker.shared_row(w0, 2, deep) || !maker.shared_row(w0, 3, fourth))
      fail("bench set-up: no row content found whose bucket no other row uses");
    maker.finish_frame(w0, null);
    send(w0);

    // Stripe 1 of bands 0 and 2 is rows 40 to 55 of the first frame, and band 3 beside it is new. In
    // stripe 2 band 3 is rows 40 to 55 beside a new band 2.
    w1 = maker.new_frame(d, 3136, 64);
    maker.copy_all(w1, w0);
    for (int band = 0; band <= 2; band += 2) begin
      maker.copy_rows(w1, w0, 16, 32, maker.band_x0(band), maker.band_x1(w1, band), 24);
    end
    maker.fill_random(w1, 16, 32, maker.band_x0(3), maker.band_x1(w1, 3));
    maker.fill_random(w1, 32, 48, maker.band_x0(2), maker.band_x1(w1, 2));
    maker.copy_rows(w1, w0, 32, 48, maker.band_x0(3), maker.band_x1(w1, 3), 8);
    maker.finish_frame(w1, w0, 0);
    w1.scroll_case = "edges";
    send(w1);
    wait_quiet();

    if (!(w1.copy[4] && w1.offset[4] == 24 && w1.copy[6] && w1.offset[6] == 24 && !w1.copy[7]
          && w1.copy[11] && w1.offset[11] == 8 && !w1.copy[10]))
      fail("bench set-up: the copy-rects of the narrow last band case are not modelled as the case means them");
  endtask

  // STALLED COMMANDS
  // Copy-rects that wait for the previous frame's FRAME_END, and a flush notice that waits with
  // copy-rects at a full command FIFO, on a 256-pixel display.
  task automatic stalled_commands(input int d);
    bench_frame a;
    bench_frame b;
    bench_frame c;
    bench_frame previous;
    int id;
    configure(d, 256, 64);

    // The last stripe's lookups wait behind a stalled m_cmd while the next frame decides a copy in stripe 0.
    a = maker.fresh_content(d, 256, 64);
    send(a);
    previous = a;
    a = maker.new_frame(d, 256, 64);
    maker.copy_all(a, previous);
    maker.fill_random(a, 48, 64, 0, 256);
    maker.finish_frame(a, previous, 0);
    send(a);
    add_trigger(a, band_end_beat(a, 3, 0) - 40, 1600);
    b = maker.new_frame(d, 256, 64);
    maker.copy_all(b, a);
    maker.copy_rows(b, a, 0, 16, 0, 256, 16);
    maker.finish_frame(b, a, 0);
    send(b);

    // Stripe 0's lookups fill the command FIFO behind a stalled m_cmd, a flush is requested, and the
    // copy-rects of stripes 2 and 3 wait with the flush notice. When m_cmd moves, the second copy-rect
    // and the notice reach the FIFO in one cycle.
    c = maker.new_frame(d, 256, 64);
    maker.copy_all(c, b);
    maker.fill_random(c, 0, 16, 0, 256);
    maker.copy_rows(c, b, 32, 48, 0, 256, 4);
    maker.copy_rows(c, b, 48, 64, 0, 256, -15);
    maker.finish_frame(c, b, 0);
    send(c);
    add_trigger(c, band_end_beat(c, 0, 0) - 40, 4000);
    id = trigger_frame.size();
    add_trigger(c, band_end_beat(c, 1, 0), 0);
    wait_trigger(id);
    write_reg(REG_CTRL, 32'h3);
    wait_quiet();

    if (!(b.copy[0] && b.held_count[0] > 0 && c.copy[8] && c.held_count[8] > 0 && c.copy[12] && c.held_count[12] > 0))
      fail("bench set-up: the copy-rects of the stalled command case are not modelled as the case means them");
  endtask

  // TALL DISPLAYS
  // A 64x2160 display, whose scrolls need every row of the frame. Each frame scrolls regions of rows,
  // the first of them at the top of the display and the last at its bottom, by their own offsets.
  function automatic bench_frame scroll_step(bench_frame previous, int first_row [$], int row_offset [$], bit text, string name);
    bench_frame f = maker.scroll_regions(previous, first_row, row_offset, text);
    f.scroll_case = name;
    send(f);
    return f;
  endfunction

  // Every region's rows come from last frame's rows below those of the regions above, or are new, so
  // a page of distinct rows stays distinct.
  localparam int FILL = 4096;

  task automatic offset_scrolls(inout bench_frame f, input bit text, input string name, output bench_frame first, output bench_frame second);
    int ends_rows [$] = '{0, 1072, 1344};
    int ends [$] = '{128, FILL, -128};
    int halves [$] = '{0, 1072};
    int far_ends [$] = '{-128, 128};
    int down_rows [$] = '{0, 352, 720, 1072, 1184, 1440, 1792};
    int down [$] = '{1, 16, 48, FILL, -48, -16, -1};
    int sixths [$] = '{0, 352, 720, 1072, 1440, 1792};
    int up [$] = '{-48, -16, -1, 1, 16, 48};
    f = scroll_step(f, ends_rows, ends, text, name);
    first = f;
    f = scroll_step(f, halves, far_ends, text, name);
    second = f;
    f = scroll_step(f, down_rows, down, text, name);
    f = scroll_step(f, sixths, up, text, name);
  endtask

  // FRAME START STALLS
  // Frames of one display back to back, the first of them fresh or not: the preload of the second can
  // start only once the first has passed row H-33, so a frame start may wait for the rest of its
  // first rows. A stall over the specification's figure for its case fails.
  localparam int STALL_WIDE_AFTER_SMALL = 0;      // 3840 wide after 64x64 frames
  localparam int STALL_NARROW = 94;               // 64x2160 after another 64-wide frame
  localparam int STALL_TEXT = 116;                // the same on text pages

  task automatic frame_start_figure(input bench_frame f, input string name, input int limit);
    $display("FIGURE %s_stall_cycles %0d", name, f.stall_cycles);
    $display("NOTE %s: %s", frame_name(f), f.stall_text());
    if (f.stall_cycles > limit && run_problem == "")
      run_problem = $sformatf("figure %s_stall_cycles is %0d, over the specification's %0d cycles: %s stalled at its start (%s)", name,
                              f.stall_cycles, limit, frame_name(f), f.stall_text());
  endtask

  // The frame before has ended and the block has taken this frame's first rows before its pixels
  // start. 2,000 cycles cover the inserts of 128 row words at four insert pairs each.
  task automatic send_after_preload(input bench_frame f, input string name);
    int lead = f.bands * ((f.height < 128) ? f.height : 128);
    longint start;
    wait_quiet();
    pix_hold = 1;
    send(f);
    start = cycle;
    while (f.job.sent < lead && cycle - start < 5000) @(negedge clk);
    if (f.job.sent < lead && run_problem == "")
      run_problem = $sformatf("%s: the block took %0d of the %0d preload words of %s in 5000 cycles after the frame before had ended",
                              name, f.job.sent, lead, frame_name(f));
    repeat (2000) @(negedge clk);
    pix_hold = 0;
    wait_quiet();
    $display("FIGURE %s_stall_cycles %0d", name, f.stall_cycles);
    if (f.stall_cycles != 0 && run_problem == "")
      run_problem = $sformatf("%s: s_pix_tready was low in %0d cycles of %s, whose preload was in before its pixels started (%s)",
                              name, f.stall_cycles, frame_name(f), f.stall_text());
  endtask

  task automatic run_tall();
    bench_frame f;
    bench_frame beyond;
    bench_frame other;
    bench_frame cut;
    bench_frame last;
    bench_frame first;
    bench_frame second;
    int whole [$] = '{0};
    int one_offset [$];
    int halves [$] = '{0, 1024};
    int mixed [$] = '{-16, 48};
    int far_ends [$] = '{-128, 128};
    int id;
    start_run(700000);
    configure(0, 64, 2160);
    configure(1, 64, 64);
    write_reg(REG_CTRL, 32'h1);

    // distinct rows, scrolled across the range and one row beyond it
    f = maker.distinct_page(0, 64, 2160);
    send(f);
    offset_scrolls(f, 0, "distinct", first, second);
    one_offset = '{129};
    beyond = scroll_step(f, whole, one_offset, 0, "beyond");
    f = beyond;
    wait_quiet();
    frame_start_figure(first, "after_fresh", STALL_NARROW);
    frame_start_figure(second, "back_to_back", STALL_NARROW);

    // a scroll by 16 rows with every row word ahead, then a core reset in mid-frame, with scrolls
    // before and after it
    one_offset = '{16};
    f = maker.scroll_regions(f, whole, one_offset, 0);
    f.scroll_case = "reset";
    send_after_preload(f, "distinct_scroll16");
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR after the scrolls");
    one_offset = '{-48};
    cut = scroll_step(f, whole, one_offset, 0, "reset");
    id = trigger_frame.size();
    add_trigger(cut, 16 * 1000 + $urandom_range(15), 0);
    wait_trigger(id);
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    pix_hold = 0;
    f = maker.scroll_regions(f, whole, one_offset, 0);
    send(f);
    f = scroll_step(f, halves, mixed, 0, "reset");

    // The display's geometry changes in mid-frame, and a frame of another display comes between.
    id = trigger_frame.size();
    add_trigger(f, 16 * 700, 0);
    wait_trigger(id);
    configure(0, 64, 2048);
    other = maker.fresh_content(1, 64, 64);
    send(other);
    last = f;
    f = maker.new_frame(0, 64, 2048);
    maker.copy_rows(f, last, 0, 2048, 0, 64, 0);
    maker.finish_frame(f, null);
    send(f);
    f = scroll_step(f, halves, far_ends, 0, "reset");
    other = maker.scroll_all(other, 5);
    other.scroll_case = "reset";
    send(other);
    wait_quiet();

    foreach (beyond.copy_seen[k]) if (beyond.copy_seen[k]) fail($sformatf("COPY_RECT for stripe %0d band %0d of a scroll by 129 rows", k / 4, k % 4));
    background_at_hold(2, 3);
    end_run();
  endtask

  task automatic run_text();
    bench_frame f;
    bench_frame first;
    bench_frame second;
    int whole [$] = '{0};
    int one_offset [$];
    start_run(500000);
    configure(0, 64, 2160);
    write_reg(REG_CTRL, 32'h1);
    f = maker.text_page(0, 64, 2160);
    send(f);
    offset_scrolls(f, 1, "text", first, second);
    wait_quiet();
    frame_start_figure(first, "text_after_fresh", STALL_TEXT);
    frame_start_figure(second, "text_back_to_back", STALL_TEXT);
    one_offset = '{16};
    f = maker.scroll_regions(f, whole, one_offset, 1);
    f.scroll_case = "text";
    send_after_preload(f, "text_scroll16");
    crowded_background(1);
    ruled_lines(2);
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR after the scrolls");
    end_run();
  endtask

  // CROWDED BACKGROUND
  // A 64x1024 document scrolled by 45 rows a frame. Its first frame gives the grey gap, the longest
  // run, as the second frame's background CRC, and there the blank runs crowd their bucket and some
  // are not kept. Their bucket makes the blank row the crowded CRC and so the third frame's
  // background CRC, and the third frame must copy every band-stripe that agrees.
  task automatic crowded_background(input int d);
    bench_frame a;
    bench_frame b;
    bench_frame c;
    logic [31:0] blank;
    logic [31:0] grey;
    int lost;
    configure(d, 64, 1024);
    a = maker.new_frame(d, 64, 1024);
    maker.document_rows(a, 0, 1024, 0, 64);
    maker.finish_frame(a, null);
    send(a);
    b = maker.document_scroll(a, 45);
    send(b);
    c = maker.document_scroll(b, 45);
    c.scroll_case = "crowded";
    send(c);
    wait_quiet();
    blank = a.row_crc[16 * 4];
    grey = a.row_crc[180 * 4];
    lost = 0;
    for (int sy = 0; sy < b.stripes; sy++) lost += (b.agree[sy * 4] && b.due[sy * 4] && !b.copy[sy * 4]);
    $display("NOTE crowded background: %0d agreeing band-stripes of the second frame not copied", lost);
    if (b.background[0] != grey || c.background[0] != blank || lost == 0)
      fail($sformatf("bench set-up: the document is modelled with background CRCs %08h and %08h (grey %08h, blank %08h) and %0d band-stripes lost",
                     b.background[0], c.background[0], grey, blank, lost));
  endtask

  // RULED LINES
  // A 64x256 page of ruled lines scrolled by 24 rows a frame. The first frame gives the grey gap as
  // the second frame's background CRC. There the single rule rows crowd their bucket, and since a
  // run of one row is never extended, only their new runs can make the rule row the crowded CRC and
  // so the third frame's background CRC. Stripe 2 of the third frame then starts with two rule rows
  // above rows of the second frame that follow a single rule row. Their entry has one background
  // row above it, which is fewer than the band-stripe's two, so that band-stripe has no copy.
  task automatic ruled_lines(input int d);
    bench_frame a;
    bench_frame b;
    bench_frame c;
    logic [31:0] rule;
    logic [31:0] grey;
    int copies;
    configure(d, 64, 256);
    a = maker.new_frame(d, 64, 256);
    maker.ruled_rows(a, 0, 256, 0, 64);
    maker.finish_frame(a, null);
    send(a);
    b = maker.ruled_scroll(a, 24);
    send(b);

    // stripe 2: rule row 39 twice, then rows 40 to 53
    c = maker.new_frame(d, 64, 256);
    maker.copy_rows(c, b, 0, 232, 0, 64, 24);
    maker.ruled_rows(c, 232, 256, 0, 64);
    maker.copy_rows(c, b, 32, 33, 0, 64, 7);
    maker.copy_rows(c, b, 33, 48, 0, 64, 6);
    maker.finish_frame(c, b);
    c.scroll_case = "ruled";
    send(c);
    wait_quiet();

    rule = b.row_crc[39 * 4];
    grey = a.row_crc[96 * 4];
    copies = 0;
    for (int sy = 0; sy < c.stripes; sy++) copies += (c.copy[sy * 4] && c.held_count[sy * 4] > 0);
    $display("NOTE ruled lines: %0d band-stripes of the third frame copied", copies);
    if (b.background[0] != grey || c.background[0] != rule || b.row_crc[38 * 4] == rule || c.row_crc[32 * 4] != rule
        || c.row_crc[33 * 4] != rule || c.copy[8] || c.held_count[8] == 0 || copies == 0)
      fail($sformatf("bench set-up: the ruled page is modelled with background CRCs %08h and %08h (grey %08h, rule %08h), stripe 2 %s with %0d held tiles, %0d copies",
                     b.background[0], c.background[0], grey, rule, c.copy[8] ? "copied" : "not copied", c.held_count[8], copies));
  endtask

  // FULL WIDTH
  // Three 3840-wide frames, 2160 rows high unless +rows says otherwise. The first is a text page
  // with a picture in band 2, and in the second each band scrolls on its own, band 3 also with a few
  // new tiles. Both hash streams are measured over the second frame. The third takes its row words
  // at the hold point (FULL WIDTH AT THE HOLD POINT).
  task automatic run_wide();
    bench_frame page;
    bench_frame f;
    int rows;
    int middle;
    int whole [$] = '{0};
    int regions [$];
    int band_offset [$];
    real rate;
    string text;
    if (!$value$plusargs("rows=%d", rows)) rows = 2160;
    start_run(3 * 960 * rows + 400000);
    configure(0, 3840, rows);
    write_reg(REG_CTRL, 32'h1);
    page = maker.new_frame(0, 3840, rows);
    maker.text_rows(page, 0, rows, 0, 3840);
    maker.fill_random(page, rows / 5, rows * 7 / 10, 2048, 3072);
    maker.finish_frame(page, null);
    send(page);

    // Band 2 takes both ends of the range, apart by new rows where the page is tall enough.
    f = maker.new_frame(0, 3840, rows);
    band_offset = '{48};
    maker.scroll_columns(f, page, 0, 1024, whole, band_offset, 1);
    band_offset = '{-16};
    maker.scroll_columns(f, page, 1024, 2048, whole, band_offset, 1);
    middle = 16 * (rows / 32);
    if (rows > 2 * middle + 272) begin
      regions = '{0, middle, middle + 272};
      band_offset = '{128, FILL, -128};
    end
    else begin
      regions = '{0, middle};
      band_offset = '{128, -128};
    end
    maker.scroll_columns(f, page, 2048, 3072, regions, band_offset, 1);
    regions = '{0, 16 * (rows / 48), 32 * (rows / 48)};
    band_offset = '{-1, 0, 1};
    maker.scroll_columns(f, page, 3072, 3840, regions, band_offset, 1);
    for (int n = 0; n < 40; n++) maker.put_random_tile(f, $urandom_range(f.stripes - 1), 192 + $urandom_range(47));
    maker.finish_frame(f, page);
    f.scroll_case = "wide";
    f.measure_streams = 1;
    send(f);
    wait_quiet();

    rate = 4.0 * real'(wide_beats) / real'(wide_last_cycle - wide_first_cycle + 1);
    text = $sformatf("%.3f", rate);
    $display("FIGURE wide_pixels_per_cycle %s", text);
    for (int n = 0; n < 2; n++) begin
      rate = real'(stream_words[n]) / real'(stream_last[n] - stream_first[n] + 1);
      $display("FIGURE wide_%s_words_per_cycle %.4f", (n == 0) ? "hash" : "prev", rate);
      $display("FIGURE wide_%s_peak_words_per_cycle %.4f", (n == 0) ? "hash" : "prev", real'(stream_peak[n]) / 64.0);
      if (stream_words[n] != f.word_count())
        fail($sformatf("%0d words of the second frame counted on %s, expected %0d", stream_words[n], (n == 0) ? "m_hash" : "s_prev",
                       f.word_count()));
      if (stream_peak[n] > 64) fail($sformatf("%s carried more than one word a cycle", (n == 0) ? "m_hash" : "s_prev"));
    end
    if (text != "4.000")
      run_problem = $sformatf("the second 3840x%0d frame took %0d cycles for %0d beats, %s pixels a cycle, required 4.000 (%s)", rows,
                              wide_last_cycle - wide_first_cycle + 1, wide_beats, text, f.stall_text());
    wide_rows_at_hold(f);
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR after three whole frames");
    end_run();
  endtask

  // S_PREV AT THE HOLD POINT
  // The row words of rows 128 on, which the lookups wait for, can come at a share of the rate that
  // the pixels need, one word a band row (a credit that grows every cycle and holds one word at
  // most), or each only once the pixels wait at the band row that needs it. Either way they come in
  // while the detector holds the pixels for them. The other words are offered in every cycle.
  real         prev_rate_share = 0.0;      // 0 for a word in every cycle
  real         prev_credit = 0.0;
  bench_frame  prev_late_frame = null;     // the frame whose row words wait for the hold
  bit          late_waiting = 0;           // a pixel beat of a frame waits in this cycle
  int          late_wait_index = 0;
  int          late_wait_cycles = 0;
  int          late_held_rows = 0;         // band rows, not the first of their band-stripe, stalled near their end
  int          late_row_words = 0;         // held-back row words offered at the band row that needs them
  bench_frame  late_held_frame = null;
  int          late_held_key = -1;

  always @(sample_point) begin
    int x;
    int y;
    int band;
    late_waiting = judging && !finished && s_pix_tvalid && !s_pix_tready && pix_phase == PIX_FRAME && !core_quiet();
    if (!late_waiting) late_wait_cycles = 0;
    else begin
      late_wait_cycles++;
      late_wait_index = pix_index;
      x = pix_index % (pix_frame.width / 4);
      y = pix_index / (pix_frame.width / 4);
      band = x / 256;
      if (y % 16 != 0 && 256 * band + pix_frame.band_beats(band) - x <= 12
          && (pix_frame != late_held_frame || 4 * y + band != late_held_key)) begin
        late_held_rows++;
        late_held_frame = pix_frame;
        late_held_key = 4 * y + band;
      end
    end
  end

  function automatic bit prev_offer_allowed(bit is_row);
    bench_frame f = prev_current.target;
    int row;
    int band;
    int wait_row;
    int wait_band;
    if (prev_leftover || !is_row || prev_current.phase != 2) return 1;
    if (prev_rate_share > 0.0) begin
      prev_credit += prev_rate_share * real'(f.bands) / real'(f.width / 4);
      if (prev_credit > 1.0) prev_credit = 1.0;
      if (prev_credit < 1.0) return 0;
      prev_credit -= 1.0;
    end
    if (f != prev_late_frame || pix_frame != f) return 1;

    // a row word of rows 128 on waits until the pixels stand at its band row 128 above
    row = prev_current.row_pointer / prev_current.bands;
    band = prev_current.row_pointer % prev_current.bands;
    if (!late_waiting) return 0;
    wait_row = late_wait_index / (f.width / 4);
    wait_band = (late_wait_index % (f.width / 4)) / 256;
    if (4 * wait_row + wait_band < 4 * (row - 128) + band) begin
      if (late_wait_cycles > 4000 && !finished) begin
        finished = 1;
        $display("ERROR at %0t ns, cycle %0d, test %s: s_pix has waited %0d cycles at row %0d band %0d of %s, while the host holds back the row word of row %0d band %0d, which no band row above row %0d needs",
                 $realtime, cycle, test_name, late_wait_cycles, wait_row, wait_band, frame_name(f), row, band, row - 128);
        $display("BENCH FAIL");
        $finish;
      end
      return 0;
    end
    if (wait_row == row - 128 && wait_band == band) late_row_words++;
    return 1;
  endfunction

  function automatic string prev_timing_text();
    if (prev_late_frame != null) return "s_prev holds each row word back until the pixels wait at the band row that needs it";
    if (prev_rate_share > 0.0) return $sformatf("s_prev row words at %.2f of the rate that the pixels need", prev_rate_share);
    return "s_prev offered in every cycle";
  endfunction

  // A tile command where the model copies. The message names the s_prev timing, because no
  // decision may depend on it.
  function automatic string copy_lost_text(bench_frame f, int sy, int band, string kind_name);
    int k = sy * 4 + band;
    return $sformatf("%s for stripe %0d band %0d of %s, whose rows agree: the model copies them at offset %0d, so its COPY_RECT is due at any s_prev timing (%s; %s)",
                     kind_name, sy, band, frame_name(f), f.offset[k], f.rows_text(sy, band), prev_timing_text());
  endfunction

  // The decision rests on the background precompute: a row after row m with the background CRC
  // takes its F-hit bits, and a band-stripe wholly of the background CRC takes the uniform choice.
  function automatic bit needs_precompute(bench_frame f, int sy, int band);
    logic [31:0] first = f.row_crc[16 * sy * 4 + band];
    int m = 16;
    for (int r = 15; r > 0; r--) if (f.row_crc[(16 * sy + r) * 4 + band] != first) m = r;
    if (m == 16) return first == f.background[band];
    for (int r = m + 1; r < 16; r++) if (f.row_crc[(16 * sy + r) * 4 + band] == f.background[band]) return 1;
    return 0;
  endfunction

  // Copied band-stripes with held tiles whose decision rests on the precompute
  function automatic int copies_on_precompute(bench_frame f, int first_stripe, int last_stripe);
    int count = 0;
    for (int sy = first_stripe; sy <= last_stripe && sy < f.stripes; sy++) begin
      for (int band = 0; band < f.bands; band++) begin
        if (f.copy[sy * 4 + band] && f.held_count[sy * 4 + band] > 0 && needs_precompute(f, sy, band)) count++;
      end
    end
    return count;
  endfunction

  function automatic bench_frame replay(bench_frame source);
    bench_frame f = maker.new_frame(source.display, source.width, source.height);
    f.pix = source.pix;
    f.hash = source.hash;
    f.row_crc = source.row_crc;
    f.dirty = source.dirty;
    f.dirty_beat = source.dirty_beat;
    return f;
  endfunction

  // BACKGROUND ROWS AT THE HOLD POINT, 64 WIDE
  // Two displays whose copies rest on the background precompute. One shows a long document of
  // distinct rows with a rule row every eight rows, scrolled by odd offsets. The rule rows crowd
  // their bucket, so from the third frame on the rule row is the background CRC and every
  // band-stripe has rule rows after its row m. The other shows blank pages with a block of 24 to 60
  // text rows that moves, and the band-stripes that the block leaves take the uniform choice.
  // The frames run with s_prev in every cycle and then, after a core reset, with its row words at
  // 0.85 of the rate that the pixels need, so that each row word comes in while the pixels wait at
  // the hold point. Both runs must send the same COPY_RECT commands.
  task automatic background_at_hold(input int document_display, input int page_display);
    int document_start [8] = '{130, 223, 186, 247, 132, 161, 248, 197};
    int block_top [4] = '{100, 44, 150, 60};
    int block_rows [4] = '{40, 52, 24, 60};
    int block_first [4] = '{0, 0, 20, 10};
    frame_record document;
    frame_record text;
    bench_frame previous;
    bench_frame f;
    bench_frame first_run [$];
    bench_frame second_run [$];
    logic [31:0] blank;
    int resting [2];
    int copies;
    int held_rows;
    configure(document_display, 64, 272);
    configure(page_display, 64, 288);

    // the document's frames
    document = new(document_display, 64, 528);
    maker.fill_random(document, 0, 528, 0, 64);
    for (int y = 8; y < 528; y += 8) maker.copy_rows(document, document, y, y + 1, 0, 64, -y);
    previous = null;
    foreach (document_start[n]) begin
      f = maker.new_frame(document_display, 64, 272);
      maker.copy_rows(f, document, 0, 272, 0, 64, document_start[n]);
      maker.finish_frame(f, previous);
      first_run.push_back(f);
      previous = f;
    end

    // the pages' frames
    text = new(page_display, 64, 80);
    maker.fill_random(text, 0, 80, 0, 64);
    previous = null;
    foreach (block_top[n]) begin
      f = maker.new_frame(page_display, 64, 288);
      for (int y = 0; y < 288; y++) maker.blank_row(f, y, 0, 64);
      maker.copy_rows(f, text, block_top[n], block_top[n] + block_rows[n], 0, 64, block_first[n] - block_top[n]);
      maker.finish_frame(f, previous);
      first_run.push_back(f);
      previous = f;
    end

    foreach (first_run[i]) send(first_run[i]);
    wait_quiet();
    pix_hold = 1;
    pulse_core_reset(CORE_RESET_CYCLES);
    pix_hold = 0;
    held_rows = late_held_rows;
    prev_rate_share = 0.85;
    prev_credit = 0.0;
    foreach (first_run[i]) begin
      f = replay(first_run[i]);
      second_run.push_back(f);
      send(f);
    end
    wait_quiet();
    prev_rate_share = 0.0;
    held_rows = late_held_rows - held_rows;

    // the same COPY_RECT commands at both timings
    resting = '{0, 0};
    copies = 0;
    foreach (first_run[i]) begin
      for (int sy = 0; sy < first_run[i].stripes; sy++) begin
        if (first_run[i].copy_seen[4 * sy] != second_run[i].copy_seen[4 * sy])
          fail($sformatf("stripe %0d band 0 of %s: %s with s_prev in every cycle, %s with its row words at 0.85 of the rate that the pixels need (%s)",
                         sy, frame_name(second_run[i]), first_run[i].copy_seen[4 * sy] ? "COPY_RECT" : "tile commands",
                         second_run[i].copy_seen[4 * sy] ? "COPY_RECT" : "tile commands", second_run[i].rows_text(sy, 0)));
        copies += second_run[i].copy_seen[4 * sy];
      end
      resting[i < 8 ? 0 : 1] += copies_on_precompute(second_run[i], 0, second_run[i].stripes - 1);
    end
    $display("NOTE background rows at the hold point: %0d band rows held near their end, %0d COPY_RECT in each run, %0d of them resting on the precompute in the document and %0d on the pages",
             held_rows, copies, resting[0], resting[1]);

    blank = second_run[8].row_crc[0];
    for (int n = 2; n < 8; n++) begin
      if (second_run[n].background[0] != first_run[0].row_crc[6 * 4])
        fail($sformatf("bench set-up: %s has background CRC %08h, not the rule row's %08h", frame_name(second_run[n]),
                       second_run[n].background[0], first_run[0].row_crc[6 * 4]));
    end
    for (int n = 9; n < 12; n++) begin
      if (second_run[n].background[0] != blank)
        fail($sformatf("bench set-up: %s has background CRC %08h, not the blank row's %08h", frame_name(second_run[n]),
                       second_run[n].background[0], blank));
    end
    if (resting[0] < 20 || resting[1] < 8 || held_rows < 1000)
      fail($sformatf("bench set-up: %0d and %0d copies rest on the precompute, %0d band rows held near their end", resting[0], resting[1], held_rows));
  endtask

  // BANDS BACK TO BACK
  // A 1088x160 display, whose band 1 row of 16 beats follows band 0's row at once, so band 1 waits
  // at its hold point while band 0's row event still uses the bank. The first frame has single blank
  // rows every five rows and a blank gap at rows 60 to 79, its longest run, so the blank row is the
  // second frame's background CRC. In stripes 0 and 1 the second frame has, in each band, one
  // band-stripe with blank rows after its row m and one wholly blank. Its row words of rows 128 on
  // come only once the pixels wait at the band row that needs them.
  task automatic bands_back_to_back(input int d);
    bench_frame a;
    bench_frame b;
    int words_before;
    configure(d, 1088, 160);
    a = maker.new_frame(d, 1088, 160);
    maker.fill_random(a, 0, 160, 0, 1088);
    for (int y = 3; y < 160; y += 5) maker.blank_row(a, y, 0, 1088);
    for (int y = 60; y < 80; y++) maker.blank_row(a, y, 0, 1088);
    maker.finish_frame(a, null);
    send(a);

    b = maker.new_frame(d, 1088, 160);
    maker.copy_all(b, a);
    maker.copy_rows(b, a, 0, 16, 0, 1024, 37);
    for (int y = 16; y < 32; y++) maker.blank_row(b, y, 0, 1024);
    for (int y = 0; y < 16; y++) maker.blank_row(b, y, 1024, 1088);
    maker.copy_rows(b, a, 16, 32, 1024, 1088, -9);
    maker.finish_frame(b, a);
    wait_quiet();
    words_before = late_row_words;
    prev_late_frame = b;
    send(b);
    wait_quiet();
    prev_late_frame = null;

    $display("NOTE bands back to back: %0d row words came at the hold point, %0d copies rest on the precompute",
             late_row_words - words_before, copies_on_precompute(b, 0, 1));
    if (!(b.copy[0] && b.offset[0] == 37 && b.copy[1] && b.uniform[1] && b.offset[1] == 60
          && b.copy[4] && b.uniform[4] && b.offset[4] == 44 && b.copy[5] && b.offset[5] == -9)
        || copies_on_precompute(b, 0, 1) != 4 || late_row_words - words_before < 40)
      fail($sformatf("bench set-up: the 1088-wide frame is modelled with copies %0d %0d %0d %0d at %0d %0d %0d %0d, %0d resting on the precompute, %0d row words at the hold point",
                     b.copy[0], b.copy[1], b.copy[4], b.copy[5], b.offset[0], b.offset[1], b.offset[4], b.offset[5],
                     copies_on_precompute(b, 0, 1), late_row_words - words_before));
  endtask

  // FULL WIDTH AT THE HOLD POINT
  // A third frame of the full-width display, each band scrolled on its own, whose row words of rows
  // 128 on come only once the pixels wait at the band row that needs them. Every band row that
  // needs one of them waits there, but a band-stripe's first, and the text's blank rows after row m
  // rest on the precompute.
  task automatic wide_rows_at_hold(input bench_frame previous);
    bench_frame f;
    int band_offset [4] = '{21, 45, 77, 101};
    int whole [$] = '{0};
    int one_offset [$];
    int words_before;
    f = maker.new_frame(previous.display, previous.width, previous.height);
    for (int band = 0; band < 4; band++) begin
      one_offset = '{band_offset[band]};
      maker.scroll_columns(f, previous, maker.band_x0(band), maker.band_x1(f, band), whole, one_offset, 1);
    end
    maker.finish_frame(f, previous);
    wait_quiet();
    words_before = late_row_words;
    prev_late_frame = f;
    send(f);
    wait_quiet();
    prev_late_frame = null;
    $display("NOTE full width at the hold point: %0d row words came at the hold point, %0d copies in stripes 0 and 1 rest on the precompute",
             late_row_words - words_before, copies_on_precompute(f, 0, 1));
    if (copies_on_precompute(f, 0, 1) < 4 || late_row_words - words_before < 100)
      fail($sformatf("bench set-up: %0d copies in stripes 0 and 1 of the third full-width frame rest on the precompute, %0d row words came at the hold point",
                     copies_on_precompute(f, 0, 1), late_row_words - words_before));
  endtask

  // COPY-RECTS OF DISTINCT ROWS
  // Not a sign-off run (+test=copy_every +seed=N, +frames=N to shorten it). A 64x256 display of
  // random rows, so that every row has its own CRC-32C in whatever bucket it falls, and each frame
  // scrolled by a random offset from -120 to 120 rows with s_prev in every cycle. Every band-stripe
  // whose rows stand in last frame must be copied. The index drops a row that finds its bucket
  // full, and the model drops it too, so the run counts the loss against the pixels themselves.
  task automatic run_copy_every();
    int frames;
    int row_offset;
    bench_frame f;
    bench_frame previous;
    bench_frame sent_frames [$];
    int agreeing;
    int lost;
    int model_lost;
    int tile_commands;
    int several;
    int offsets;
    int k;
    bit same;
    string first_lost;
    if (!$value$plusargs("frames=%d", frames)) frames = 160;
    start_run(longint'(frames) * 6000 + 100000);
    configure(0, 64, 256);
    write_reg(REG_CTRL, 32'h1);
    f = maker.distinct_page(0, 64, 256);
    send(f);
    sent_frames.push_back(f);
    for (int n = 0; n < frames; n++) begin
      do row_offset = int'($urandom_range(240)) - 120; while (row_offset == 0);
      f = maker.scroll_all(f, row_offset);
      send(f);
      sent_frames.push_back(f);
    end
    wait_quiet();

    // agreeing band-stripes, each at exactly one offset
    agreeing = 0;
    lost = 0;
    model_lost = 0;
    tile_commands = 0;
    several = 0;
    first_lost = "";
    for (int i = 1; i < sent_frames.size(); i++) begin
      f = sent_frames[i];
      previous = sent_frames[i - 1];
      for (int sy = 0; sy < f.stripes; sy++) begin
        k = 4 * sy;
        if (!(f.agree[k] && f.due[k])) continue;
        offsets = 0;
        for (int o = -128; o <= 128; o++) begin
          if (o == 0 || 16 * sy + o < 0 || 16 * sy + 15 + o >= f.height) continue;
          same = 1;
          for (int r = 0; r < 16 && same; r++) same = (f.row_crc[(16 * sy + r) * 4] == previous.row_crc[(16 * sy + r + o) * 4]);
          offsets += same;
        end
        several += (offsets != 1);
        agreeing++;
        model_lost += !f.copy[k];
        if (f.copy_seen[k]) continue;
        lost++;
        for (int tx = 0; tx < f.tiles_wide; tx++) tile_commands += f.tile_seen[sy * f.tiles_wide + tx];
        $display("NOTE lost: stripe %0d of %s, whose rows stand in last frame at offset %0d (%s)", sy, frame_name(f),
                 f.agree_offset[k], f.rows_text(sy, 0));
        if (first_lost == "") first_lost = $sformatf("stripe %0d of %s at offset %0d", sy, frame_name(f), f.agree_offset[k]);
      end
    end
    $display("COPY_EVERY seed %0d: %0d frames, %0d agreeing band-stripes, %0d lost (%0d tile commands), %0d lost by the model, ratio %.2e",
             seed, frames, agreeing, lost, tile_commands, model_lost, (agreeing > 0) ? real'(lost) / real'(agreeing) : 0.0);
    if (several > 0 || agreeing < frames)
      run_problem = $sformatf("bench set-up: %0d agreeing band-stripes in %0d frames, %0d of them not at exactly one offset",
                              agreeing, frames, several);
    else if (lost > 0)
      run_problem = $sformatf("%0d of %0d agreeing band-stripes got %0d tile commands instead of a COPY_RECT; the first is %s",
                              lost, agreeing, tile_commands, first_lost);
    end_run();
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] response;
    bit aborted;
    logic [7:0] unmapped [6] = '{8'h44, 8'h48, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    logic [7:0] read_only [10] = '{REG_ID, REG_STATUS, REG_PARAM, 8'h14, 8'h1C, 8'h24, REG_CNT_NEW, REG_CNT_REF, REG_CNT_COPY, REG_CNT_FRAME};
    logic [31:0] saved [10];
    bench_frame f;
    start_run(60000);

    // unmapped addresses
    foreach (unmapped[i]) begin
      post(0, unmapped[i], '0, '0, SLVERR, 0, '0, '0, "unmapped", 0, 0);
      post(1, unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR, 0, '0, '0, "unmapped", 0, 0);
    end

    // read-only registers ignore writes
    foreach (read_only[i]) read_reg(read_only[i], saved[i]);
    foreach (read_only[i]) post(1, read_only[i], ~saved[i], 4'hF, -1, 0, '0, '0, "read-only", 0, 0);
    foreach (read_only[i]) expect_reg(read_only[i], saved[i], 32'hFFFF_FFFF, "read-only register after a write");

    // geometry registers and byte strobes
    for (int d = 0; d < 4; d++) begin
      write_reg(reg_geom(d), 32'hFFFF_FFFF);
      expect_reg(reg_geom(d), 32'h8FFF_0FFF, 32'h8FFF_0FFF, "DISP_GEOM all ones");
      value = 32'h8FFF_0FFF;
      for (int lane = 0; lane < 4; lane++) begin
        data = {$urandom} & 32'h8FFF_0FFF;
        write_reg(reg_geom(d), data, 4'(1 << lane));
        value[8 * lane +: 8] = data[8 * lane +: 8];
        expect_reg(reg_geom(d), value, 32'h8FFF_0FFF, $sformatf("DISP_GEOM after a write of byte %0d", lane));
      end
      write_reg(reg_geom(d), 32'h0);
    end
    write_reg(REG_CTRL, 32'h3, 4'h0);
    expect_reg(REG_CTRL, 32'h0, 32'h3, "CTRL after a write with no byte strobe");
    expect_reg(REG_STATUS, 32'h4, 32'h7, "STATUS idle");

    // a frame, with its status, counters and error bits
    configure(0, 256, 64);
    write_reg(REG_CTRL, 32'h1);
    f = maker.fresh_content(0, 256, 64);
    f.junk_beats = 3;
    send(f);
    repeat (1500) @(negedge clk);
    expect_reg(REG_STATUS, 32'h0, 32'h4, "STATUS while a frame is received");
    wait_quiet();
    expect_reg(REG_ERR, 32'h1, 32'h7, "ERR_SYNC only");
    write_reg(REG_ERR, 32'h6);
    expect_reg(REG_ERR, 32'h1, 32'h7, "ERR_SYNC kept when other bits are written");
    write_reg(REG_ERR, 32'h1, 4'h0);
    expect_reg(REG_ERR, 32'h1, 32'h7, "ERR_SYNC kept by a write with no byte strobe");
    write_reg(REG_ERR, 32'h1);
    expect_reg(REG_ERR, 32'h0, 32'h7, "ERR_SYNC cleared");
    check_counters();
    f = maker.evolve(f);
    send(f);
    wait_quiet();

    // flush busy flags
    write_reg(REG_CTRL, 32'h3);
    expect_reg(REG_CTRL, 32'h3, 32'h3, "CTRL flush busy");
    expect_reg(REG_STATUS, 32'h2, 32'h3, "STATUS flush busy");
    wait_quiet();
    expect_reg(REG_CTRL, 32'h1, 32'h3, "CTRL flush done");
    f = maker.evolve(f);
    send(f);
    end_run();
  endtask

endmodule
