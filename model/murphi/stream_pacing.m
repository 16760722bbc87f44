-- Pacing of s_prev against the pixel input, lookups, ping-pong and frame parity

-- One band and one tile word a stripe. Only the rows of a stripe are scaled (16 to 2), so
-- LEAD, SLACK and MARGIN keep their size in stripes.
const
  ROWS_PER_STRIPE: 2;         -- 16
  LEAD: 16;                   -- 128
  SLACK: 4;                   -- 32
  GATE: LEAD + SLACK;         -- 160
  MARGIN: LEAD + GATE;        -- 288, the free rule
  SMALL_STRIPES: 4;           -- 4, the minimum height
  LARGE_STRIPES: 19;          -- 135, cut to the least height where a lookup reaches MARGIN back

  -- Design rules. Each false value is a rejected alternative. ROW_GATE and
  -- TILE_WORDS_FIRST only fail together, because the ping-pong release alone keeps the row
  -- words within GATE.
  PIXEL_HOLD: true;
  COMPARE_HOLD: true;
  CLEAR_AFTER_LAST_DECISION: true;
  RELEASE_AFTER_KEY_READS: true;
  TILE_WORDS_FIRST: true;
  ROW_GATE: true;

  MAX_ROWS: LARGE_STRIPES * ROWS_PER_STRIPE;

type
  Frame: 0..2;                -- frame 0 is the one before: its last lookup and its queue
  Parity: 0..1;
  Buffer: 0..1;
  Row: 0..MAX_ROWS-1;
  Count: 0..MAX_ROWS;
  Reach: 0..MAX_ROWS+LEAD;
  Stripe: 0..LARGE_STRIPES-1;
  Stripes: 0..LARGE_STRIPES;

  Word: record
    tile: boolean;
    row: Row;                 -- row word
    stripe: Stripe;           -- tile word
  end;

  BufferState: enum { FREE, FILLED, COMPARED };

  PingPong: record
    state: BufferState;
    frame: Frame;             -- undefined while FREE
    stripe: Stripe;
  end;

  Held: record
    held: boolean;            -- held keys still to be read from the buffer
    decided: boolean;
    frame: Frame;
    stripe: Stripe;
  end;

var
  stripes: array [Frame] of Stripes;

  -- host stream
  stream_frame: 1..3;
  rows_in: array [Frame] of Count;
  tiles_in: array [Frame] of Stripes;

  -- scroll index, one flag per parity for all buckets
  owned: array [Parity] of boolean;
  owner: array [Parity] of Frame;
  cleared: array [Frame] of boolean;

  -- pixel input
  pixel_frame: 1..3;
  pixel_started: boolean;
  pixel_row: Row;

  -- lookups
  looked: array [Frame] of Count;
  last_decided: array [Frame] of boolean;
  waiting: boolean;
  waiting_frame: Frame;
  waiting_row: Row;

  -- ping-pong and tile queue
  buffer: array [Buffer] of PingPong;
  queue: array [Buffer] of Held;
  frame_end: array [Frame] of boolean;


-- GEOMETRY AND STREAM ORDER

function height(f: Frame): Count;
begin
  return stripes[f] * ROWS_PER_STRIPE;
end;

function least(a: Reach; b: Reach): Reach;
begin
  if a < b then return a; else return b; end;
end;

function parity(f: Frame): Parity;
begin
  return (f + 1) % 2;
end;

function lead_rows(f: Frame): Count;
begin
  return least(LEAD, height(f));
end;

-- Word k of frame f's s_prev sequence.
function word_at(f: Frame; k: 0..MAX_ROWS+LARGE_STRIPES): Word;
var w: Word;
var j: 0..MAX_ROWS+LARGE_STRIPES;
var grouped: 0..LARGE_STRIPES;
var s: Stripe;
var m: 0..ROWS_PER_STRIPE;
begin
  undefine w;
  w.tile := false;
  if k < lead_rows(f) then
    w.row := k;
    return w;
  end;

  j := k - lead_rows(f);
  if stripes[f] > LEAD / ROWS_PER_STRIPE then
    grouped := stripes[f] - LEAD / ROWS_PER_STRIPE;
  else
    grouped := 0;
  end;

  if j < grouped * (1 + ROWS_PER_STRIPE) then
    s := j / (1 + ROWS_PER_STRIPE);
    m := j % (1 + ROWS_PER_STRIPE);
    if TILE_WORDS_FIRST then
      if m = 0 then
        w.tile := true;
        w.stripe := s;
      else
        w.row := s * ROWS_PER_STRIPE + LEAD + m - 1;
      end;
    else
      if m = ROWS_PER_STRIPE then
        w.tile := true;
        w.stripe := s;
      else
        w.row := s * ROWS_PER_STRIPE + LEAD + m;
      end;
    end;
  else
    w.tile := true;
    w.stripe := grouped + j - grouped * (1 + ROWS_PER_STRIPE);
  end;
  return w;
end;

function pixels_started(f: Frame): boolean;
begin
  return pixel_frame > f | (pixel_frame = f & pixel_started);
end;

