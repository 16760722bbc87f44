#!/bin/bash
# Lint and unit testbenches of the pixel input, hasher and previous-frame compare.
set -euo pipefail
cd "$(dirname "$0")/../.."

out=${FRONT_WORK:-build/rtl_front}
mkdir -p $out/models

# Simulation models, made at run time from the installed kit. The kit's fakeram model ORs the
# write data into the word, so the copy replaces the word instead.
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  $FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v > $out/models/fakeram_256x64.v
cat > $out/models/icg_model.sv <<'MODEL'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latch;
  always_latch if (!CLK) enable_latch = ENA || SE;
  assign GCLK = CLK && enable_latch;
endmodule
MODEL
models="$out/models/fakeram_256x64.v $out/models/icg_model.sv"
sram="rtl/tenc_sram_256x64.sv rtl/tenc_clock_gate.sv"
crc="rtl/tenc_crc64_data.sv rtl/tenc_crc64_advance.sv rtl/tenc_crc32c_step.sv"

# LINT
cat > $out/models/waiver.vlt <<'WAIVER'
`verilator_config
lint_off -file "*/models/*"
WAIVER
for top in tenc_pixel_in tenc_hasher tenc_prev_compare tenc_fifo; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-PINCONNECTEMPTY --top-module $top $out/models/waiver.vlt \
    $(ls rtl/$top.sv rtl/tenc_fifo.sv | sort -u) $crc $sram $models
done

# TESTBENCHES
# Each bench passes, and fails when run with a bad input (+bad_input or +bad_input=N).
build() {
  local top=$1
  local dir=$2
  shift 2
  verilator --binary -j 2 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --Mdir $out/$dir \
    --top-module $top "$@" > $out/$dir.build.log 2>&1
}

expect_pass() {
  local dir=$1
  shift
  $out/$dir/V* "$@" > $out/$dir.log 2>&1 || true
  grep -E "FAIL|passed|per cycle|tiles:|events:|met a read" $out/$dir.log | grep -v "^group" || true
  grep -q "^[0-9]* passed, 0 failed" $out/$dir.log
}

expect_fail() {
  local dir=$1
  local group=$2
  shift 2
  $out/$dir/V* "$@" > $out/$dir.bad.log 2>&1 || true
  if ! grep -q "^group $group *[0-9]* passed, [1-9][0-9]* failed" $out/$dir.bad.log; then
    echo "ERROR $dir $*: check group $group did not fail"
    exit 1
  fi
  echo "  $dir $*: group $group fails as it should"
}

build tenc_crc_tb crc tb/unit/tenc_crc_tb.sv $crc
expect_pass crc
for group in data advance128 advance512 step32 fold known; do
  expect_fail crc $group +bad_input
done

build tenc_fifo_tb fifo tb/unit/tenc_fifo_tb.sv rtl/tenc_fifo.sv
expect_pass fifo
$out/fifo/Vtenc_fifo_tb +bad_input | grep -q "^[0-9]* passed, [1-9][0-9]* failed"
echo "  fifo +bad_input: fails as it should"

front="tb/unit/tenc_front_tb.sv rtl/tenc_fifo.sv $crc $sram $models -Wno-fatal"
build tenc_front_tb front $front rtl/tenc_pixel_in.sv rtl/tenc_hasher.sv rtl/tenc_prev_compare.sv
expect_pass front
for group in tile row compare hash key; do
  expect_fail front $group +bad_input=1
done
expect_fail front throughput +bad_input=2
expect_fail front errors +bad_input=3

# Mutants of the units, built under build/, that the bench must reject
mutant() {
  local name=$1
  local unit=$2
  local group=$3
  local edit=$4
  mkdir -p $out/mutants
  sed "$edit" rtl/$unit.sv > $out/mutants/$unit.sv
  if cmp -s rtl/$unit.sv $out/mutants/$unit.sv; then
    echo "ERROR mutant $name changed nothing"
    exit 1
  fi
  local units=""
  for u in tenc_pixel_in tenc_hasher tenc_prev_compare; do
    if [ $u = $unit ]; then units="$units $out/mutants/$u.sv"; else units="$units rtl/$u.sv"; fi
  done
  build tenc_front_tb mutant_$name $front $units
  expect_fail mutant_$name $group
}

mutant ready_ignores_init tenc_pixel_in ready 's/!(init_busy || /!(/'
mutant count_steps_two tenc_pixel_in count 's/frame_count\[display\] + 16.d1/frame_count[display] + 16'"'"'d2/'
mutant row_event_late tenc_hasher latency 's/row_valid <= beat_valid \&\& beat_band_row_last;/row_valid <= step_valid \&\& step_band_last;/'
mutant held_ignores_dirty tenc_prev_compare compare 's/(check_dirty \&\& (check_hash != previous_hash))/(check_hash != previous_hash)/'

# FOUR-STATE CHECK
sed '/specify/,/endspecify/d' $out/models/fakeram_256x64.v > $out/models/fakeram_256x64_icarus.v
iverilog -g2012 -o $out/xcheck.vvp -s tenc_front_xcheck_tb tb/unit/tenc_front_xcheck_tb.sv \
  rtl/tenc_pixel_in.sv rtl/tenc_hasher.sv rtl/tenc_prev_compare.sv rtl/tenc_fifo.sv $crc $sram \
  $out/models/fakeram_256x64_icarus.v $out/models/icg_model.sv 2> $out/xcheck.build.log
vvp -n $out/xcheck.vvp > $out/xcheck.log
grep -E "FAIL|passed" $out/xcheck.log
grep -q "^[0-9]* passed, 0 failed" $out/xcheck.log
vvp -n $out/xcheck.vvp +bad_input=1 > $out/xcheck.bad.log
grep -q "^[0-9]* passed, [1-9][0-9]* failed" $out/xcheck.bad.log
echo "  xcheck +bad_input=1: fails as it should"
