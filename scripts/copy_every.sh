#!/bin/bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl=${1:-$root/rtl}                                # a folder of RTL, such as an older copy
work=${COPY_EVERY_WORK:-$root/build/checks/copy_every}
seeds=${COPY_EVERY_SEEDS:-1 2 3 4 5 6}
frames=${COPY_EVERY_FRAMES:-160}
cpus=${COPY_EVERY_CPUS:-0}
limit=${COPY_EVERY_TIMEOUT:-1800}

fail() {
  echo "COPY_EVERY FAIL $*"
  exit 1
}

[ -n "$seeds" ] || fail "no seeds"
[ -d "$rtl" ] || fail "no RTL folder $rtl"
sources=$(ls "$rtl"/*.sv 2> /dev/null)
[ -n "$sources" ] || fail "no RTL in $rtl"
for tool in verilator taskset timeout; do
  command -v $tool > /dev/null || fail "no $tool"
done
mkdir -p "$work" || fail "cannot make $work"

# BUILD
# The macros and the clock gate cell come from model/. The kit's fakeram views OR a write into the
# old word, and its ICG view runs on the delayed signals of timing checks that Verilator drops.
models="$root/model/fakeram_256x64.sv $root/model/fakeram_256x128.sv $root/model/fakeram7_2048x39.sv
        $root/model/fakeram7_128x64.sv $root/model/ICGx1_ASAP7_75t_R.sv"
bench="$root/model/tenc_model_pkg.sv $root/tb/tenc_tb.sv"
binary=$work/obj/Vtenc_tb
stale=1
if [ -x "$binary" ] && [ "$(cat "$work/rtl_folder" 2> /dev/null)" = "$rtl" ]; then
  stale=0
  for file in $sources $models $bench; do
    [ "$file" -nt "$binary" ] && stale=1
  done
fi
if [ $stale -eq 1 ]; then
  rm -rf "$work/obj"
  echo "$rtl" > "$work/rtl_folder"
  timeout "$limit" taskset -c "$cpus" verilator --binary --timing -j 1 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tenc_tb --Mdir "$work/obj" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
    $models $sources $bench > "$work/build.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "Verilator build timed out after $limit s"
  [ $status -eq 0 ] && [ -x "$binary" ] || fail "Verilator build failed (see $work/build.log)"
fi

# RUNS
total_agreeing=0
total_lost=0
total_commands=0
result=0
for seed in $seeds; do
  log=$work/seed$seed.log
  timeout "$limit" taskset -c "$cpus" "$binary" +test=copy_every +seed=$seed +frames=$frames +period_ns=0.943 > "$log" 2>&1
  status=$?
  line=$(grep -E '^COPY_EVERY seed' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "seed $seed: no count ($(grep -m 1 '^ERROR' "$log" || echo "exit $status"), see $log)"
    result=1
    continue
  fi
  echo "${line#COPY_EVERY }"
  read -r agreeing lost commands <<< "$(echo "$line" | sed -E 's/.* ([0-9]+) agreeing band-stripes, ([0-9]+) lost \(([0-9]+) tile commands\).*/\1 \2 \3/')"
  total_agreeing=$((total_agreeing + agreeing))
  total_lost=$((total_lost + lost))
  total_commands=$((total_commands + commands))
  if ! grep -q '^BENCH PASS' "$log" && [ "$lost" -eq 0 ]; then
    echo "seed $seed: $(grep -m 1 '^ERROR' "$log" || echo "no verdict, exit $status")"
  fi
  grep -q '^BENCH PASS' "$log" || result=1
done

ratio=$(awk -v lost=$total_lost -v all=$total_agreeing 'BEGIN { printf "%.2e", (all > 0) ? lost / all : 0 }')
if [ $result -eq 0 ] && [ $total_lost -eq 0 ]; then
  echo "COPY_EVERY PASS seeds $seeds: $total_agreeing agreeing band-stripes, every one copied"
else
  echo "COPY_EVERY FAIL seeds $seeds: $total_lost of $total_agreeing agreeing band-stripes lost ($total_commands tile commands), ratio $ratio (see $work)"
  exit 1
fi
