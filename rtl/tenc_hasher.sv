// Tile CRC-64 accumulation and band-row CRC-32C over the beat bus.
module tenc_hasher (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // BEAT BUS
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [1:0]   beat_display,
  input  logic [15:0]  beat_frame,
  input  logic         beat_fresh,
  input  logic [11:0]  beat_y,
  input  logic [7:0]   beat_tx,
  input  logic [7:0]   beat_sy,
  input  logic [1:0]   beat_band,
  input  logic [3:0]   beat_row_in_stripe,
  input  logic         beat_seg_first,
  input  logic         beat_seg_last,
  input  logic         beat_tile_dirty_in,
  input  logic         beat_band_row_first,
  input  logic         beat_band_row_last,
  input  logic         beat_row_last,
  input  logic         beat_frame_last,

  // TILE EVENTS
  output logic         tile_valid,
  output logic [63:0]  tile_hash,
  output logic [7:0]   tile_tx,
  output logic [7:0]   tile_sy,
  output logic [1:0]   tile_display,
  output logic [1:0]   tile_band,
  output logic         tile_dirty,
  output logic         tile_fresh,
  output logic         tile_band_last,
  output logic         tile_stripe_last,
  output logic         tile_frame_last,
  output logic [15:0]  tile_frame,

  // ROW EVENTS
  output logic         row_valid,
  output logic [31:0]  row_crc,
  output logic [1:0]   row_display,
  output logic [1:0]   row_band,
  output logic [11:0]  row_y,
  output logic [3:0]   row_in_stripe,
  output logic [7:0]   row_sy,
  output logic         row_fresh,
  output logic         row_frame_last_band_row,

  // FLOW CONTROL
  output logic         hash_hold
);

  // The pipeline has no back-pressure, so the hasher never holds the pixel input.
  assign hash_hold = 1'b0;

  // BAND ROW CRC-32C
  // The full step runs in the beat's own cycle because the row event is due one cycle later.
  logic [31:0] band_state;
  logic [31:0] band_next;

  tenc_crc32c_step band_step (
    .state      (beat_band_row_first ? 32'hFFFF_FFFF : band_state),
    .data       (beat_data),
    .next_state (band_next)
  );

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      band_state <= band_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end
    else begin
      row_valid <= beat_valid && beat_band_row_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_band_row_last) begin
      row_display             <= beat_display;
      row_band                <= beat_band;
      row_y                   <= beat_y;
      row_in_stripe           <= beat_row_in_stripe;
      row_sy                  <= beat_sy;
      row_fresh               <= beat_fresh;
      row_frame_last_band_row <= beat_frame_last;
    end
  end

  assign row_crc = band_state;

  // TILE DIRTY BITS
  // Each column's bit updates from its own value. The tile event reads the bit a cycle later,
  // once the segment's last beat is in it.
  logic [239:0] dirty_columns;
  logic         segment_dirty;          // earlier beats of the segment in progress
  logic         dirty_so_far;

  assign dirty_so_far = (!beat_seg_first && segment_dirty) || beat_tile_dirty_in;

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      segment_dirty <= dirty_so_far;
    end
    for (int column = 0; column < 240; column++) begin
      if (beat_valid && beat_seg_last && (beat_tx == 8'(column))) begin
        dirty_columns[column] <= dirty_so_far || ((beat_row_in_stripe != 4'd0) && dirty_columns[column]);
      end
    end
  end

  // BEAT CRC-64
  // First stage: the beat's CRC from a zero state, which needs no feedback.
  logic [63:0] beat_crc;

  tenc_crc64_data beat_matrix (
    .data (beat_data),
    .crc  (beat_crc)
  );

  logic        step_valid;
  logic [63:0] step_crc;
  logic        step_first;
  logic        step_last;
  logic        step_restart;            // first row of a stripe, the running value starts at all ones
  logic        step_tile_row;           // last row of a stripe, the result is the tile hash
  logic [7:0]  step_tx;
  logic [7:0]  step_sy;
  logic [1:0]  step_display;
  logic [1:0]  step_band;
  logic        step_fresh;
  logic        step_band_last;
  logic        step_stripe_last;
  logic        step_frame_last;
  logic [15:0] step_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
    end
    else begin
      step_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    step_crc         <= beat_crc;
    step_first       <= beat_seg_first;
    step_last        <= beat_seg_last;
    step_restart     <= (beat_row_in_stripe == 4'd0);
    step_tile_row    <= (beat_row_in_stripe == 4'd15);
    step_tx          <= beat_tx;
    step_sy          <= beat_sy;
    step_display     <= beat_display;
    step_band        <= beat_band;
    step_fresh       <= beat_fresh;
    step_band_last   <= beat_band_row_last;
    step_stripe_last <= beat_row_last;
    step_frame_last  <= beat_frame_last;
    step_frame       <= beat_frame;
  end

  // TILE ACCUMULATOR
  // The word of a tile column is read on the segment's first beat and rewritten after its last.
  // A read takes the port, so a write that meets one waits a cycle; the next read is at least
  // four cycles away.
  logic        read_now;
  logic        write_pending;
  logic [7:0]  write_tx;
  logic [63:0] running;                 // running value of the last finished segment
  logic [63:0] memory_rdata;

  assign read_now = beat_valid && beat_seg_first && (beat_row_in_stripe != 4'd0);

  tenc_sram_256x64 accumulator (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (read_now || write_pending),
    .we      (!read_now),
    .addr    (read_now ? beat_tx : write_tx),
    .wdata   (running),
    .rdata   (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end
    else if (step_valid && step_last) begin
      write_pending <= !step_tile_row;
    end
    else if (!read_now) begin
      write_pending <= 1'b0;
    end
  end

  // SEGMENT FOLD
  // new value = A512 * previous value xor CRC of the segment from zero. The previous value is
  // captured from the macro and advanced while the segment's own CRC is still being built.
  logic [63:0] previous;
  logic        fold_load;
  logic [63:0] previous_advanced;
  logic [63:0] fold;
  logic [63:0] chain;                   // CRC of the segment's beats so far, from zero
  logic [63:0] chain_advanced;
  logic [63:0] chain_next;

  always_ff @(posedge clk) begin
    if (step_valid && step_first) begin
      previous <= step_restart ? 64'hFFFF_FFFF_FFFF_FFFF : memory_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_load <= 1'b0;
    end
    else begin
      fold_load <= step_valid && step_first;
    end
  end

  tenc_crc64_advance #(.BITS(512)) previous_matrix (
    .state    (previous),
    .advanced (previous_advanced)
  );

  always_ff @(posedge clk) begin
    if (fold_load) begin
      fold <= previous_advanced;
    end
  end

  tenc_crc64_advance #(.BITS(128)) chain_matrix (
    .state    (chain),
    .advanced (chain_advanced)
  );

  assign chain_next = (step_first ? 64'd0 : chain_advanced) ^ step_crc;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      chain <= chain_next;
    end
    if (step_valid && step_last) begin
      running  <= chain_next ^ fold;
      write_tx <= step_tx;
    end
  end

  // TILE EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_valid <= 1'b0;
    end
    else begin
      tile_valid <= step_valid && step_last && step_tile_row;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid && step_last) begin
      tile_tx          <= step_tx;
      tile_sy          <= step_sy;
      tile_display     <= step_display;
      tile_band        <= step_band;
      tile_dirty       <= dirty_columns[step_tx];
      tile_fresh       <= step_fresh;
      tile_band_last   <= step_band_last;
      tile_stripe_last <= step_stripe_last;
      tile_frame_last  <= step_frame_last;
      tile_frame       <= step_frame;
    end
  end

  assign tile_hash = running;

endmodule
