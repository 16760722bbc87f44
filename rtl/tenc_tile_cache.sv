// Four-way tile cache with tree pseudo-LRU replacement, speculative commit and flush.
module tenc_tile_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_flush_req,
  output logic        flush_busy,

  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [49:0] lookup_key,
  input  logic        lookup_spec,
  input  logic [1:0]  lookup_display,
  input  logic [7:0]  lookup_sy,
  input  logic [7:0]  lookup_tx,
  input  logic        spec_commit,
  input  logic        spec_discard,
  output logic        cache_idle,

  input  logic        cmd_space,
  output logic        cache_cmd_valid,
  output logic [36:0] cache_cmd
);

  localparam logic [2:0] CMD_REF   = 3'd2;
  localparam logic [2:0] CMD_NEW   = 3'd3;
  localparam logic [2:0] CMD_FLUSH = 3'd5;

  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_CLEAR,
    FLUSH_NOTIFY
  } flush_state_t;

  // KEY REGISTER (read cycle, then compare cycle)
  logic        key_reading;
  logic        key_comparing;
  logic        key_spec;
  logic [10:0] key_set;
  logic [38:0] key_tag;
  logic [1:0]  key_display;
  logic [7:0]  key_sy;
  logic [7:0]  key_tx;

  // CHECK REGISTER (replacement loop cycle)
  logic        check_valid;
  logic        check_spec;
  logic [10:0] check_set;
  logic [38:0] check_tag;
  logic [1:0]  check_display;
  logic [7:0]  check_sy;
  logic [7:0]  check_tx;
  logic [3:0]  check_hit;
  logic [3:0]  check_empty;
  logic [2:0]  check_tree;
  logic [63:0] check_word;

  // WRITE REGISTER (last lookup through the loop)
  logic        writer_valid;     // holds the newest tag and PLRU state of its set
  logic        write_pending;    // tag and PLRU writes not yet done
  logic        write_cmd_pending;
  logic        write_spec;
  logic        write_miss;
  logic [1:0]  write_way;
  logic [10:0] write_set;
  logic [38:0] write_tag;
  logic [63:0] write_word;
  logic [1:0]  write_display;
  logic [7:0]  write_sy;
  logic [7:0]  write_tx;

  // FLUSH
  flush_state_t flush_state;
  logic [10:0]  clear_index;

  // MACRO PORTS
  logic        tag_ce [4];
  logic        tag_we [4];
  logic [10:0] tag_addr;
  logic [38:0] tag_wdata;
  logic [38:0] tag_rdata [4];
  logic        plru_ce;
  logic        plru_we;
  logic [6:0]  plru_addr;
  logic [63:0] plru_wdata;
  logic [63:0] plru_rdata;

  // REPLACEMENT LOOP SIGNALS
  logic        any_hit;
  logic        any_empty;
  logic [1:0]  hit_way;
  logic [1:0]  empty_way;
  logic [1:0]  victim_way;
  logic [1:0]  chosen_way;
  logic [2:0]  next_tree;
  logic [63:0] next_word;

  logic        lookup_fire;
  logic        key_tag_zero;
  logic        spec_waiting;
  logic        spec_resolved;
  logic        clearing;
  logic        memory_write;
  logic        loop_cmd;
  logic        held_cmd;
  logic        flush_cmd;

  // ACCEPT
  // A read may not fall in the cycle of the previous lookup's write, so a new lookup
  // waits while the key register is reading or a lookup is in its loop cycle.
  assign spec_waiting  = (key_spec && (key_reading || key_comparing))
                      || (check_valid && check_spec)
                      || (write_pending && write_spec);
  assign spec_resolved = spec_commit || spec_discard;
  assign lookup_ready  = (flush_state == FLUSH_IDLE)
                      && cmd_space
                      && !key_reading
                      && !check_valid
                      && (!spec_waiting || spec_resolved);
  assign lookup_fire   = lookup_valid && lookup_ready;
  assign key_tag_zero  = (key_tag == '0);

  assign cache_idle = !key_reading
                   && !key_comparing
                   && !check_valid
                   && !write_pending
                   && !write_cmd_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      key_reading   <= 1'b0;
      key_comparing <= 1'b0;
      key_spec      <= 1'b0;
    end
    else begin
      key_reading   <= lookup_fire;
      key_comparing <= key_reading && !(key_spec && spec_discard);
      if (lookup_fire) begin
        key_spec <= lookup_spec;
      end
      else if (spec_commit) begin
        key_spec <= 1'b0;
      end
    end
  end

  // The key fields load whenever a lookup could be accepted, so the handshake stays off
  // their enables. A tag of 0 is turned into 1 in the read cycle, off the accept path.
  always_ff @(posedge clk) begin
    if (lookup_ready) begin
      key_set     <= lookup_key[10:0];
      key_display <= lookup_display;
      key_sy      <= lookup_sy;
      key_tx      <= lookup_tx;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_ready) begin
      key_tag <= lookup_key[49:11];
    end
    else if (key_reading && key_tag_zero) begin
      key_tag <= 39'd1;
    end
  end

  // WRITER MATCH
  // The newest writer of the macros is the lookup in its loop cycle during this
  // lookup's read, else the write register. Its tag or PLRU write may still be a cycle
  // away, so its state replaces what is read. The match is taken in the read cycle.
  logic        source_valid;
  logic [10:0] source_set;
  logic [38:0] source_tag;
  logic [1:0]  source_way;
  logic [3:0]  writer_way;       // way whose read tag the writer's tag replaces
  logic        writer_same_tag;
  logic        writer_same_word;

  assign source_valid = check_valid ? !(check_spec && spec_discard) : writer_valid;
  assign source_set   = check_valid ? check_set : write_set;
  assign source_tag   = check_valid ? check_tag : write_tag;
  assign source_way   = check_valid ? chosen_way : write_way;

  always_ff @(posedge clk) begin
    if (key_reading) begin
      for (int way = 0; way < 4; way++) begin
        writer_way[way] <= source_valid && (source_set == key_set) && (source_way == 2'(way));
      end
      writer_same_tag  <= (source_tag == {key_tag[38:1], key_tag[0] || key_tag_zero});
      writer_same_word <= source_valid && (source_set[10:4] == key_set[10:4]);
    end
  end

  // COMPARE
  logic [3:0]  way_match;
  logic [3:0]  way_empty;
  logic [3:0]  compare_hit;
  logic [3:0]  compare_empty;
  logic [63:0] compare_word;
  logic [2:0]  compare_tree;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      way_match[way] = (tag_rdata[way] == key_tag);
      way_empty[way] = (tag_rdata[way] == '0);
      if (writer_way[way]) begin
        compare_hit[way]   = writer_same_tag;
        compare_empty[way] = 1'b0;
      end
      else begin
        compare_hit[way]   = way_match[way];
        compare_empty[way] = way_empty[way];
      end
    end
  end

  assign compare_word = writer_same_word ? write_word : plru_rdata;
  assign compare_tree = compare_word[{key_set[3:0], 2'b00} +: 3];

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_spec  <= 1'b0;
    end
    else begin
      check_valid <= key_comparing && !(key_spec && spec_discard);
      check_spec  <= key_spec && !spec_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (key_comparing) begin
      check_set     <= key_set;
      check_tag     <= key_tag;
      check_display <= key_display;
      check_sy      <= key_sy;
      check_tx      <= key_tx;
      check_hit     <= compare_hit;
      check_empty   <= compare_empty;
      check_tree    <= compare_tree;
      check_word    <= compare_word;
    end
  end

  // REPLACEMENT LOOP
  // Tree bit 0 picks the half holding the victim (0: ways 0-1), bit 1 the way in the
  // lower pair and bit 2 the way in the upper pair; an access points them away from its way.

  assign any_hit   = |check_hit;
  assign any_empty = |check_empty;

  always_comb begin
    if (check_hit[0]) begin
      hit_way = 2'd0;
    end
    else if (check_hit[1]) begin
      hit_way = 2'd1;
    end
    else if (check_hit[2]) begin
      hit_way = 2'd2;
    end
    else begin
      hit_way = 2'd3;
    end
  end

  always_comb begin
    if (check_empty[0]) begin
      empty_way = 2'd0;
    end
    else if (check_empty[1]) begin
      empty_way = 2'd1;
    end
    else if (check_empty[2]) begin
      empty_way = 2'd2;
    end
    else begin
      empty_way = 2'd3;
    end
  end

  assign victim_way = check_tree[0] ? {1'b1, check_tree[2]} : {1'b0, check_tree[1]};
  assign chosen_way = any_hit ? hit_way : (any_empty ? empty_way : victim_way);

  assign next_tree[0] = !chosen_way[1];
  assign next_tree[1] = chosen_way[1] ? check_tree[1] : !chosen_way[0];
  assign next_tree[2] = chosen_way[1] ? !chosen_way[0] : check_tree[2];

  // Write each set's field through a constant select. Yosys turns a write at a variable
  // offset into an out-of-range select of the 4-bit field, which Verilator reads from bit 0.
  always_comb begin
    next_word = check_word;
    for (int entry = 0; entry < 16; entry++) begin
      if (check_set[3:0] == 4'(entry)) begin
        next_word[4*entry +: 4] = {1'b0, next_tree};
      end
    end
  end

  // WRITE REGISTER
  // A committed lookup sends its command from the loop cycle; a speculative one keeps
  // it here until the queue commits or discards it.
  assign loop_cmd = check_valid && (!check_spec || spec_commit);
  assign held_cmd = write_cmd_pending && (!write_spec || spec_commit);

  always_ff @(posedge clk) begin
    if (rst) begin
      writer_valid      <= 1'b0;
      write_pending     <= 1'b0;
      write_cmd_pending <= 1'b0;
      write_spec        <= 1'b0;
    end
    else if (flush_state == FLUSH_CLEAR) begin
      writer_valid      <= 1'b0;
      write_pending     <= 1'b0;
      write_cmd_pending <= 1'b0;
      write_spec        <= 1'b0;
    end
    else if (check_valid) begin
      writer_valid      <= !(check_spec && spec_discard);
      write_pending     <= !(check_spec && spec_discard);
      write_cmd_pending <= check_spec && !spec_resolved;
      write_spec        <= check_spec && !spec_commit;
    end
    else begin
      if (write_spec && spec_discard) begin
        writer_valid      <= 1'b0;
        write_pending     <= 1'b0;
        write_cmd_pending <= 1'b0;
      end
      else begin
        if (memory_write) begin
          write_pending <= 1'b0;
        end
        if (held_cmd) begin
          write_cmd_pending <= 1'b0;
        end
      end
      if (spec_commit) begin
        write_spec <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      write_miss    <= !any_hit;
      write_way     <= chosen_way;
      write_set     <= check_set;
      write_tag     <= check_tag;
      write_word    <= next_word;
      write_display <= check_display;
      write_sy      <= check_sy;
      write_tx      <= check_tx;
    end
  end

  // MACRO ACCESS
  // Reads happen only with the key register in its read cycle and writes only outside
  // it, so the single port of each macro never sees both.
  assign clearing     = (flush_state == FLUSH_CLEAR);
  assign memory_write = write_pending && (!write_spec || spec_commit);

  always_comb begin
    if (clearing) begin
      tag_addr = clear_index;
    end
    else if (memory_write) begin
      tag_addr = write_set;
    end
    else begin
      tag_addr = key_set;
    end
  end

  assign tag_wdata = clearing ? '0 : write_tag;

  always_comb begin
    for (int way = 0; way < 4; way++) begin
      tag_we[way] = clearing || (memory_write && write_miss && (write_way == 2'(way)));
      tag_ce[way] = tag_we[way] || key_reading;
    end
  end

  assign plru_we    = (clearing && (clear_index[10:7] == '0)) || memory_write;
  assign plru_ce    = plru_we || key_reading;
  assign plru_addr  = clearing ? clear_index[6:0] : (memory_write ? write_set[10:4] : key_set[10:4]);
  assign plru_wdata = clearing ? '0 : write_word;

  for (genvar way = 0; way < 4; way++) begin : tag_bank
    tenc_sram_2048x39 tags (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (tag_ce[way]),
      .we      (tag_we[way]),
      .addr    (tag_addr),
      .wdata   (tag_wdata),
      .rdata   (tag_rdata[way])
    );
  end

  tenc_sram_128x64 plru (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (plru_ce),
    .we      (plru_we),
    .addr    (plru_addr),
    .wdata   (plru_wdata),
    .rdata   (plru_rdata)
  );

  // FLUSH SEQUENCE
  // Core reset starts in the clear state, so the post-reset clear and a register flush
  // end alike with a CACHE_FLUSH command.
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_CLEAR;
      clear_index <= '0;
    end
    else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (cfg_flush_req) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (cache_idle) begin
            flush_state <= FLUSH_CLEAR;
          end
        end
        FLUSH_CLEAR: begin
          clear_index <= clear_index + 1'b1;
          if (clear_index == '1) begin
            flush_state <= FLUSH_NOTIFY;
          end
        end
        default: begin
          if (cmd_space) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);
  assign flush_cmd  = (flush_state == FLUSH_NOTIFY) && cmd_space;

  // COMMAND
  always_comb begin
    cache_cmd_valid = loop_cmd || held_cmd || flush_cmd;
    if (flush_cmd) begin
      cache_cmd = {CMD_FLUSH, 34'd0};
    end
    else if (loop_cmd) begin
      cache_cmd = {any_hit ? CMD_REF : CMD_NEW, check_display, check_sy, check_tx, 3'd0, check_set, chosen_way};
    end
    else begin
      cache_cmd = {write_miss ? CMD_NEW : CMD_REF, write_display, write_sy, write_tx, 3'd0, write_set, write_way};
    end
  end

endmodule
