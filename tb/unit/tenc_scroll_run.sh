#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${SCROLL_WORK:-$root/build/rtl_scroll/unit}
mkdir -p "$work"

# The macro model writes the whole word and keeps its read data until the next access, as the
# wrapper's gated clock does. The benches plant words through its array.
cat > "$work/tenc_sram_256x128.sv" <<'END'
module tenc_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
  tenc_sram_model memory (.clk(clk), .ce(ce), .we(we), .addr(addr), .wdata(wdata), .rdata(rdata));
endmodule

module tenc_sram_model (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);
  logic [127:0] mem [256];
  always @(posedge clk) begin
    if (ce) begin
      rdata <= mem[addr];
      if (we) mem[addr] <= wdata;
    end
  end
endmodule
END

rtl="$root/rtl/tenc_scroll.sv $root/rtl/tenc_scroll_bank.sv $root/rtl/tenc_scroll_vote.sv"

iverilog -g2012 -o "$work/xcheck.vvp" -s tenc_scroll_xcheck_tb "$root/tb/unit/tenc_scroll_xcheck_tb.sv" \
  $rtl "$work/tenc_sram_256x128.sv" 2> "$work/xcheck.build.log" \
  || { cat "$work/xcheck.build.log"; exit 1; }
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
status=0
grep -q "^PASS" "$work/xcheck.log" || status=1

for candidates in ${1:-8 12 16}; do
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --x-assign unique --x-initial unique \
    -GCANDIDATES="$candidates" --top-module tenc_scroll_tb -Mdir "$work/c$candidates" \
    "$root/tb/unit/tenc_scroll_tb.sv" $rtl \
    "$work/tenc_sram_256x128.sv" > "$work/c$candidates.build.log" 2>&1 \
    || { cat "$work/c$candidates.build.log"; exit 1; }
  "$work/c$candidates/Vtenc_scroll_tb" +verilator+seed+1 +verilator+rand+reset+2 | tee "$work/c$candidates.log"
  grep -q "^PASS" "$work/c$candidates.log" || status=1
done
exit $status
