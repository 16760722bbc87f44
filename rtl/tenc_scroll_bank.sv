// Scroll index bank: eight macros at one address and the written flags of both frame parities.
module tenc_scroll_bank (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 read,
  input  logic [7:0]           write_select,   // one bit a macro
  input  logic                 write_bucket,   // the write is a bucket word and sets its flag
  input  logic [7:0]           address,
  input  logic [7:0][127:0]    write_data,
  input  logic                 write_parity,
  input  logic [1:0]           clear,          // drop every bucket of a parity
  output logic [7:0][127:0]    read_data,
  output logic [1:0]           read_written    // flags of the address read, with its data
);

  // WRITTEN FLAGS
  // A bucket whose flag is 0 reads as empty, so clearing a parity takes one cycle and the
  // macros are never swept.
  // The flags take their updates a cycle late and are read from the registered address in the
  // next cycle, beside the macro read. The late port choice then drives only the macro pins and
  // these few registers, and every read still sees the flags as they stood in its own cycle.
  // The read selects one of 16 rows of flags and then one of its 16 columns.
  logic [255:0] written [2];
  logic [7:0]   flag_address;
  logic [15:0]  flag_row;
  logic [15:0]  flag_column;
  logic         flag_parity;
  logic         flag_read;
  logic         flag_set;
  logic [1:0]   flag_clear;
  logic [1:0]   flag_value;
  logic [1:0]   held_written;

  always_ff @(posedge clk) begin
    flag_address <= address;
    flag_parity <= write_parity;
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      flag_row[i] = flag_address[7:4] == 4'(i);
      flag_column[i] = flag_address[3:0] == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_read <= 1'b0;
      flag_set <= 1'b0;
      flag_clear <= '0;
    end else begin
      flag_read <= read;
      flag_set <= write_bucket;
      flag_clear <= clear;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    logic [15:0] row_flags;                // flags of the registered row, one a column

    always_ff @(posedge clk) begin
      if (rst || flag_clear[p]) begin
        written[p] <= '0;
      end else if (flag_set && flag_parity == 1'(p)) begin
        written[p][flag_address] <= 1'b1;
      end
    end

    always_comb begin
      row_flags = '0;
      for (int i = 0; i < 16; i++) begin
        row_flags = row_flags | (written[p][16*i +: 16] & {16{flag_row[i]}});
      end
    end

    assign flag_value[p] = |(row_flags & flag_column);
  end

  assign read_written = flag_read ? flag_value : held_written;

  always_ff @(posedge clk) begin
    held_written <= read_written;
  end

  // MACROS
  // The wrapper gates each macro clock with its enable, so read data holds until the macro's
  // next access. Inserts build their write from the held word.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    tenc_sram_256x128 memory (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (read || write_select[m]),
      .we      (write_select[m]),
      .addr    (address),
      .wdata   (write_data[m]),
      .rdata   (read_data[m])
    );
  end

endmodule
