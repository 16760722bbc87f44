#!/bin/bash
# Unit testbench of the register block and the clock and reset unit, on Icarus and Verilator.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/rtl_top/unit
mkdir -p $out/mutants
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
common="rtl/tenc_sync.sv rtl/tenc_clock_gate.sv $models"

# LINT
cat > $out/waiver.vlt <<WAIVER
\`verilator_config
lint_off -file "$cells/*"
WAIVER
for top in tenc_regs tenc_clock_reset; do
  verilator --lint-only --quiet -Wall -Wno-SPECIFYIGN --timescale 1ps/1ps --top-module $top $out/waiver.vlt \
    rtl/$top.sv $common
done

# RUNS
run_icarus() {
  iverilog -g2012 -o $out/regs.vvp tb/unit/tenc_regs_tb.sv "$@" $common 2> $out/icarus.build.log
  vvp -n $out/regs.vvp | tail -n 2 | grep -E "PASS|FAIL"
}

run_verilator() {
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --top-module tenc_regs_tb -Mdir $out/verilator tb/unit/tenc_regs_tb.sv "$@" $common > $out/verilator.build.log 2>&1
  $out/verilator/Vtenc_regs_tb | grep -E "PASS|FAIL"
}

units="rtl/tenc_regs.sv rtl/tenc_clock_reset.sv"
run_icarus $units | grep -q "^PASS"
run_verilator $units | grep -q "^PASS"
echo "tenc_regs_tb passes on Icarus and Verilator"

# MUTANTS
# Each must make the bench fail.
mutant() {
  local unit=$1
  local edit=$2
  sed "$edit" rtl/$unit.sv > $out/mutants/$unit.sv
  if cmp -s rtl/$unit.sv $out/mutants/$unit.sv; then
    echo "ERROR mutant of $unit changed nothing: $edit"
    exit 1
  fi
  local files=${units/rtl\/$unit.sv/$out/mutants/$unit.sv}
  if run_icarus $files | grep -q "^PASS"; then
    echo "ERROR mutant of $unit passed: $edit"
    exit 1
  fi
  echo "  mutant of $unit fails as it should: $edit"
}

mutant tenc_clock_reset 's/assign rst_request = core_request || (rst \&\& reg_rst);/assign rst_request = core_request;/'
mutant tenc_clock_reset "s/reset_edges == 3'd4/reset_edges == 3'd1/"
mutant tenc_clock_reset "s/ || register_request || (reset_hold \&\& (reset_edges != 3'd4))//"
mutant tenc_clock_reset "s/assign reg_rst = register_request || reset_hold;/assign reg_rst = reset_hold;/"
mutant tenc_regs 's/(write_word > WORD_ERR) ? SLVERR : OKAY/OKAY/'
mutant tenc_regs 's/cfg_flush_req <= flush_toggle ^ flush_seen;/cfg_flush_req <= flush_toggle;/'
mutant tenc_regs 's/read_value\[1\] = flush_active;/read_value[1] = flush_busy;/'
mutant tenc_regs 's/err_sticky <= (err_sticky \& ~err_clear) | err_event;/err_sticky <= err_sticky | err_event;/'
mutant tenc_regs 's/cfg_height\[display\]\[11:8\] <= write_data\[27:24\];/cfg_height[display][11:8] <= write_data[11:8];/'
mutant tenc_regs "s/s_axil_awready <= !write_address_next \&\& !response_next;/s_axil_awready <= 1'b1;/"
mutant tenc_regs 's/s_axil_arready <= !read_address_next \&\& !read_response_next;/s_axil_arready <= !read_address_next;/'
