#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/model"
threads=4
limit=300
failures=0
only=${1:-}

if ! command -v rumur >/dev/null 2>&1; then
  echo "run_models: rumur is not installed (Debian package rumur)" >&2
  exit 1
fi
if ! command -v gcc >/dev/null 2>&1; then
  echo "run_models: gcc is not installed" >&2
  exit 1
fi
mkdir -p "$out"

# Usage: check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern (grep -E) for the error that the run must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  case $name in
    *"$only"*) ;;
    *) return ;;
  esac
  local source="$out/$name.m"
  cp "$here/$model.m" "$source"

  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$source"; then
      echo "run_models: $name: no constant $key in $model.m" >&2
      failures=$((failures + 1))
      return
    fi
    sed -i "s/^\(  $key:\) [^;]*;/\1 $value;/" "$source"
  done

  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$out/$name.c" "$source" \
       > "$out/$name.gen" 2>&1; then
    echo "run_models: $name: rumur failed, see $out/$name.gen" >&2
    failures=$((failures + 1))
    return
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.cc" 2>&1; then
    echo "run_models: $name: compile failed, see $out/$name.cc" >&2
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$out/$name.log" | tail -1 | tr -dc '0-9')

  local verdict
  if [ "$status" -eq 124 ]; then
    verdict="TIMEOUT after ${limit} s"
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      verdict=ok
    else
      verdict="FAILED: $(grep -A2 'error trace for' "$out/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')"
    fi
  else
    if [ "$status" -ne 0 ] && grep -qE "$expect" "$out/$name.log"; then
      verdict="ok, fails as expected"
    else
      verdict="FAILED: expected an error matching \"$expect\""
    fi
  fi
  case $verdict in
    ok*) ;;
    *) failures=$((failures + 1)) ;;
  esac
  printf '%-40s %10s states %5d s  %s\n' "$name" "${states:-?}" "$seconds" "$verdict"
}

# COMMAND PROTOCOL
# Two sizes: replacement in a full set, and one frame running ahead of the lookups.
replacement=(KEYS=5 COLUMNS=1 OVERLAP=false FIFO_DEPTH=1 FRAME_NUMBERS=2 RESETS=1 FLUSHES=1)
ordering=(KEYS=2 COLUMNS=2 OVERLAP=true FIFO_DEPTH=1 FRAME_NUMBERS=4 RESETS=0 FLUSHES=0)

check protocol_replacement command_protocol pass "${replacement[@]}"
check protocol_ordering command_protocol pass "${ordering[@]}"

check protocol_flush_during_speculation command_protocol "CACHE_REF names an empty slot|mirror after" \
  "${replacement[@]}" FLUSH_WAITS_FOR_SPECULATION=false
check protocol_lookup_during_speculation command_protocol "CACHE_REF slot holds another tile|CACHE_REF names an empty slot|mirror after" \
  "${replacement[@]}" LOOKUPS_WAIT_FOR_SPECULATION=false
check protocol_discard_writes command_protocol "mirror after the queued commands equals the host cache" \
  "${replacement[@]}" DISCARD_WRITES_NOTHING=false
check protocol_no_fresh_frame command_protocol "COPY_RECT without a previous|tile never sent|client frame differs" \
  "${replacement[@]}" FRESH_AFTER_RESET=false
check protocol_no_flush_after_reset command_protocol "mirror after the queued commands|before the first CACHE_FLUSH" \
  "${replacement[@]}" FLUSH_COMMAND_AFTER_RESET=false
check protocol_early_speculation command_protocol "deadlock" \
  "${ordering[@]}" SPECULATE_AFTER_BAND_END=false
check protocol_copy_rect_crosses_frame_end command_protocol "COPY_RECT without a previous|tile never sent|client frame differs" \
  "${ordering[@]}" COPY_RECT_AFTER_FRAME_END=false

# LOOKUP PIPELINE
check pipeline lookup_pipeline pass

check pipeline_reads_any_cycle lookup_pipeline "overwritten before their write|read and write on one single-port" \
  READS_ON_EVEN_CYCLES=false
check pipeline_no_victim_compare lookup_pipeline "differs from the reference|held in one way" \
  VICTIM_COMPARE=false
check pipeline_victim_left_empty lookup_pipeline "differs from the reference|held in one way" \
  VICTIM_NOT_EMPTY=false
check pipeline_forward_on_set lookup_pipeline "differs from the reference|tables equal the reference" \
  FORWARD_ON_WORD=false
check pipeline_forward_after_flush lookup_pipeline "differs from the reference|tables equal the reference" \
  FORWARD_ONLY_IN_FLIGHT=false
check pipeline_forward_from_discard lookup_pipeline "differs from the reference|tables equal the reference" \
  DISCARD_LEAVES_NOTHING=false
check pipeline_start_during_speculation lookup_pipeline "overwritten before their write|differs from the reference|tables equal the reference" \
  WAIT_FOR_DECISION=false

# STREAM PACING
# The row-word gate and the tile-words-first order each keep s_prev within the free rule's
# margin on their own, so each passes alone and only dropping both fails.
check stream_pacing stream_pacing pass
check stream_no_row_gate stream_pacing pass ROW_GATE=false
check stream_rows_first stream_pacing pass TILE_WORDS_FIRST=false

check stream_no_pixel_hold stream_pacing "band row ends while the lookup of the row above still waits" \
  PIXEL_HOLD=false
check stream_no_compare_hold stream_pacing "compare without the stripe's previous tile words" \
  COMPARE_HOLD=false
check stream_clear_at_frame_start stream_pacing "lookup finds its frame's entries cleared" \
  CLEAR_AFTER_LAST_DECISION=false
check stream_release_at_compare stream_pacing "tile word written over held keys" \
  RELEASE_AFTER_KEY_READS=false
check stream_gate_below_lead stream_pacing "deadlock" \
  "GATE=LEAD - 1"
check stream_margin_short stream_pacing "row word freed while a lookup can still reach it" \
  "MARGIN=LEAD + GATE - 1"
check stream_rows_first_no_gate stream_pacing "row word freed while a lookup can still reach it" \
  TILE_WORDS_FIRST=false ROW_GATE=false
check stream_two_stripe_frames stream_pacing "insert takes entries that an earlier frame still looks up" \
  SMALL_STRIPES=2

if [ "$failures" -ne 0 ]; then
  echo "run_models: $failures run(s) failed" >&2
  exit 1
fi
echo "run_models: all runs as expected"
