// Holds changed tiles by band-stripe until the scroll decision and schedules cache lookups.
module tenc_tile_queue (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmp_valid,
  input  logic        cmp_held,
  input  logic [49:0] cmp_key,
  input  logic [7:0]  cmp_tx,
  input  logic [7:0]  cmp_sy,
  input  logic [1:0]  cmp_display,
  input  logic [1:0]  cmp_band,
  input  logic        cmp_buf,
  input  logic        cmp_band_last,
  input  logic        cmp_stripe_last,
  input  logic        cmp_frame_last,
  input  logic [15:0] cmp_frame,
  input  logic        cmp_fresh,

  output logic        key_req_valid,
  input  logic        key_req_ready,
  output logic        key_req_buf,
  output logic [7:0]  key_req_tx,
  input  logic        key_rsp_valid,
  input  logic [49:0] key_rsp_key,

  output logic        buf_release_valid,
  output logic        buf_release_buf,

  input  logic        dec_valid,
  input  logic        dec_copy,
  input  logic [12:0] dec_offset,
  input  logic [1:0]  dec_display,
  input  logic [1:0]  dec_band,
  input  logic [7:0]  dec_sy,

  output logic        queue_hold,

  output logic        lookup_valid,
  input  logic        lookup_ready,
  output logic [49:0] lookup_key,
  output logic        lookup_spec,
  output logic [1:0]  lookup_display,
  output logic [7:0]  lookup_sy,
  output logic [7:0]  lookup_tx,
  output logic        spec_commit,
  output logic        spec_discard,
  input  logic        cache_idle,

  output logic        queue_cmd_valid,
  input  logic        queue_cmd_ready,
  output logic [36:0] queue_cmd
);

  // Two stripes of four bands fill the table, because the compare cannot start a
  // stripe whose key buffer the queue still holds.
  localparam int GROUPS     = 8;
  localparam int STAGING    = 4;
  localparam int HOLD_LEVEL = GROUPS - 3;

  localparam logic [2:0] CMD_COPY  = 3'd1;
  localparam logic [2:0] CMD_FRAME = 3'd4;

  // BAND-STRIPE TABLE
  logic [1:0]        group_display [GROUPS];
  logic [1:0]        group_band    [GROUPS];
  logic [7:0]        group_sy      [GROUPS];
  logic [1:0]        group_epoch   [GROUPS];
  logic [12:0]       group_offset  [GROUPS];
  logic [63:0]       group_mask    [GROUPS];   // held tiles, read once the band-stripe is decided
  logic [GROUPS-1:0] group_buf;
  logic [GROUPS-1:0] group_fresh;
  logic [GROUPS-1:0] group_complete;
  logic [GROUPS-1:0] group_stripe_last;
  logic [GROUPS-1:0] group_frame_last;
  logic [GROUPS-1:0] group_held;
  logic [GROUPS-1:0] group_decided;
  logic [GROUPS-1:0] group_copy;
  logic [GROUPS-1:0] group_copy_pending;     // copy-rect decided but not yet sent
  logic [GROUPS-1:0] group_first_taken;      // first held tile went by the priority path
  logic [15:0]       frame_number  [4];      // by epoch

  logic [3:0] head;
  logic [3:0] decide;
  logic [3:0] tail;
  logic       open_valid;
  logic [1:0] epoch;
  logic [3:0] used;
  logic [2:0] head_slot;
  logic [2:0] decide_slot;
  logic       head_exists;

  assign used              = tail - head;
  assign head_slot         = head[2:0];
  assign decide_slot       = decide[2:0];
  assign head_exists       = (head != tail);

  // TILE EVENTS
  // The open band-stripe (the one receiving tile events) keeps its flags in registers
  // as well, so a tile event needs no table lookup.
  logic       open_held;
  logic       open_decided;
  logic       open_copy;
  logic       allocate;
  logic [2:0] open_slot;
  logic [2:0] target;
  logic       target_copy;
  logic       first_held;

  assign allocate    = cmp_valid && !open_valid;
  assign open_slot   = tail[2:0] - 1'b1;
  assign target      = open_valid ? open_slot : tail[2:0];
  assign target_copy = open_valid && open_copy;
  assign first_held  = cmp_valid && cmp_held && !(open_valid && open_held) && !target_copy;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_valid <= 1'b0;
      epoch      <= '0;
    end
    else if (cmp_valid) begin
      open_valid <= !cmp_band_last;
      if (cmp_frame_last) begin
        epoch <= epoch + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_valid && cmp_frame_last) begin
      frame_number[epoch] <= cmp_frame;
    end
  end

  // DECISIONS
  // Decisions arrive in band-stripe order. One that comes before its band-stripe's first
  // tile event waits in the pending register.
  logic        pending_valid;
  logic        pending_copy;
  logic [12:0] pending_offset;
  logic [1:0]  pending_display;
  logic [1:0]  pending_band;
  logic [7:0]  pending_sy;

  logic        source_valid;
  logic        source_copy;
  logic [12:0] source_offset;
  logic [1:0]  source_display;
  logic [1:0]  source_band;
  logic [7:0]  source_sy;
  logic        decide_apply;
  logic        decide_copy;
  logic        decide_open;

  assign source_valid   = pending_valid || dec_valid;
  assign source_copy    = pending_valid ? pending_copy : dec_copy;
  assign source_offset  = pending_valid ? pending_offset : dec_offset;
  assign source_display = pending_valid ? pending_display : dec_display;
  assign source_band    = pending_valid ? pending_band : dec_band;
  assign source_sy      = pending_valid ? pending_sy : dec_sy;
  assign decide_apply   = source_valid && (decide != tail);
  assign decide_copy    = source_copy && !group_fresh[decide_slot];
  assign decide_open    = decide_apply && open_valid && (decide_slot == open_slot);

  always_ff @(posedge clk) begin
    if (allocate) begin
      open_held    <= cmp_held;
      open_decided <= 1'b0;
      open_copy    <= 1'b0;
    end
    else begin
      if (cmp_valid && cmp_held) begin
        open_held <= 1'b1;
      end
      if (decide_open) begin
        open_decided <= 1'b1;
        open_copy    <= decide_copy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end
    else if (pending_valid ? decide_apply : (dec_valid && !decide_apply)) begin
      pending_valid <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dec_valid) begin
      pending_copy    <= dec_copy;
      pending_offset  <= dec_offset;
      pending_display <= dec_display;
      pending_band    <= dec_band;
      pending_sy      <= dec_sy;
    end
  end

  // PRIORITY TILE
  // The first held tile of the newest band-stripe keeps its key here and goes to the
  // cache ahead of older tiles of the same frame, speculatively while its decision is open.
  // The register carries its band-stripe's flags so that a tile arriving in this cycle
  // can start at once through plain selects.
  logic        prio_valid;
  logic [2:0]  prio_slot;
  logic [7:0]  prio_tx;
  logic [49:0] prio_key;
  logic [1:0]  prio_display;
  logic [7:0]  prio_sy;
  logic [1:0]  prio_epoch;
  logic        prio_complete;
  logic        prio_decided;
  logic        prio_copy;

  logic        target_decided;
  logic        target_deciding;
  logic        prio_deciding;
  logic [1:0]  head_epoch;       // epoch of the oldest band-stripe
  logic        frame_ok_open;
  logic        frame_ok_prio;
  logic        prio_select;

  logic        current_valid;
  logic [2:0]  current_slot;
  logic [7:0]  current_tx;
  logic [49:0] current_key;
  logic [1:0]  current_display;
  logic [7:0]  current_sy;
  logic        current_complete;
  logic        current_decided;
  logic        current_copy;
  logic        current_deciding;
  logic        current_frame_ok;

  logic        spec_busy;
  logic [2:0]  spec_slot;
  logic        spec_resolve;

  logic        frame_end_waiting;
  logic        spec_start;
  logic        prio_start;
  logic        prio_issue;
  logic        prio_fire;
  logic        stage_issue;
  logic        stage_fire;

  assign target_decided  = open_valid && open_decided;
  assign target_deciding = decide_open;
  assign prio_deciding   = decide_apply && (decide_slot == prio_slot);

  // An incomplete band-stripe is the open one, so any band end completes it.
  assign current_valid    = first_held || prio_valid;
  assign current_slot     = first_held ? target : prio_slot;
  assign current_tx       = first_held ? cmp_tx : prio_tx;
  assign current_key      = first_held ? cmp_key : prio_key;
  assign current_display  = first_held ? cmp_display : prio_display;
  assign current_sy       = first_held ? cmp_sy : prio_sy;
  assign current_complete = first_held ? cmp_band_last : (prio_complete || (cmp_valid && cmp_band_last));
  assign current_decided  = first_held ? target_decided : prio_decided;
  assign current_copy     = !first_held && prio_copy;
  assign current_deciding = first_held ? target_deciding : prio_deciding;
  assign frame_ok_open    = !head_exists || (head_epoch == epoch);
  assign frame_ok_prio    = !head_exists || (head_epoch == prio_epoch);
  assign current_frame_ok = first_held ? frame_ok_open : frame_ok_prio;

  // The priority tile may go to the cache unless a speculative lookup or a frame end
  // waits. The same select picks its key, because no lookup issues while either waits.
  assign prio_select = current_valid
                    && current_frame_ok
                    && (current_decided ? !current_copy : current_complete);
  assign spec_start  = prio_select
                    && !current_decided
                    && !spec_busy
                    && !frame_end_waiting;
  assign prio_start  = prio_select
                    && current_decided
                    && !spec_busy
                    && !frame_end_waiting;
  assign prio_issue  = spec_start || prio_start;
  assign prio_fire   = prio_issue && lookup_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      prio_valid <= 1'b0;
    end
    else if (first_held && !prio_fire) begin
      prio_valid <= 1'b1;
    end
    else if (prio_fire) begin
      prio_valid <= 1'b0;
    end
    else if (prio_decided && prio_copy) begin
      prio_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_held) begin
      prio_slot     <= target;
      prio_tx       <= cmp_tx;
      prio_key      <= cmp_key;
      prio_display  <= cmp_display;
      prio_sy       <= cmp_sy;
      prio_epoch    <= epoch;
      prio_complete <= cmp_band_last;
      prio_decided  <= target_decided || target_deciding;
      prio_copy     <= target_deciding && decide_copy;
    end
    else begin
      if (cmp_valid && cmp_band_last) begin
        prio_complete <= 1'b1;
      end
      if (prio_deciding) begin
        prio_decided <= 1'b1;
        prio_copy    <= decide_copy;
      end
    end
  end

  // SPECULATION
  // A decision that arrives in the cycle its band-stripe's speculative lookup starts is
  // applied to that lookup in the next cycle, like any later one.
  logic spec_fire;
  logic spec_instant;

  assign spec_fire    = prio_fire && spec_start;
  assign spec_instant = spec_fire && current_deciding;
  assign spec_resolve = spec_busy && decide_apply && (decide_slot == spec_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      spec_busy    <= 1'b0;
      spec_commit  <= 1'b0;
      spec_discard <= 1'b0;
    end
    else begin
      spec_commit  <= (spec_resolve || spec_instant) && !decide_copy;
      spec_discard <= (spec_resolve || spec_instant) && decide_copy;
      if (spec_resolve) begin
        spec_busy <= 1'b0;
      end
      else if (spec_fire && !current_deciding) begin
        spec_busy <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prio_fire) begin
      spec_slot <= current_slot;
    end
  end

  // OLDEST BAND-STRIPE
  // Its flags and mask are read through a one-hot copy of the head pointer.
  logic [GROUPS-1:0] head_select;
  logic              head_decided;
  logic              head_complete;
  logic              head_copy;
  logic              head_copy_pending;
  logic              head_first_taken;
  logic              head_held;
  logic              head_stripe_last;
  logic              head_frame_last;
  logic [63:0]       head_stored_mask;

  assign head_decided      = |(group_decided & head_select);
  assign head_complete     = |(group_complete & head_select);
  assign head_copy         = |(group_copy & head_select);
  assign head_copy_pending = |(group_copy_pending & head_select);
  assign head_first_taken  = |(group_first_taken & head_select);
  assign head_held         = |(group_held & head_select);
  assign head_stripe_last  = |(group_stripe_last & head_select);
  assign head_frame_last   = |(group_frame_last & head_select);

  always_comb begin
    head_stored_mask = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      head_stored_mask = head_stored_mask | (group_mask[slot] & {64{head_select[slot]}});
    end
  end

  // KEY REQUESTS
  // Tiles of the oldest band-stripe go out in tile order once it is decided without a
  // copy. A first tile that went by the priority path is still the lowest bit of the
  // mask, so it is dropped without a request; one still waiting there is waited for.
  logic        retire;
  logic        request_valid;
  logic        request_buf;
  logic [7:0]  request_tx;
  logic [1:0]  request_display;
  logic [7:0]  request_sy;
  logic [5:0]  head_index;
  logic        head_ready;
  logic        head_skip;
  logic        request_load;
  logic        request_fire;
  logic [2:0]  keys_in_flight;
  logic [1:0]  response_valid;
  logic [17:0] response_info [2];

  // The oldest band-stripe's mask is copied to a work register once it is decided and
  // complete; key requests then clear bits there only.
  logic        work_valid;
  logic [63:0] work_mask;
  logic        work_empty;      // no held tile left in the work register
  logic [63:0] tree_any [7];
  logic [63:0] tree_several [7];
  logic        work_several;    // two or more held tiles left
  logic        work_load;
  logic [63:0] head_mask;
  logic [7:0]  byte_any;
  logic [2:0]  byte_low [8];
  logic [2:0]  first_byte;
  logic [7:0]  byte_first;      // one-hot lowest byte with a held tile
  logic [63:0] head_lowest;     // one-hot lowest held tile

  assign work_load = head_exists
                  && !work_valid
                  && head_decided
                  && !head_copy
                  && head_complete;

  always_ff @(posedge clk) begin
    if (rst) begin
      work_valid <= 1'b0;
    end
    else if (work_load) begin
      work_valid <= 1'b1;
    end
    else if (retire) begin
      work_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (work_load) begin
      work_mask  <= head_stored_mask;
      work_empty <= (head_stored_mask == '0);
    end
    else if (request_load || head_skip) begin
      work_mask  <= work_mask & ~head_lowest;
      work_empty <= !work_several;
    end
  end

  // Lowest held tile in two levels (byte, then bit) to keep the search shallow
  assign head_mask = work_mask;

  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_any[byte_index] = |head_mask[8 * byte_index +: 8];
      byte_low[byte_index] = '0;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        if (head_mask[8 * byte_index + bit_index]) begin
          byte_low[byte_index] = 3'(bit_index);
        end
      end
    end
    first_byte = '0;
    for (int byte_index = 7; byte_index >= 0; byte_index--) begin
      if (byte_any[byte_index]) begin
        first_byte = 3'(byte_index);
      end
    end
  end

  assign head_index = {first_byte, byte_low[first_byte]};

  // Whether more than one tile is held, from a tree of pairs, so that the work register
  // knows it will be empty after this request without waiting for the search.
  always_comb begin
    tree_any[0]     = head_mask;
    tree_several[0] = '0;
    for (int level = 1; level < 7; level++) begin
      tree_any[level]     = '0;
      tree_several[level] = '0;
      for (int node = 0; node < 32; node++) begin
        if (node < (64 >> level)) begin
          tree_any[level][node]     = tree_any[level - 1][2 * node] || tree_any[level - 1][2 * node + 1];
          tree_several[level][node] = tree_several[level - 1][2 * node] || tree_several[level - 1][2 * node + 1]
                                   || (tree_any[level - 1][2 * node] && tree_any[level - 1][2 * node + 1]);
        end
      end
    end
  end

  assign work_several = tree_several[6][0];

  // The same tile as a one-hot vector clears its bit without decoding the index
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      byte_first[byte_index] = byte_any[byte_index] && ((byte_any & 8'((1 << byte_index) - 1)) == '0);
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        head_lowest[8 * byte_index + bit_index] = byte_first[byte_index]
                                                && head_mask[8 * byte_index + bit_index]
                                                && ((head_mask[8 * byte_index +: 8] & 8'((1 << bit_index) - 1)) == '0);
      end
    end
  end

  assign head_ready   = work_valid && !work_empty;
  assign head_skip    = head_ready && head_first_taken;
  assign request_fire = request_valid && key_req_ready;
  assign request_load = head_ready
                     && !head_first_taken
                     && !(prio_valid && (prio_slot == head_slot))
                     && (!request_valid || key_req_ready)
                     && (keys_in_flight < 3'(STAGING));

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end
    else if (request_load) begin
      request_valid <= 1'b1;
    end
    else if (request_fire) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_buf     <= group_buf[head_slot];
      request_tx      <= {group_band[head_slot], head_index};
      request_display <= group_display[head_slot];
      request_sy      <= group_sy[head_slot];
    end
  end

  assign key_req_valid = request_valid;
  assign key_req_buf   = request_buf;
  assign key_req_tx    = request_tx;

  // The key returns exactly two cycles after the request handshake.
  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= '0;
    end
    else begin
      response_valid <= {response_valid[0], request_fire};
    end
  end

  always_ff @(posedge clk) begin
    response_info[0] <= {request_display, request_sy, request_tx};
    response_info[1] <= response_info[0];
  end

  // KEY STAGING
  logic        staging_valid;
  logic [67:0] staging_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        staging_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  staging_count;

  // Keys between request and lookup never exceed the staging depth, so a response
  // always finds room.
  assign keys_in_flight = 3'(request_valid) + 3'(response_valid[0]) + 3'(response_valid[1]) + staging_count;

  tenc_fifo #(
    .WIDTH (68),
    .DEPTH (STAGING)
  ) key_staging (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (response_valid[1] && key_rsp_valid),
    .in_ready  (staging_in_ready),
    .in_data   ({key_rsp_key, response_info[1]}),
    .out_valid (staging_valid),
    .out_ready (stage_fire),
    .out_data  (staging_word),
    .count     (staging_count)
  );

  // LOOKUP ISSUE
  // No lookup starts while a speculative one waits or a frame end waits to leave,
  // so commands never cross a frame end.
  assign stage_issue = staging_valid && !prio_issue && !spec_busy && !frame_end_waiting;
  assign stage_fire  = stage_issue && lookup_ready;

  assign lookup_valid   = prio_issue || stage_issue;
  assign lookup_spec    = spec_start;
  assign lookup_key     = prio_select ? current_key : staging_word[67:18];
  assign lookup_display = prio_select ? current_display : staging_word[17:16];
  assign lookup_sy      = prio_select ? current_sy : staging_word[15:8];
  assign lookup_tx      = prio_select ? current_tx : staging_word[7:0];

  // COMMANDS AND RETIREMENT
  // A copy-rect taken straight from a decision has its own register and leaves first;
  // late copy-rects and frame ends share the other. The first register is not loaded
  // while a frame end waits, so no command passes a frame end.
  logic        copy_valid;
  logic [36:0] copy_command;
  logic        later_valid;
  logic [36:0] later_command;
  logic        later_is_frame;
  logic        copy_free;
  logic        later_free;
  logic        decide_held;
  logic        decide_complete;
  logic        fast_copy;
  logic [GROUPS-1:0] last_select;     // one-hot slot of the newest decided band-stripe
  logic [GROUPS-1:0] late_select;
  logic [1:0]  late_display;
  logic [7:0]  late_sy;
  logic [1:0]  late_band;
  logic [12:0] late_offset;
  logic        late_candidate;
  logic [1:0]  last_decided_epoch;
  logic        last_decided_pending;   // copy-rect of the newest decided band-stripe not yet sent
  logic        late_ready;
  logic        late_pending;
  logic        late_complete;
  logic        late_held;
  logic        keys_idle;
  logic        late_copy;
  logic        late_drop;
  logic        retire_base;
  logic        frame_end;

  assign copy_free         = !copy_valid || queue_cmd_ready;
  assign later_free        = !later_valid || (queue_cmd_ready && !copy_valid);
  assign frame_end_waiting = later_valid && later_is_frame;

  // Copy-rect as the decision arrives
  assign decide_held     = group_held[decide_slot]
                        || (cmp_valid && cmp_held && !allocate && (target == decide_slot));
  assign decide_complete = group_complete[decide_slot]
                        || (cmp_valid && cmp_band_last && !allocate && (target == decide_slot));
  assign fast_copy       = decide_apply
                        && decide_copy
                        && decide_held
                        && decide_complete
                        && (group_epoch[decide_slot] == head_epoch)
                        && copy_free
                        && !frame_end_waiting;

  // Copy-rect held back by an early decision, a busy register or an older frame
  assign late_candidate = (decide != head)
                       && last_decided_pending
                       && (last_decided_epoch == head_epoch);
  assign late_select    = late_candidate ? last_select : head_select;
  assign late_pending   = late_candidate || head_copy_pending;
  assign late_complete  = late_candidate ? |(group_complete & last_select) : head_complete;
  assign late_held      = late_candidate ? |(group_held & last_select) : head_held;
  assign late_ready     = head_exists && late_pending && late_complete;
  assign late_copy      = late_ready && late_held && later_free;
  assign late_drop      = late_ready && !late_held;

  always_comb begin
    late_display = '0;
    late_sy      = '0;
    late_band    = '0;
    late_offset  = '0;
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (late_select[slot]) begin
        late_display = late_display | group_display[slot];
        late_sy      = late_sy | group_sy[slot];
        late_band    = late_band | group_band[slot];
        late_offset  = late_offset | group_offset[slot];
      end
    end
  end

  // Retirement of the oldest band-stripe
  assign keys_idle   = !request_valid && (response_valid == '0) && (staging_count == '0);
  assign retire_base = head_exists
                    && head_decided
                    && head_complete
                    && !head_copy_pending
                    && (head_copy || (work_valid && work_empty))
                    && !request_valid;
  assign retire      = retire_base
                    && (!head_stripe_last || (response_valid == '0))
                    && (!head_frame_last
                        || (keys_idle && cache_idle && later_free && !late_copy));
  assign frame_end   = retire && head_frame_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_valid  <= 1'b0;
      later_valid <= 1'b0;
    end
    else begin
      if (fast_copy) begin
        copy_valid <= 1'b1;
      end
      else if (queue_cmd_ready) begin
        copy_valid <= 1'b0;
      end
      if (late_copy || frame_end) begin
        later_valid <= 1'b1;
      end
      else if (queue_cmd_ready && !copy_valid) begin
        later_valid <= 1'b0;
      end
    end
  end

  // Only the command's variable fields are held; the opcode and the zero fields are constants.
  logic [24:0] copy_fields;

  always_ff @(posedge clk) begin
    if (fast_copy) begin
      copy_fields <= {source_display, source_sy, source_band, source_offset};
    end
  end

  assign copy_command = {CMD_COPY, copy_fields[24:23], copy_fields[22:15], 6'd0, copy_fields[14:13],
                         3'd0, copy_fields[12:0]};

  // A free register takes the frame end's word in every cycle without a late copy-rect, so
  // the retirement only sets the valid flag. A frame end is only sent with the register free.
  always_ff @(posedge clk) begin
    if (late_copy) begin
      later_command  <= {CMD_COPY, late_display, late_sy, 6'd0, late_band, 3'd0, late_offset};
      later_is_frame <= 1'b0;
    end
    else if (later_free) begin
      later_command  <= {CMD_FRAME, group_display[head_slot], 16'd0, frame_number[head_epoch]};
      later_is_frame <= 1'b1;
    end
  end

  assign queue_cmd_valid = copy_valid || later_valid;
  assign queue_cmd       = copy_valid ? copy_command : later_command;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_release_valid <= 1'b0;
    end
    else begin
      buf_release_valid <= retire && head_stripe_last;
    end
  end

  always_ff @(posedge clk) begin
    buf_release_buf <= group_buf[head_slot];
  end

  // The newest decided band-stripe's epoch and pending copy-rect are kept in registers
  // as well, to keep table reads off the retirement.
  always_ff @(posedge clk) begin
    if (decide_apply) begin
      last_decided_epoch <= group_epoch[decide_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_select <= GROUPS'(1) << (GROUPS - 1);
    end
    else if (decide_apply) begin
      last_select <= {last_select[GROUPS-2:0], last_select[GROUPS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_decided_pending <= 1'b0;
    end
    else if (decide_apply) begin
      last_decided_pending <= decide_copy && !fast_copy;
    end
    else if ((late_copy || late_drop) && ((late_select & last_select) != '0)) begin
      last_decided_pending <= 1'b0;
    end
  end

  // The head epoch follows the head pointer. An empty queue takes the epoch that its
  // next band-stripe will get.
  always_ff @(posedge clk) begin
    if (!head_exists || (retire && (used == 4'd1))) begin
      head_epoch <= epoch;
    end
    else if (retire) begin
      head_epoch <= group_epoch[head_slot + 3'd1];
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= '0;
      head_select <= GROUPS'(1);
      decide      <= '0;
      tail        <= '0;
    end
    else begin
      head   <= head + 4'(retire);
      decide <= decide + 4'(decide_apply);
      tail   <= tail + 4'(allocate);
      if (retire) begin
        head_select <= {head_select[GROUPS-2:0], head_select[GROUPS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_hold <= 1'b0;
    end
    else begin
      queue_hold <= (used >= 4'(HOLD_LEVEL));
    end
  end

  // TABLE UPDATE
  // A copy band-stripe's mask is never read, so a copy decision leaves it as it is.
  logic [63:0] next_mask [GROUPS];

  always_comb begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      next_mask[slot] = group_mask[slot];
      if (allocate && (target == 3'(slot))) begin
        next_mask[slot] = '0;
      end
      if (cmp_valid && cmp_held && (target == 3'(slot))) begin
        next_mask[slot][cmp_tx[5:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      group_mask[slot] <= next_mask[slot];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < GROUPS; slot++) begin
      if (allocate && (target == 3'(slot))) begin
        group_display[slot] <= cmp_display;
        group_band[slot]    <= cmp_band;
        group_sy[slot]      <= cmp_sy;
        group_buf[slot]     <= cmp_buf;
        group_epoch[slot]   <= epoch;
        group_fresh[slot]   <= cmp_fresh;
      end
      if (cmp_valid && cmp_band_last && (target == 3'(slot))) begin
        group_stripe_last[slot] <= cmp_stripe_last;
        group_frame_last[slot]  <= cmp_frame_last;
      end
      if (decide_apply && (decide_slot == 3'(slot))) begin
        group_copy[slot]   <= decide_copy;
        group_offset[slot] <= source_offset;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_held         <= '0;
      group_complete     <= '0;
      group_decided      <= '0;
      group_copy_pending <= '0;
      group_first_taken  <= '0;
    end
    else begin
      for (int slot = 0; slot < GROUPS; slot++) begin
        if (allocate && (target == 3'(slot))) begin
          group_held[slot]         <= cmp_held;
          group_complete[slot]     <= cmp_band_last;
          group_decided[slot]      <= 1'b0;
          group_copy_pending[slot] <= 1'b0;
          group_first_taken[slot]  <= 1'b0;
        end
        else if (cmp_valid && (target == 3'(slot))) begin
          group_held[slot]     <= group_held[slot] || cmp_held;
          group_complete[slot] <= group_complete[slot] || cmp_band_last;
        end
        if (decide_apply && (decide_slot == 3'(slot))) begin
          group_decided[slot]      <= 1'b1;
          group_copy_pending[slot] <= decide_copy && !fast_copy;
        end
        if ((late_copy || late_drop) && late_select[slot]) begin
          group_copy_pending[slot] <= 1'b0;
        end
        if ((prio_fire && prio_start && (current_slot == 3'(slot)))
            || (spec_instant && !decide_copy && (current_slot == 3'(slot)))
            || (spec_resolve && !decide_copy && (spec_slot == 3'(slot)))) begin
          group_first_taken[slot] <= 1'b1;
        end
        if (head_skip && (head_slot == 3'(slot))) begin
          group_first_taken[slot] <= 1'b0;
        end
      end
    end
  end

endmodule
