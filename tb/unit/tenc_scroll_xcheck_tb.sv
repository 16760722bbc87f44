// Four-state check of the scroll detector: known outputs from reset on, over unwritten macros.
`timescale 1ns/1ps
module tenc_scroll_xcheck_tb;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        beat_valid = 1'b0;
  logic        beat_frame_first = 'x;
  logic        beat_fresh = 'x;
  logic [9:0]  beat_x = 'x;
  logic [11:0] beat_y = 'x;
  logic        beat_band_row_last = 'x;
  logic        row_valid = 1'b0;
  logic [31:0] row_crc = 'x;
  logic [11:0] row_y = 'x;
  logic        row_fresh = 'x;
  logic        row_last = 'x;
  logic        frame_parity = 1'b1;
  logic        word_valid = 1'b0;
  logic        word_ready;
  logic [31:0] word_crc = 'x;
  logic [11:0] word_y = 'x;
  logic        word_parity = 'x;
  logic        open_valid = 1'b0;
  logic        open_parity = 'x;
  logic        open_fresh = 'x;
  logic        lead_over_valid = 1'b0;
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
    .SCROLL_CANDIDATES (8)
  ) dut (
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (1'b0),
    .beat_valid              (beat_valid),
    .beat_frame_first        (beat_frame_first),
    .beat_display            (2'd0),
    .beat_fresh              (beat_fresh),
    .beat_x                  (beat_x),
    .beat_y                  (beat_y),
    .beat_band               (2'd0),
    .beat_band_row_last      (beat_band_row_last),
    .beat_width_tiles        (8'd4),
    .beat_height_stripes     (8'd4),
    .row_valid               (row_valid),
    .row_crc                 (row_crc),
    .row_display             (2'd0),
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
    .open_display            (2'd0),
    .open_fresh              (open_fresh),
    .lead_over_valid         (lead_over_valid),
    .drop_valid              (1'b0),
    .end_valid               (1'b0),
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

  int errors = 0;
  int copies = 0;
  bit checking = 1'b0;

  // OUTPUT CHECKS
  always @(posedge clk) begin
    if (checking) begin
      if ((^{dec_valid, parity_free, background_ready, scroll_hold}) === 1'bx
          || (word_valid === 1'b1 && word_ready === 1'bx)) begin
        errors++;
        $display("ERROR: dec_valid %b word_ready %b parity_free %b background_ready %b scroll_hold %b",
                 dec_valid, word_ready, parity_free, background_ready, scroll_hold);
      end
      if (dec_valid === 1'b1) begin
        if ((^{dec_copy, dec_offset, dec_display, dec_band, dec_sy}) === 1'bx) begin
          errors++;
          $display("ERROR: decision copy %b offset %h display %b band %b sy %h",
                   dec_copy, dec_offset, dec_display, dec_band, dec_sy);
        end
        if (dec_copy === 1'b1) begin
          copies++;
          if (dec_offset !== 13'd2) begin
            errors++;
            $display("ERROR: copy offset %0d, expected 2", $signed(dec_offset));
          end
        end
      end
    end
  end

  // Content c of a row has the CRC below, so frame 1 row y (content y+3) is frame 0 row y+2.
  function automatic logic [31:0] content_crc(int content);
    return {25'(content * 7919), 7'(content)};
  endfunction

  // Each frame's words open its parity, and rows 0 to 63 are all lead rows. A fresh frame's
  // words are drained ahead of the detector.
  task automatic send_words(int frame, bit parity);
    @(negedge clk);
    open_valid = 1'b1;
    open_parity = parity;
    open_fresh = frame == 0;
    @(negedge clk);
    open_valid = 1'b0;
    open_parity = 'x;
    open_fresh = 'x;
    for (int y = 0; y < 64 && frame == 1; y++) begin
      @(negedge clk);
      word_valid = 1'b1;
      word_crc = content_crc(y + 1);
      word_y = 12'(y);
      word_parity = parity;
      @(posedge clk);
      while (word_ready !== 1'b1) @(posedge clk);
      @(negedge clk);
      word_valid = 1'b0;
      word_crc = 'x;
      word_y = 'x;
      word_parity = 'x;
      repeat (3) @(negedge clk);
    end
    @(negedge clk);
    lead_over_valid = 1'b1;
    @(negedge clk);
    lead_over_valid = 1'b0;
  endtask

  // Beats of one frame, 16 a row, with a row event after each row's last beat.
  task automatic send_frame(int frame, bit fresh);
    for (int y = 0; y < 64; y++) begin
      for (int x = 0; x < 16; x++) begin
        @(negedge clk);
        while (scroll_hold !== 1'b0) @(negedge clk);
        beat_valid = 1'b1;
        beat_frame_first = x == 0 && y == 0;
        beat_fresh = fresh;
        beat_x = 10'(x);
        beat_y = 12'(y);
        beat_band_row_last = x == 15;
        @(negedge clk);
        if (beat_frame_first) frame_parity = !frame_parity;
        beat_valid = 1'b0;
        beat_frame_first = 'x;
        beat_fresh = 'x;
        beat_x = 'x;
        beat_y = 'x;
        beat_band_row_last = 'x;
        if (x == 15) begin
          row_valid = 1'b1;
          row_crc = content_crc(frame == 0 ? y + 1 : (y < 62 ? y + 3 : y + 100));
          row_y = 12'(y);
          row_fresh = fresh;
          row_last = y == 63;
          @(negedge clk);
          row_valid = 1'b0;
          row_crc = 'x;
          row_y = 'x;
          row_fresh = 'x;
          row_last = 'x;
        end
      end
    end
  endtask

  initial begin
    repeat (8) @(negedge clk);
    rst = 1'b0;
    checking = 1'b1;
    fork
      send_words(0, 1'b0);
      send_frame(0, 1'b1);
    join
    repeat (20) @(negedge clk);
    fork
      send_words(1, 1'b1);
      send_frame(1, 1'b0);
    join
    repeat (20) @(negedge clk);
    if (copies != 3) begin
      errors++;
      $display("ERROR: %0d copies, expected 3", copies);
    end
    if (errors == 0) $display("PASS four-state check");
    else $display("FAIL four-state check: %0d errors", errors);
    $finish;
  end

endmodule