function lookups_left(f: Frame): boolean;
begin
  if f = 0 then
    return !last_decided[0];
  else
    return looked[f] < height(f);
  end;
end;

-- Lowest row that a lookup still to come can reach, up to LEAD rows above its own.
function lowest_reach(f: Frame): Count;
begin
  if looked[f] > LEAD then
    return looked[f] - LEAD;
  else
    return 0;
  end;
end;

function lookup_ready(): boolean;
var f: Frame;
begin
  f := waiting_frame;
  return f = 0 | rows_in[f] > least(waiting_row + LEAD, height(f) - 1);
end;


-- INDEX
-- A row word's entry counts as overwritten as soon as its slot is free, the worst case for
-- the lookups. Bucket capacity is left out.

-- Flags of frame f's parity are cleared once its last decision is sent and the next
-- frame's rows 0 to LEAD-1 are in. Flops, so this happens in the cycle that both hold.
procedure update_clears();
begin
  if CLEAR_AFTER_LAST_DECISION then
    for f: 0..1 do
      if !cleared[f] & last_decided[f] & rows_in[f+1] >= lead_rows(f+1) then
        if owned[parity(f)] & owner[parity(f)] = f then
          owned[parity(f)] := false;
          undefine owner[parity(f)];
        end;
        cleared[f] := true;
      end;
    end;
  end;
end;

procedure clear_at_frame_start(f: Frame);
begin
  if owned[parity(f)] & owner[parity(f)] = f then
    owned[parity(f)] := false;
    undefine owner[parity(f)];
  end;
  cleared[f] := true;
end;

-- A slot is free once its row lies more than MARGIN rows above the newest row word.
procedure insert(f: Frame; p: Row);
var q: Parity;
begin
  q := parity(f);
  if owned[q] & owner[q] != f then
    assert !lookups_left(owner[q]) "insert takes entries that an earlier frame still looks up";
    assert false "insert finds the flags of an earlier frame still set";
  end;
  owned[q] := true;
  owner[q] := f;
  if lookups_left(f) then
    assert p <= lowest_reach(f) + MARGIN "row word freed while a lookup can still reach it";
  end;
  rows_in[f] := rows_in[f] + 1;
end;


-- PING-PONG AND QUEUE

procedure release(b: Buffer);
begin
  buffer[b].state := FREE;
  undefine buffer[b].frame;
  undefine buffer[b].stripe;
end;

function tile_words_in(f: Frame; s: Stripe): boolean;
var b: Buffer;
begin
  b := s % 2;
  return buffer[b].state = FILLED & buffer[b].frame = f & buffer[b].stripe = s;
end;

procedure compare(f: Frame; s: Stripe; held: boolean);
var b: Buffer;
begin
  b := s % 2;
  assert tile_words_in(f, s) "compare without the stripe's previous tile words";
  buffer[b].state := COMPARED;
  if held then
    assert !queue[b].held "queue entry of the buffer still in use";
    queue[b].held := true;
    queue[b].decided := false;
    queue[b].frame := f;
    queue[b].stripe := s;
  end;
  if !held | !RELEASE_AFTER_KEY_READS then
    release(b);
  end;
end;

procedure decide(f: Frame; s: Stripe);
begin
  for b: Buffer do
    if queue[b].held & queue[b].frame = f & queue[b].stripe = s then
      queue[b].decided := true;
    end;
  end;
end;


-- Frame 0 has passed its pixels and its last row's lookup waits. Its last stripe was in
-- buffer last, and the stripe before it, decided, holds keys in the other buffer. Parity 0
-- is empty. Frames 1 and 2 each have a small or a large display.
ruleset large1: boolean; large2: boolean; last: Buffer; last_held: boolean do
  startstate "frame 0 ends"
  begin
    stripes[0] := 0;
    if large1 then stripes[1] := LARGE_STRIPES; else stripes[1] := SMALL_STRIPES; end;
    if large2 then stripes[2] := LARGE_STRIPES; else stripes[2] := SMALL_STRIPES; end;

    stream_frame := 1;
    for f: Frame do
      rows_in[f] := 0;
      tiles_in[f] := 0;
      looked[f] := 0;
      last_decided[f] := false;
      frame_end[f] := false;
      cleared[f] := false;
    end;

    owned[0] := false;
    undefine owner[0];
    owned[1] := true;
    owner[1] := 0;

    pixel_frame := 1;
    pixel_started := false;
    pixel_row := 0;

    waiting := true;
    waiting_frame := 0;
    waiting_row := 0;

    for b: Buffer do
      if b = last & !last_held then
        release(b);
        queue[b].held := false;
        undefine queue[b].decided;
        undefine queue[b].frame;
        undefine queue[b].stripe;
      else
        buffer[b].state := COMPARED;
        buffer[b].frame := 0;
        buffer[b].stripe := b;
        queue[b].held := true;
        queue[b].decided := (b != last);
        queue[b].frame := 0;
        queue[b].stripe := b;
      end;
    end;
  end;
end;


-- HOST STREAM
-- The host offers the next word of its sequence at any time. The block takes it when the
-- gates allow.

