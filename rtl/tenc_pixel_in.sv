// Pixel stream input with frame sync, position counting and the beat bus.
module tenc_pixel_in (
  input  logic             clk,
  input  logic             rst,

  // PIXEL STREAM
  input  logic [127:0]     s_pix_tdata,
  input  logic             s_pix_tvalid,
  output logic             s_pix_tready,
  input  logic             s_pix_tlast,
  input  logic [1:0]       s_pix_tuser,
  input  logic [1:0]       s_pix_tdest,

  // CONFIGURATION
  input  logic             cfg_enable,
  input  logic [3:0][11:0] cfg_width,
  input  logic [3:0][11:0] cfg_height,
  input  logic [3:0]       cfg_disp_enable,

  // FLOW CONTROL
  input  logic             init_busy,
  input  logic             hash_hold,
  input  logic             cmp_hold,
  input  logic             queue_hold,
  input  logic             scroll_hold,

  // LATEST ACCEPTED FRAME OF EACH DISPLAY
  output logic [3:0]       latest_known,
  output logic [3:0][5:0]  latest_width,     // width / 64
  output logic [3:0][7:0]  latest_height,    // height / 16

  // STATUS
  output logic             ev_err_sync,
  output logic             ev_err_frame,
  output logic             status_wait_sof,
  output logic [3:0][15:0] frame_count,

  // BEAT BUS
  output logic             beat_valid,
  output logic [127:0]     beat_data,
  output logic [1:0]       beat_display,
  output logic [15:0]      beat_frame,
  output logic             beat_fresh,
  output logic [9:0]       beat_x,
  output logic [11:0]      beat_y,
  output logic [7:0]       beat_tx,
  output logic [7:0]       beat_sy,
  output logic [1:0]       beat_band,
  output logic [3:0]       beat_row_in_stripe,
  output logic             beat_seg_first,
  output logic             beat_seg_last,
  output logic             beat_tile_dirty_in,
  output logic             beat_band_row_first,
  output logic             beat_band_row_last,
  output logic             beat_row_last,
  output logic             beat_frame_first,
  output logic             beat_frame_last,
  output logic [7:0]       beat_width_tiles,
  output logic [7:0]       beat_height_stripes
);

  typedef enum logic [1:0] {
    WAIT_START,
    IN_FRAME,
    DROP_FRAME
  } frame_state_t;

  // HANDSHAKE
  // The beat bus registers are the port registers. The control inputs pass only the
  // sequencing below, so a beat reaches the bus one cycle after its handshake.
  logic       in_valid;
  logic       in_last;
  logic [1:0] in_user;
  logic [1:0] in_dest;

  always_ff @(posedge clk) begin
    if (rst) begin
      s_pix_tready <= 1'b0;
    end
    else begin
      s_pix_tready <= !(init_busy || hash_hold || cmp_hold || queue_hold || scroll_hold);
    end
  end

  assign in_valid = s_pix_tvalid && s_pix_tready;
  assign in_last  = s_pix_tlast;
  assign in_user  = s_pix_tuser;
  assign in_dest  = s_pix_tdest;

  // FRAME STATE
  // The frame's display, number, fresh flag and tile counts stay on the beat bus registers
  // through the frame, and its row length and height are taken from the display's latest
  // geometry a cycle after the start.
  frame_state_t state;
  logic [1:0]   display;
  logic [9:0]   beats_per_row;
  logic [11:0]  rows;
  logic         geometry_load;
  logic [9:0]   x;                      // position of the next beat
  logic [11:0]  y;
  logic         x_last;                 // the next beat ends its row
  logic         y_last;                 // the row in progress is the frame's last
  logic [15:0]  frame_following;        // count of the display once the frame is taken
  logic [3:0]   fresh_pending;          // no frame of the display accepted since core reset

  // DISPLAY SNAPSHOT
  // Registered from the configuration every cycle, so a frame start selects flops only and
  // takes the configuration of the cycle before its start beat. Only the bits that a valid
  // geometry can use are kept.
  logic [3:0]      display_accept;
  logic [3:0]      display_error;
  logic [3:0][5:0] display_width;       // width / 64
  logic [3:0][7:0] display_height;      // height / 16

  for (genvar d = 0; d < 4; d++) begin : g_display
    always_ff @(posedge clk) begin
      display_accept[d] <= cfg_enable && cfg_disp_enable[d] && geometry_ok(cfg_width[d], cfg_height[d]);
      display_error[d]  <= cfg_enable && !(cfg_disp_enable[d] && geometry_ok(cfg_width[d], cfg_height[d]));
      display_width[d]  <= cfg_width[d][11:6];
      display_height[d] <= cfg_height[d][11:4];
    end
  end

  function automatic logic geometry_ok(input logic [11:0] width, input logic [11:0] height);
    return (width[5:0] == 6'd0) && (width >= 12'd64) && (width <= 12'd3840)
        && (height[3:0] == 4'd0) && (height >= 12'd64) && (height <= 12'd2160);
  endfunction

  // Fresh flag of each display's next frame, from flops only
  logic [3:0] display_fresh;

  for (genvar d = 0; d < 4; d++) begin : g_fresh
    assign display_fresh[d] = fresh_pending[d]
                              || latest_width[d] != display_width[d]
                              || latest_height[d] != display_height[d];
  end

  // START OF FRAME
  // tdest arrives late from the port, so it only selects among values decoded from flops.
  logic start;
  logic start_accept;

  assign start        = in_valid && in_user[0] && (state != IN_FRAME);
  assign start_accept = display_accept[in_dest];

  // CURRENT BEAT
  // A start beat can never end a row, because a row holds at least 16 beats.
  logic        processing;
  logic [1:0]  current_display;
  logic [15:0] current_frame;
  logic        current_fresh;
  logic [9:0]  current_x;
  logic [11:0] current_y;
  logic [7:0]  current_width_tiles;
  logic [7:0]  current_height_stripes;
  logic [9:0]  next_x;
  logic [11:0] next_y;
  logic        row_end;
  logic        frame_end;

  assign display    = beat_display;
  assign processing = in_valid && ((state == IN_FRAME) || (start && start_accept));

  always_comb begin
    if (state == IN_FRAME) begin
      current_display        = beat_display;
      current_frame          = beat_frame;
      current_fresh          = beat_fresh;
      current_x              = x;
      current_y              = y;
      current_width_tiles    = beat_width_tiles;
      current_height_stripes = beat_height_stripes;
    end
    else begin
      current_display        = in_dest;
      current_frame          = frame_count[in_dest];
      current_fresh          = display_fresh[in_dest];
      current_x              = '0;
      current_y              = '0;
      current_width_tiles    = {display_width[in_dest], 2'b00};
      current_height_stripes = display_height[in_dest];
    end
  end

  assign next_x    = x + 10'd1;
  assign next_y    = y + 12'd1;
  assign row_end   = (state == IN_FRAME) && x_last;
  assign frame_end = row_end && y_last;

  // SEQUENCING
  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= WAIT_START;
      x             <= '0;
      y             <= '0;
      x_last        <= 1'b0;
      y_last        <= 1'b0;
      frame_count   <= '0;
    end
    else if (in_valid) begin
      if (start && start_accept) begin
        state <= IN_FRAME;
      end
      else if (start) begin
        state <= DROP_FRAME;
      end
      else if ((state == IN_FRAME) && frame_end) begin
        state <= WAIT_START;
      end

      // The counters load on every start, accepted or not, so that the late tdest only reaches
      // the accept decision. A dropped frame never reads them.
      // The row and frame ends are compared a beat ahead. A row holds at least 16 beats and a
      // frame 64 rows, so neither is due while the row length and height still load.
      if (start) begin
        x      <= 10'd1;
        y      <= '0;
        x_last <= 1'b0;
        y_last <= 1'b0;
      end
      else if (state == IN_FRAME) begin
        x      <= row_end ? '0 : next_x;
        y      <= row_end ? next_y : y;
        x_last <= !row_end && (next_x + 10'd1 == beats_per_row);
        y_last <= row_end ? (next_y + 12'd1 == rows) : y_last;
      end

      if (frame_end) begin
        frame_count[display] <= frame_following;
      end
    end
  end

  // The display and its count hold still through a frame, so the step is added ahead.
  always_ff @(posedge clk) begin
    frame_following <= frame_count[display] + 16'd1;
  end

  // A display is known from its first accepted frame start, so its next frame's first rows can
  // go in while that frame passes.
  for (genvar d = 0; d < 4; d++) begin : g_latest
    always_ff @(posedge clk) begin
      if (start && start_accept && in_dest == 2'(d)) begin
        latest_width[d]  <= display_width[d];
        latest_height[d] <= display_height[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_pending <= '1;
    end
    else if (in_valid && start && start_accept) begin
      fresh_pending[in_dest] <= 1'b0;
    end
  end

  // A dropped frame never reads the row length or the height. Both are reset so that the
  // compare in the cycle after a start, before they load, never sees an unknown value.
  always_ff @(posedge clk) begin
    if (rst) begin
      geometry_load <= 1'b0;
      beats_per_row <= '0;
      rows          <= '0;
    end
    else begin
      geometry_load <= start;
      if (geometry_load) begin
        beats_per_row <= {latest_width[display], 4'd0};
        rows          <= {latest_height[display], 4'd0};
      end
    end
  end

  // ERROR EVENTS
  // A disabled block drops frames without an error, a disabled display or a bad geometry is one.
  // The sync error is formed one cycle late from registered terms, because tuser and tlast
  // arrive late from the port and the row-end compare is already deep.
  logic err_valid;
  logic err_start_term;
  logic err_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid    <= 1'b0;
      ev_err_sync  <= 1'b0;
      ev_err_frame <= 1'b0;
    end
    else begin
      err_valid    <= in_valid;
      ev_err_sync  <= err_valid && (err_start_term || (beat_valid && (err_last != beat_row_last)));
      ev_err_frame <= start && display_error[in_dest];
    end
  end

  always_ff @(posedge clk) begin
    err_start_term <= ((state == WAIT_START) && !in_user[0]) || ((state == IN_FRAME) && in_user[0]);
    err_last       <= in_last;
  end

  assign status_wait_sof = (state != IN_FRAME);
  assign latest_known    = ~fresh_pending;

  // BEAT BUS
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= processing;
    end
  end

  always_ff @(posedge clk) begin
    beat_data           <= s_pix_tdata;
    beat_display        <= current_display;
    beat_frame          <= current_frame;
    beat_fresh          <= current_fresh;
    beat_x              <= current_x;
    beat_y              <= current_y;
    beat_tx             <= current_x[9:2];
    beat_sy             <= current_y[11:4];
    beat_band           <= current_x[9:8];
    beat_row_in_stripe  <= current_y[3:0];
    beat_seg_first      <= (current_x[1:0] == 2'd0);
    beat_seg_last       <= (current_x[1:0] == 2'd3);
    beat_tile_dirty_in  <= in_user[1];
    beat_band_row_first <= (current_x[7:0] == 8'd0);
    beat_band_row_last  <= (current_x[7:0] == 8'hFF) || row_end;
    beat_row_last       <= row_end;
    beat_frame_first    <= (current_x == 10'd0) && (current_y == 12'd0);
    beat_frame_last     <= frame_end;
    beat_width_tiles    <= current_width_tiles;
    beat_height_stripes <= current_height_stripes;
  end

endmodule
