// Command merge, 16-deep command FIFO and the m_cmd stream.
module tenc_cmd_format (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_request,                 // core reset in the next cycle

  input  logic        cache_cmd_valid,
  input  logic [36:0] cache_cmd,
  output logic        cmd_space,

  input  logic        queue_cmd_valid,
  output logic        queue_cmd_ready,
  input  logic [36:0] queue_cmd,

  output logic [63:0] m_cmd_tdata,
  output logic        m_cmd_tvalid,
  input  logic        m_cmd_tready,

  output logic        ev_cmd_new,
  output logic        ev_cmd_ref,
  output logic        ev_cmd_copy,
  output logic        ev_cmd_frame
);

  localparam int DEPTH = 16;

  localparam logic [2:0] CMD_COPY  = 3'd1;
  localparam logic [2:0] CMD_REF   = 3'd2;
  localparam logic [2:0] CMD_NEW   = 3'd3;
  localparam logic [2:0] CMD_FRAME = 3'd4;

  // Credit margins: the cache can have three lookups past its accept point, the queue
  // two commands and the merge register one, and the count seen here is one cycle old.
  // With m_cmd_tready low the FIFO then peaks at 15 words.
  localparam int CACHE_LIMIT = DEPTH - 6;
  localparam int QUEUE_LIMIT = DEPTH - 5;

  logic        merge_valid;      // cache command that lost a cycle to a queue command
  logic [36:0] merge_cmd;
  logic        insert_valid;
  logic [36:0] insert_cmd;
  logic        take_queue;
  logic        queue_space;

  logic [49:0] fifo_in;
  logic [49:0] fifo_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        fifo_in_ready;    // full is excluded by the credits
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]  fifo_count;
  logic        fifo_rst;

  // MERGE
  // A queue command (copy-rect or frame end) goes first when both arrive, because a
  // copy-rect has the latency budget and a frame end is only sent with the cache idle.
  assign queue_cmd_ready = !merge_valid && queue_space;
  assign take_queue      = queue_cmd_valid && queue_cmd_ready;

  always_comb begin
    if (merge_valid) begin
      insert_valid = 1'b1;
      insert_cmd   = merge_cmd;
    end
    else if (take_queue) begin
      insert_valid = 1'b1;
      insert_cmd   = queue_cmd;
    end
    else begin
      insert_valid = cache_cmd_valid;
      insert_cmd   = cache_cmd;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid <= 1'b0;
    end
    else begin
      merge_valid <= cache_cmd_valid && (merge_valid || take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (cache_cmd_valid) begin
      merge_cmd <= cache_cmd;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_space   <= 1'b0;
      queue_space <= 1'b0;
    end
    else begin
      cmd_space   <= (fifo_count <= 5'(CACHE_LIMIT));
      queue_space <= (fifo_count <= 5'(QUEUE_LIMIT));
    end
  end

  // ENCODE
  // The FIFO keeps only the bits of the command word that can be non-zero.
  logic [2:0]  insert_type;
  logic        insert_wide;

  assign insert_type = insert_cmd[36:34];
  assign insert_wide = (insert_type == CMD_COPY) || (insert_type == CMD_FRAME);

  assign fifo_in = {insert_type,
                    insert_cmd[33:32],
                    insert_cmd[31:24],
                    insert_cmd[23:16],
                    insert_wide ? insert_cmd[15:0] : 16'd0,
                    insert_wide ? 13'd0 : insert_cmd[12:0]};

  // The FIFO is reset a cycle ahead of the core, so m_cmd_tvalid falls in the edge in which the
  // input readies do. No command then moves in a cycle of the reset, and every one that moves
  // reaches the counters.
  assign fifo_rst = rst || rst_request;

  tenc_fifo #(
    .WIDTH (50),
    .DEPTH (DEPTH)
  ) command_fifo (
    .clk       (clk),
    .rst       (fifo_rst),
    .in_valid  (insert_valid),
    .in_ready  (fifo_in_ready),
    .in_data   (fifo_in),
    .out_valid (m_cmd_tvalid),
    .out_ready (m_cmd_tready),
    .out_data  (fifo_out),
    .count     (fifo_count)
  );

  assign m_cmd_tdata = {1'b0,
                        fifo_out[49:47],
                        fifo_out[46:45],
                        fifo_out[44:37],
                        fifo_out[36:29],
                        10'd0,
                        fifo_out[28:13],
                        3'd0,
                        fifo_out[12:0]};

  // EVENTS
  // Registered one cycle after the handshake to keep m_cmd_tready off the counters.
  logic [2:0] out_type;

  assign out_type = fifo_out[49:47];

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_cmd_new   <= 1'b0;
      ev_cmd_ref   <= 1'b0;
      ev_cmd_copy  <= 1'b0;
      ev_cmd_frame <= 1'b0;
    end
    else begin
      ev_cmd_new   <= m_cmd_tvalid && m_cmd_tready && (out_type == CMD_NEW);
      ev_cmd_ref   <= m_cmd_tvalid && m_cmd_tready && (out_type == CMD_REF);
      ev_cmd_copy  <= m_cmd_tvalid && m_cmd_tready && (out_type == CMD_COPY);
      ev_cmd_frame <= m_cmd_tvalid && m_cmd_tready && (out_type == CMD_FRAME);
    end
  end

endmodule