function word_allowed(f: Frame; w: Word): boolean;
begin
  if !pixels_started(f) & (w.tile | w.row >= LEAD) then
    return false;
  end;
  if w.tile then
    return buffer[w.stripe % 2].state = FREE;
  end;
  return (!ROW_GATE | w.row <= looked[f] + GATE)
         & (w.row < LEAD | cleared[f-1]);
end;

function next_word(f: Frame): Word;
begin
  return word_at(f, rows_in[f] + tiles_in[f]);
end;

rule "s_prev word"
  stream_frame <= 2 & word_allowed(stream_frame, next_word(stream_frame))
==>
var f: Frame;
var w: Word;
var b: Buffer;
begin
  f := stream_frame;
  w := next_word(f);
  if w.tile then
    b := w.stripe % 2;
    assert !queue[b].held "tile word written over held keys still to be read";
    buffer[b].state := FILLED;
    buffer[b].frame := f;
    buffer[b].stripe := w.stripe;
    tiles_in[f] := tiles_in[f] + 1;
  else
    assert w.row = rows_in[f] "row words out of order";
    insert(f, w.row);
  end;
  if rows_in[f] = height(f) & tiles_in[f] = stripes[f] then
    stream_frame := stream_frame + 1;
  end;
  update_clears();
end;


-- PIXEL INPUT

rule "frame start"
  pixel_frame <= 2 & !pixel_started
==>
begin
  pixel_started := true;
  pixel_row := 0;
  if !CLEAR_AFTER_LAST_DECISION then
    clear_at_frame_start(pixel_frame - 1);
  end;
end;

-- The last beat of a band row. A lookup that is ready completes within the row, so a row
-- ends only after it. On a stripe's last row the tiles are compared and held or not.
ruleset held: boolean do
  rule "band row ends"
    pixel_frame <= 2 & pixel_started
    & (!held | pixel_row % ROWS_PER_STRIPE = ROWS_PER_STRIPE - 1)
    & !(waiting & lookup_ready())
    & (!PIXEL_HOLD
       | rows_in[pixel_frame] > least(pixel_row + LEAD, height(pixel_frame) - 1))
    & (!COMPARE_HOLD
       | pixel_row % ROWS_PER_STRIPE != ROWS_PER_STRIPE - 1
       | tile_words_in(pixel_frame, pixel_row / ROWS_PER_STRIPE))
  ==>
  var f: Frame;
  var y: Row;
  begin
    f := pixel_frame;
    y := pixel_row;
    assert !waiting "band row ends while the lookup of the row above still waits";

    if y % ROWS_PER_STRIPE = ROWS_PER_STRIPE - 1 then
      compare(f, y / ROWS_PER_STRIPE, held);
    end;

    waiting := true;
    waiting_frame := f;
    waiting_row := y;

    if y = height(f) - 1 then
      pixel_frame := pixel_frame + 1;
      pixel_started := false;
      pixel_row := 0;
    else
      pixel_row := y + 1;
    end;
  end;
end;


-- SCROLL DETECTOR
-- The lookup of row y waits for the row word of min(y + LEAD, H - 1). A stripe's last row
-- gives its decision.

rule "lookup"
  waiting & lookup_ready()
==>
var f: Frame;
var y: Row;
begin
  f := waiting_frame;
  y := waiting_row;
  assert owned[parity(f)] & owner[parity(f)] = f "lookup finds its frame's entries cleared";

  if f = 0 then
    for b: Buffer do
      if queue[b].held & queue[b].frame = 0 then
        queue[b].decided := true;
      end;
    end;
    last_decided[0] := true;
  else
    assert rows_in[f] - 1 <= lowest_reach(f) + MARGIN "lookup finds a row of its reach freed";
    looked[f] := y + 1;
    if y % ROWS_PER_STRIPE = ROWS_PER_STRIPE - 1 then
      decide(f, y / ROWS_PER_STRIPE);
    end;
    if y = height(f) - 1 then
      last_decided[f] := true;
    end;
  end;

  waiting := false;
  undefine waiting_frame;
  undefine waiting_row;
  update_clears();
end;


-- TILE QUEUE
-- Copy-rects and lookups of a frame wait for the FRAME_END before it, and m_cmd may hold
-- them back for any time. The last held key read, or the drop, releases the buffer.

ruleset b: Buffer do
  rule "held keys leave"
    queue[b].held & queue[b].decided
    & (queue[b].frame = 0 | frame_end[queue[b].frame - 1])
  ==>
  begin
    if buffer[b].state = COMPARED then
      release(b);
    end;
    queue[b].held := false;
    undefine queue[b].decided;
    undefine queue[b].frame;
    undefine queue[b].stripe;
  end;
end;

ruleset f: Frame do
  rule "frame end"
    !frame_end[f] & last_decided[f] & (f = 0 | frame_end[f-1])
    & !(exists b: Buffer do queue[b].held & queue[b].frame = f end)
  ==>
  begin
    frame_end[f] := true;
  end;
end;

rule "run complete"
  frame_end[2] & stream_frame = 3
==>
begin
end;

