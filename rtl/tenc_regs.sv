// AXI4-Lite register block with its command counters and error flags on the core clock.
module tenc_regs #(
  parameter int SCROLL_CANDIDATES = 8
) (
  input  logic                  clk,
  input  logic                  clk_reg,
  input  logic                  rst,               // core reset
  input  logic                  reg_rst,           // register reset, from a flop on clk

  // AXI4-Lite slave on clk_reg
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]            s_axil_awaddr,     // word aligned, bits 1:0 ignored
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [7:0]            s_axil_araddr,     // word aligned, bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // Configuration
  output logic                  cfg_enable,
  output logic                  cfg_flush_req,
  output logic [3:0][11:0]      cfg_width,
  output logic [3:0][11:0]      cfg_height,
  output logic [3:0]            cfg_disp_enable,

  // Events and status from the core
  input  logic                  ev_err_sync,
  input  logic                  ev_err_frame,
  input  logic                  ev_err_prev,
  input  logic                  ev_cmd_new,
  input  logic                  ev_cmd_ref,
  input  logic                  ev_cmd_copy,
  input  logic                  ev_cmd_frame,
  input  logic                  status_wait_sof,
  input  logic [3:0][15:0]      frame_count,
  input  logic                  flush_busy,
  input  logic                  init_busy
);

  localparam logic [31:0] ID_VALUE = 32'h5445_4E43;
  localparam logic [1:0]  OKAY     = 2'b00;
  localparam logic [1:0]  SLVERR   = 2'b10;

  // REGISTER WORDS
  localparam logic [5:0] WORD_ID     = 6'd0;
  localparam logic [5:0] WORD_CTRL   = 6'd1;
  localparam logic [5:0] WORD_STATUS = 6'd2;
  localparam logic [5:0] WORD_PARAM  = 6'd3;
  localparam logic [5:0] WORD_COUNT  = 6'd12;
  localparam logic [5:0] WORD_ERR    = 6'd16;

  // WRITE CHANNEL
  logic        write_address_held;
  logic        write_data_held;
  logic [5:0]  write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;                         // bits 30:28 and 15:12 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  write_strobe;
  logic        address_accept;
  logic        data_accept;
  logic        write_commit;
  logic        response_accept;
  logic        write_address_next;
  logic        write_data_next;
  logic        response_next;

  assign address_accept = s_axil_awvalid && s_axil_awready;
  assign data_accept = s_axil_wvalid && s_axil_wready;
  assign write_commit = write_address_held && write_data_held;
  assign response_accept = s_axil_bvalid && s_axil_bready;

  assign write_address_next = (write_address_held || address_accept) && !write_commit;
  assign write_data_next = (write_data_held || data_accept) && !write_commit;
  assign response_next = write_commit || (s_axil_bvalid && !response_accept);

  // Ready stays low from its handshake until the write response has been taken.
  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
    end
    else begin
      s_axil_awready <= !write_address_next && !response_next;
      s_axil_wready <= !write_data_next && !response_next;
      s_axil_bvalid <= response_next;
      write_address_held <= write_address_next;
      write_data_held <= write_data_next;
      if (write_commit) begin
        s_axil_bresp <= (write_word > WORD_ERR) ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (address_accept) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (data_accept) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // WRITE DECODE
  logic       write_ctrl;
  logic       write_err;
  logic [3:0] write_geometry;

  assign write_ctrl = write_commit && (write_word == WORD_CTRL);
  assign write_err = write_commit && (write_word == WORD_ERR);

  always_comb begin
    for (int display = 0; display < 4; display++) begin
      write_geometry[display] = write_commit && (write_word == 6'(4 + 2 * display));
    end
  end

  // CONTROL AND GEOMETRY
  logic flush_toggle;                              // flips on every write of CTRL.flush = 1
  logic err_clear_toggle;                          // flips on every write of ERR
  logic [2:0] err_clear_mask;

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      cfg_enable <= 1'b0;
      flush_toggle <= 1'b0;
      err_clear_toggle <= 1'b0;
      err_clear_mask <= '0;
    end
    else begin
      if (write_ctrl && write_strobe[0]) begin
        cfg_enable <= write_data[0];
        flush_toggle <= flush_toggle ^ write_data[1];
      end

      if (write_err && write_strobe[0]) begin
        err_clear_mask <= write_data[2:0];
        err_clear_toggle <= !err_clear_toggle;
      end
    end
  end

  for (genvar display = 0; display < 4; display++) begin : geometry
    always_ff @(posedge clk_reg) begin
      if (reg_rst) begin
        cfg_width[display] <= '0;
        cfg_height[display] <= '0;
        cfg_disp_enable[display] <= 1'b0;
      end
      else if (write_geometry[display]) begin
        if (write_strobe[0]) begin
          cfg_width[display][7:0] <= write_data[7:0];
        end
        if (write_strobe[1]) begin
          cfg_width[display][11:8] <= write_data[11:8];
        end
        if (write_strobe[2]) begin
          cfg_height[display][7:0] <= write_data[23:16];
        end
        if (write_strobe[3]) begin
          cfg_height[display][11:8] <= write_data[27:24];
          cfg_disp_enable[display] <= write_data[31];
        end
      end
    end
  end

  // FLUSH REQUEST ON CLK
  // The toggle is compared on clk so that a write gives exactly one core-clock pulse.
  logic flush_seen;
  logic flush_pending;                             // requested, cache not yet busy
  logic flush_active;

  always_ff @(posedge clk) begin
    if (reg_rst) begin
      flush_seen <= 1'b0;
      cfg_flush_req <= 1'b0;
    end
    else begin
      flush_seen <= flush_toggle;
      cfg_flush_req <= flush_toggle ^ flush_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || reg_rst) begin
      flush_pending <= 1'b0;
    end
    else if (cfg_flush_req) begin
      flush_pending <= 1'b1;
    end
    else if (flush_busy) begin
      flush_pending <= 1'b0;
    end
  end

  assign flush_active = (flush_toggle ^ flush_seen) || cfg_flush_req || flush_pending || flush_busy;

  // ERROR FLAGS ON CLK
  logic       err_clear_seen;
  logic [2:0] err_sticky;
  logic [2:0] err_event;
  logic [2:0] err_clear;

  assign err_event = {ev_err_prev, ev_err_frame, ev_err_sync};
  assign err_clear = (err_clear_toggle ^ err_clear_seen) ? err_clear_mask : 3'b000;

  // An event in the cycle of a clear sets its flag again.
  always_ff @(posedge clk) begin
    if (reg_rst) begin
      err_clear_seen <= 1'b0;
      err_sticky <= '0;
    end
    else begin
      err_clear_seen <= err_clear_toggle;
      err_sticky <= (err_sticky & ~err_clear) | err_event;
    end
  end

  // COMMAND COUNTERS ON CLK
  // Each byte counts on its own and carries into the next through a registered flag that
  // marks it full (8'hff), so that no carry runs through all 32 bits in one cycle.
  logic [3:0][31:0] command_count;                 // NEW, REF, COPY, FRAME
  logic [3:0]       command_event;

  assign command_event = {ev_cmd_frame, ev_cmd_copy, ev_cmd_ref, ev_cmd_new};

  for (genvar counter = 0; counter < 4; counter++) begin : count_word
    logic [2:0] byte_full;
    logic [3:0] byte_carry;

    assign byte_carry[0] = command_event[counter];
    for (genvar index = 1; index < 4; index++) begin : carry
      assign byte_carry[index] = byte_carry[index - 1] && byte_full[index - 1];
    end

    for (genvar index = 0; index < 4; index++) begin : count_byte
      always_ff @(posedge clk) begin
        if (reg_rst) begin
          command_count[counter][8 * index +: 8] <= '0;
        end
        else if (byte_carry[index]) begin
          command_count[counter][8 * index +: 8] <= command_count[counter][8 * index +: 8] + 8'd1;
        end
      end
    end

    for (genvar index = 0; index < 3; index++) begin : full_flag
      always_ff @(posedge clk) begin
        if (reg_rst) begin
          byte_full[index] <= 1'b0;
        end
        else if (byte_carry[index]) begin
          byte_full[index] <= (command_count[counter][8 * index +: 8] == 8'hfe);
        end
      end
    end
  end

  // READ CHANNEL
  logic        read_address_held;
  logic [5:0]  read_word;
  logic        read_accept;
  logic        read_response_accept;
  logic        read_address_next;
  logic        read_response_next;
  logic [31:0] read_value;

  assign read_accept = s_axil_arvalid && s_axil_arready;
  assign read_response_accept = s_axil_rvalid && s_axil_rready;
  assign read_address_next = read_accept;
  assign read_response_next = read_address_held || (s_axil_rvalid && !read_response_accept);

  always_ff @(posedge clk_reg) begin
    if (reg_rst) begin
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= '0;
      read_address_held <= 1'b0;
    end
    else begin
      s_axil_arready <= !read_address_next && !read_response_next;
      s_axil_rvalid <= read_response_next;
      read_address_held <= read_address_next;
      if (read_address_held) begin
        s_axil_rdata <= read_value;
        s_axil_rresp <= (read_word > WORD_ERR) ? SLVERR : OKAY;
      end
    end
  end

  always_ff @(posedge clk_reg) begin
    if (read_accept) begin
      read_word <= s_axil_araddr[7:2];
    end
  end

  // READ MUX
  always_comb begin
    read_value = '0;
    if (read_word == WORD_ID) begin
      read_value = ID_VALUE;
    end
    if (read_word == WORD_CTRL) begin
      read_value[0] = cfg_enable;
      read_value[1] = flush_active;
    end
    if (read_word == WORD_STATUS) begin
      read_value[0] = init_busy;
      read_value[1] = flush_active;
      read_value[2] = status_wait_sof;
    end
    if (read_word == WORD_PARAM) begin
      read_value[7:0] = 8'(SCROLL_CANDIDATES);
    end
    for (int display = 0; display < 4; display++) begin
      if (read_word == 6'(4 + 2 * display)) begin
        read_value[11:0] = cfg_width[display];
        read_value[27:16] = cfg_height[display];
        read_value[31] = cfg_disp_enable[display];
      end
      if (read_word == 6'(5 + 2 * display)) begin
        read_value[15:0] = frame_count[display];
      end
    end
    for (int counter = 0; counter < 4; counter++) begin
      if (read_word == WORD_COUNT + 6'(counter)) begin
        read_value = command_count[counter];
      end
    end
    if (read_word == WORD_ERR) begin
      read_value[2:0] = err_sticky;
    end
  end

endmodule
