// Behavioural model of the fakeram7_2048x39 macro, which writes the word plainly where the kit view ORs it into the old one.
module fakeram7_2048x39 (
   output reg [38:0] rd_out,
   input [10:0] addr_in,
   input we_in,
   input [38:0] wd_in,
   input clk,
   input ce_in
);

  localparam int BITS       = 39;
  localparam int WORD_DEPTH = 2048;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  // An unknown write enable or address corrupts the whole array, as in the kit's views.
  always @(posedge clk) begin
    if (ce_in) begin
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int word = 0; word < WORD_DEPTH; word++) begin
          mem[word] <= 'x;
        end
      end
      else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
