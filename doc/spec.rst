Kokomo-TENC tile encoder specification
======================================

The tile encoder takes captured desktop pixels, cuts them into 16x16 tiles and tells a
downstream codec what changed. It sends commands only. A scrolled band-stripe becomes a
copy-rect, a tile that the client already holds becomes a cache reference, and any other
changed tile becomes a new-tile command naming the client slot that will hold it. The codec
fetches and codes the new tiles itself.

The block is closed as one flat level, ``tenc`` (top module ``tenc``), on ASAP7 with M8 and M9
removed. It serves one client with up to four 3840x2160 displays. We keep it flat because
the plan's 50,000 cells and 16 macros were expected to run to GDS in under two hours on eight
threads, and a partition would only add abstracts and budget splits. At 8 scroll candidates
the placed design is smaller still (Size). The whole IR-drop limit therefore belongs to this
level.

What is seen at the ports and registers is specified in the interface specification. This
document covers the design behind it.

Geometry
--------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - value
   * - pixel
     - 32 bits, four a beat, raster order, pixel 0 (leftmost) in bits [31:0]
   * - display
     - up to four, each up to 3840 x 2160, frames sent whole, display number on ``s_pix_tdest``
   * - width, height
     - width a multiple of 64 from 64 to 3840 pixels, height a multiple of 16 from 64 to 2160 rows
   * - tile
     - 16 x 16 pixels, so a tile-row segment is four beats
   * - stripe
     - 16 pixel rows, 240 tiles at 3840 wide, 135 stripes a frame at 2160 rows
   * - band
     - 1024 pixels (256 beats), four bands at 3840 wide, the last one 768 pixels wide
   * - band-stripe
     - one band by one stripe, up to 64 tiles

Positions are counted inside the block. In row y the beats are x = 0 to W/4-1. The tile
column is tx = x/4 (0 to 239), the stripe is sy = y/16 (0 to 134) and the band is
b = tx/64 (0 to 3). A tile-row segment is beats 4tx to 4tx+3 of one row, and a band row is
the band's beats of one row.

Throughput follows from the pixel path. At four pixels a cycle and 1.06 GHz the block takes
4.24 Gpixel/s, twice the rate of the four displays. On the last row of a stripe a tile
completes every four beats, so the block makes one tile decision every four cycles at most.
The cache accepts a lookup every second cycle, twice that need. The planned stalls are at
frame starts, where a frame may wait for the rest of the previous frame's first rows, as a
64 x 2160 frame does after another 64-wide frame. Their measured figures are in section
Throughput at a frame start (Scroll detector).

Units and data flow
-------------------

Pixels enter on the west, hashes pass on the north, commands leave on the east and the
registers sit on the south.

.. list-table::
   :header-rows: 1
   :widths: 20 20 24 36

   * - unit
     - module
     - macros
     - job
   * - pixel input
     - ``tenc_pixel_in``
     -
     - handshake, frame sync, geometry sampling, position counters, frame counters
   * - hasher
     - ``tenc_hasher``
     - 1 x 256x64 (tile accumulator)
     - CRC-64 of each segment folded into the tile's running value, CRC-32C of each band row, dirty flags
   * - previous-frame compare
     - ``tenc_prev_compare``
     - 2 x 256x64 (ping-pong)
     - prefetch of last frame's hashes from ``s_prev``, compare, ``m_hash`` out
   * - scroll detector
     - ``tenc_scroll``
     - 8 x 256x128 (row index)
     - index of last frame's rows from ``s_prev``, offset votes, copy-rect decision
   * - tile queue
     - ``tenc_tile_queue``
     -
     - holds changed tiles by band-stripe until the decision, schedules lookups
   * - tile cache
     - ``tenc_tile_cache``
     - 4 x 2048x39 (tags), 1 x 128x64 (PLRU)
     - 4-way, 2048-set index of 50-bit keys, hit or replace
   * - command formatter
     - ``tenc_cmd_format``
     -
     - merges command sources in order, 16-deep FIFO, ``m_cmd``
   * - registers
     - ``tenc_regs``
     -
     - AXI4-Lite slave on the register clock, counters and error flags on the core clock
   * - clock and reset
     - ``tenc_clock_reset``
     -
     - register clock divider, reset synchronizers, test-mode controls

Size
~~~~

The plan estimated each unit before any RTL existed. The trial synthesis below replaces those
estimates. It is a synthesis of the RTL at 97a8ad0 with 8 candidates that keeps the units as
modules (``make synth-units``, flow variant ``units``), so every unit is counted on its own.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - unit
     - estimate
     - cells
     - flops
     - clock gates
   * - pixel input
     - 2,000
     - 1,636
     - 406
     - 1
   * - hasher
     - 10,000
     - 7,333
     - 731
     - 7
   * - previous-frame compare
     - 3,000
     - 4,203
     - 1,633
     - 25
   * - scroll detector
     - 14,000
     - 9,348
     - 1,458
     - 76
   * - tile queue
     - 2,000
     - 5,956
     - 1,465
     - 29
   * - tile cache
     - 5,000
     - 1,839
     - 374
     - 8
   * - command formatter
     - 4,000
     - 2,060
     - 880
     - 17
   * - registers
     - 4,000
     - 1,828
     - 324
     - 1
   * - clock and reset
     - 300
     - 35
     - 11
     - 1
   * - top level
     -
     - 33
     - 2
     - 0
   * - total
     - about 44,000
     - 34,271
     - 7,284
     - 165

No cell is SLVT after synthesis (0%), because mapping leaves SLVT to timing repair. The flat
synthesis that the flow uses gives 33,518 cells for the RTL at cd7d3df, of which the standard
cells take 4,619 um2 before scan (5b337e5). Placed on the outline below, the design has 33,521
cells and 7,231 flops (run 004_candidates_c8).

Register arrays (the FIFOs' store words, the vote's slot masks) are mapped to one flop word per
index before generic synthesis, as the sign-off register comparison reads the RTL, so every
flop keeps its RTL name. Left to the generic memory passes, the words were merged and
renumbered and the comparison paired 688 registers with the wrong RTL bits (runs 009 and 010).
With the words mapped first, the flat synthesis gives 34,105 cells and 7,227 flops, of the same
area to three figures in the synthesis report, at 7500dc3.

The one sizing parameter is ``SCROLL_CANDIDATES`` (4, 8, 12 or 16). Pixel throughput does not
depend on it, only the number of distinct scroll offsets that a band can follow. Nothing else is
padded or trimmed for size.

The figures above are for the first scroll index. The size and the outline are measured and
derived again from the first synthesis after the index change (IX-9). The second version of the
window index synthesized to 117,110 cells at 8 candidates, more than twice the block's budget,
and was replaced by the third (Scroll detector). Its estimate, at 8 candidates, with 0.29 um2
a flop and about 0.1 um2 a mapped gate as calibrated on the first synthesis:

.. list-table::
   :header-rows: 1
   :widths: 52 14 16 18

   * - structure
     - flops
     - cells
     - um2
   * - written flags, two 256-to-1 reads
     - 512
     - 1,330
     - 230
   * - stage A (16 matches, 32 subtracts), entry and c_0 registers
     - 528
     - 3,450
     - 445
   * - coverage array, row-m join, compaction of 16 to 8
     - 0
     - 5,700
     - 570
   * - slots, decision, uniform choices, F-hit bits (V3-5)
     - 426
     - 2,560
     - 340
   * - band state, crowded CRCs (V3-4), F of both parities
     - 636
     - 1,750
     - 310
   * - insert engine, free test, write data, side-word writes
     - 154
     - 3,180
     - 350
   * - bank address, lookup pipeline, pacing, preload, fresh rule
     - 320
     - 3,800
     - 440
   * - total
     - 2,576
     - 21,770
     - about 2,690

The estimate carries about 15%, from 2,290 to 3,090 um2, against the 2,800 um2 that the block's
6,700 um2 of standard cells leave the detector. Each candidate costs about 60 um2. The decision
at RTL freeze rests on measured synthesis, not on this table (V3-5).

The third version's RTL measures as follows (``make synth`` and ``make synth-units``, standard
cells only; the flat rows give the report's chip area less the macros' 27,252 um2, as the
floorplan counts them, and the unit rows the units' own cells):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis
     - cells
     - flops
     - um2
   * - flat, 8 candidates
     - 60,694
     - 8,617
     - 7,620
   * - flat, 8 candidates, before the timing restructure
     - 58,627
     - 8,486
     - 7,390
   * - flat, 16 candidates, before the timing restructure
     - 63,852
     - 8,842
     - 7,995
   * - units kept, 8 candidates, before the timing restructure: scroll detector
     - 33,866
     - 2,636
     - 3,979
   * - units kept, 8 candidates, before the timing restructure: the other units
     - 26,315
     - 5,938
     - 3,985

The other units match their share of the budget, and the whole overrun lies in the detector,
3,979 um2 against its 2,800 (42% over), and 48% over the estimate above. Its largest parts are the coverage array
(about 20% of the vote's gates), the row-m join (15%), the clamp units of both uniform choices
(15%) and stage A's subtractors (10%). Timing fixes for stage A, the nearest-choice chain, the
slot compaction and the crowd count gave back about 170 um2 of the savings made in the RTL. The
flops come to 2,636 against 2,576 estimated, with a height per parity for the free rule and the
lookup event registers beyond the table. Closing the rest needs a change of scheme, not of RTL
(Open points). Its first placement missed setup by 434.9 ps, and the restructure that followed
(registered written-flag reads, port choice and row-m compaction a cycle later, the uniform
choice on registered keys) cost 230 um2 (run 017).

``SCROLL_CANDIDATES`` is 8. The plan set it at trial synthesis to come nearest 50,000 placed
cells, and the first trial gave 34,920 cells at 8 and 45,778 at 16 (f6f787c), so it was set to
16. At 16 the placed design had 42,503 cells, and 48,650 after the clock tree and hold repair
(runs 001_outline_c16 and 003_chain_order). The latency run then found that a band-stripe's
first command left 11 to 12 cycles after its last beat at 16 candidates, against the limit of
10 (run 004_candidates_c8). The latency limit comes first, so we went back to 8 (cd7d3df),
where the latency run gives exactly 10. The block is therefore well below the planned 50,000
placed cells, and every outline and power figure in this specification is for 8 candidates.

With the third index the decision's latency no longer depends on the candidates: the latency
run gives 9 cycles at 8 and at 16. The size now binds instead. At 8 the flat synthesis already
takes 7,620 um2 of the 6,707 um2 that the die ceiling leaves the standard cells at 52%, and 16
added another 605 um2 before the timing restructure, so ``SCROLL_CANDIDATES`` stays at 8. The planned 50,000 placed cells no
longer describe the block: it synthesizes to 60,694 cells at 8, before scan, the tree and hold
buffers, and its placement has 65,597 cells before the clock tree (run 017).

Pixel input
~~~~~~~~~~~

The pixel input registers every beat once and hands one beat a cycle to the hasher with its
position. It samples a display's width, height and enable, and ``CTRL.enable``, at the
display's start-of-frame beat and holds them for that frame.

- A frame whose display is disabled, or whose geometry is out of range, is taken and dropped
  up to the next start-of-frame beat. It gives no hashes and no commands and is counted in
  ``ERR_FRAME``. A frame that arrives while ``CTRL.enable`` is 0 is dropped the same way
  without an error.
- While the block waits for a frame start, beats without ``tuser[0]`` are taken and dropped
  and counted in ``ERR_SYNC``. A ``tuser[0]`` in mid-frame is ignored and counted in
  ``ERR_SYNC``. A ``tlast`` that disagrees with the geometry is counted in ``ERR_SYNC`` and
  otherwise ignored.
- ``FRAME[d]`` (16 bits) counts the accepted frames of display d. It is 0 after a core reset
  and steps when the last beat of an accepted frame is taken.
- A tile is dirty when ``tuser[1]`` is set on any of its 64 beats.
- The pixel input stalls (``s_pix_tready`` low) while any unit raises its hold flag. Each
  unit raises its flag while it has fewer than eight free beat slots, which covers every beat
  already in flight.

Hashes
~~~~~~

- Tile hash: CRC-64 with the ECMA-182 polynomial 0x42F0E1EBA9EA3693, initial value all ones,
  no reflection, no final XOR, over the tile's 16 segments in row order. A segment is its four
  beats in order, and each beat is the 128-bit ``tdata`` fed most significant bit first. The
  running value of a tile after row r is the CRC state, and the next segment continues from
  it.
- Band row CRC: CRC-32C with polynomial 0x1EDC6F41, initial value all ones, no reflection, no
  final XOR, over the band row's beats, each fed most significant bit first. It leaves on
  ``m_hash`` in the band row's row word.

The accumulator holds one running value per tile column. It is read at a segment's first beat
and written at its last, so its port carries two accesses in four cycles. On the stripe's last
row the folded value is the tile hash.

Previous-frame compare and the hash streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two kinds of words leave on ``m_hash`` through a 16-word FIFO: a tile word for each tile (its
CRC-64) and a row word for each band row (its CRC-32C with the row and band). They leave in the
order in which the beats complete them, with ``tdest`` = display and ``tuser[0]`` on the
frame's first word, row 0 band 0's row word. When the FIFO is full the pixel input stalls. The
host keeps the words of each display's latest accepted frame, split by kind, and returns them
on ``s_prev`` for the display's next accepted frame in another order: the row words of rows 0
to 127 first, then each stripe's tile words followed by the row words 128 rows below that
stripe. The formats and both orders are in the interface specification (section Hashes).
Dropped pixel frames take nothing from ``s_prev`` and give nothing on ``m_hash``.

The prefetcher reads ``s_prev`` in that order. Tile words go to the ping-pong buffer of their
stripe, and row words go to the scroll detector, which paces them (Scroll detector).

- Stripe s uses ping-pong buffer s mod 2. Its tile words are written once the queue has
  released the stripe that used the buffer before, and the prefetch of stripe s + 1 runs while
  stripe s passes.
- The row words of rows 16s + 128 to 16s + 143 come after stripe s's tile words, and the lookup
  of row 16s + 1 needs row 16s + 129. A stripe's tile words must therefore be in before the
  lookup of its second row, which is earlier than the compare needs them. If they are late, the
  detector's hold stalls the pixel input.
- The compare raises its own hold flag when a stripe starts its last row before the ping-pong
  buffer that it writes has been released, and in a stripe that is not fresh also before the
  stripe's tile words are in. It waits for the release in every stripe, fresh or not, because
  the compare writes the stripe's hashes over the keys of stripe s - 2, which the queue may not
  have read yet (V3-3). Before, only the wait for the tile words kept this order, and the words
  of a fresh stripe no longer wait for anything. In a fresh 1024 x 2160 frame with
  ``m_cmd_tready`` low from row 16(s - 1) to past row 16s + 15, stripe s would otherwise write
  its 64 hashes over stripe s - 2's held keys, and later ``CACHE_REF`` commands would name slots
  that the client had filled with other pixels.
- For each tile, changed = (hash differs from the previous hash) or the tile's stripe is fresh,
  and the tile is held when it is changed and dirty. The compare writes the tile hash over the
  previous hash that it has just consumed, and the queue later reads its lookup keys there.
- Each ping-pong macro serves the compare's read and write first, then the queue's key reads,
  then the prefetch writes.

A frame's ``s_prev`` words are W/16 x H/16 tile words and H x B row words of the frame's own
geometry, where B is its number of bands. The prefetcher knows for every position which word
is due (its kind, and for a row word its row and band) and checks each word against it:

- At a pixel frame start (or at the preload, Scroll detector) it waits for a word with
  ``tuser[0]`` = 1. Words before it are dropped and set ``ERR_PREV``. If that word's ``tdest``
  differs from the pixel frame's display, the frame is fresh and sets ``ERR_PREV``.
- In a frame that is not fresh from its start, a word fails its check when its ``tdest`` is not
  the display, its kind is not the one due (a row word where a tile word is due, or the
  reverse), or a row word's row or band is not the one due. Bits [63:46] of a row word are not
  checked.
- The first word that fails, at position P of the frame's sequence, sets ``ERR_PREV``. From P
  on nothing is checked or inserted, and the words are taken by position up to the frame's
  count. A stripe whose tile words do not all lie before P is fresh, and a band-stripe that
  needs a row word at or after P (its band's rows up to min(16s + 143, H - 1)) gets no
  copy-rect. Stripes and band-stripes before that are decided as usual, because they use only
  words that passed.
- A word with ``tuser[0]`` = 1 where a later word of the frame is due is not taken. It ends the
  frame's words, counts as the first failing word at its position, and starts the next frame.
  The remaining stripes' prefetches complete without words, as fresh stripes. A host that sends
  a frame short therefore never makes the block take the next frame's words.
- In a frame that is fresh from its start (first frame of a display after a core reset,
  geometry change, or ``tdest`` mismatch) only the kind of each word and ``tuser[0]`` are
  checked, and a wrong kind sets ``ERR_PREV`` and nothing else. Row and band fields are not
  checked there (IX-8).

A lost or extra word shows up at the next row word that is due, because a tile word then
stands in its place or the row or band is wrong. The last eight stripes have no row words after
their tile words, so a fault there shows up only at the next frame's ``tuser[0]`` word, and the
tiles compared before that point may have used shifted hashes, as in the first design. A wrong
value in a word of the right kind and place cannot be seen.

Fresh frames
~~~~~~~~~~~~

A frame is fresh from its start when it is its display's first accepted frame after a core
reset, when its geometry differs from its display's previous accepted frame, or when the first
``s_prev`` word of the frame names another display. A stripe is fresh when its frame is, or
when its ``s_prev`` tile words do not all come before the frame's first failing word
(Previous-frame compare and the hash streams). In a fresh stripe every tile is treated as
changed and dirty and no copy-rect is issued, and in a fresh frame that holds for every stripe.
The client then receives every tile of it, whatever part of an aborted frame it holds. The
scroll index's flags are cleared and the cache flushed after a core reset (Resets), so no index
entry and no cache slot survives from before it.

A fresh frame waits for ``s_prev`` at one point only. Its words are taken as offered, up to one
a cycle, and only their kinds are checked. The detector makes no lookups and raises no hold, and
the compare does not wait for tile words, only for its buffer's release (V3-3). The same holds
for the words and stripes after a frame's first failing word. The second version held the pixels
of a fresh frame for row words that it never used, and on its RTL the workload run measured
3.985 pixels a cycle against 4.000.

The one wait is at the frame's end, and it holds for every frame. The compare stops the pixel
input from row 14 of the last stripe until the frame's first ``s_prev`` word has come in, so
that the next frame's words are never taken for this one. A bench variant, not kept, that
withheld a fresh 256 x 64 frame's words saw the pixels stop at its beat 3,972. The workload run
still measures 4.000 pixels a cycle.

Scroll detector
~~~~~~~~~~~~~~~

The detector looks for band-stripes whose 16 rows all stand, in the same order, in the
display's previous frame at one row offset o from -128 to 128 (not 0), and sends a copy-rect for
each of them. It compares band-row CRC-32C values only. Last frame's values come back from the
host on ``s_prev`` as row words, running ahead of the row in progress, so the index only has to
hold last frame's rows near the current row, for the four bands of the frame in progress.
Frames are sent whole, one display at a time, so the index never keeps a row across more than
one frame boundary.

The first design kept a hashed index per display and band, filled from the current frame's
rows for use in the display's next frame, with 512 entries for up to 2,160 rows. On tall
displays no entry of the previous frame lived long enough to be found: the scroll run found 9
of 27 scrolled band-stripes at 256 rows and 0 of 62 at 1,024 rows (449d569), which is design
review findings RV-1 and RV-2. Eight 256x128 macros (262,144 bits) cannot hold a frame of row
positions for 16 display-bands, so the rows now come back from the host and the index holds
only a window of them.

The second version of this window index took in the review findings IX-1 to IX-9 and met the
function, but it synthesized to 117,110 cells at 8 candidates (16,001 flops). Most of that was
state its rules forced into flops: the background rings and their 512-to-1 reads, the initial
lists, the held words, the background CRC of every display and the 1,024-bit bucket register.
The version below keeps its vote rules. It stores background rows as runs in a bucket of their
own, keeps each display's background CRC in macro words, and shares one set of stages across the
bands. It takes in the review findings V3-1 to V3-6 as well (Design review).

Index
^^^^^

The eight 256x128 macros form one bank with one shared address and an enable and write enable
for each macro. The address is {band[1:0], index[5:0]}, so each band of the frame in progress
owns 64 addresses:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - index
     - contents
   * - 0 to 59
     - hashed buckets. A row of CRC c goes to bucket floor(c[11:0] x 60 / 4096). Each holds 16
       entries of either frame parity.
   * - 60 to 62
     - the band's background bucket, 48 background runs of either parity in the entry format
       below
   * - 63
     - side words. Macro k (k < 4) holds in bits [31:0] the background CRC for the next frame of
       display b (the address's band field), band k. Macros 4 to 7 are spare at this index.

Slot k of an address lies in macro k/2, in bits [63:0] for even k and [127:64] for odd k. Every
entry has this format:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - entry field
   * - [63]
     - valid
   * - [62:31]
     - CRC-32C of the rows (all 32 bits)
   * - [30:19]
     - start row a
   * - [18:7]
     - end row, the run's last row
   * - [6]
     - frame parity
   * - [5:1]
     - background rows directly above row a, 0 to 16 (16 for 16 or more)
   * - [0]
     - the row directly below the run is a background row

An entry covers last frame's rows a to end of its band, which all have its CRC. Consecutive
equal row words of a band form one run and take one entry. A background run is an entry whose
CRC is the band's background CRC F. It sits in the background bucket and matches like any other
entry. The end row replaced the length of the second version, so the read stage needs no adders.

The index is read and rewritten in place. An insert builds its write from the word it has just
read, and relies on the macro holding its read data until its next access. The wrapper gates
the macro clock with the enable, so this holds (Memories).

State in flops
^^^^^^^^^^^^^^

Only state that the macros cannot serve is kept in flops:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - item
     - bits at 8 candidates
     - why it is not in a macro
   * - written flags, one set of 256 per parity
     - 512
     - a flag must arrive with its bucket, while all eight macros read the bucket
   * - slots, 4 bands x ``SCROLL_CANDIDATES`` x {offset, alive}
     - 320
     - only "all 16 rows hit" is ever read of a mask, so one alive bit replaces it
   * - per band: previous row CRC (it is c_0 in the initial run), m and the initial-run flag,
       the tracker's run and best lengths, the open run (address, slot, kind, valid) and the
       background count
     - 324
     - read or written at every row event of the band
   * - per band: crowded CRC and its valid bit (V3-4)
     - 132
     - set by inserts, written to a side word once a frame
   * - per band: F-hit bit of each slot, the uniform choice (offset and found) and a done bit
       (V3-5)
     - 76
     - the precompute ends long before the band's next row at 3840 wide, while three other
       bands use the stages
   * - background CRC F of both frame parities, 2 x 4 x 32
     - 256
     - every row event compares its CRC with F of the frame in progress and every insert with F
       of the frame being filled, and the bands interleave in both
   * - height of each parity's frame, 2 x 12
     - 24
     - the free test of the other parity's entries (Inserts)
   * - entry register (16 x {match, lo, hi, background above >= m, bit [0]}) and c_0 register
       (16 x {hi + 1, long enough, bit [0]})
     - 528
     - stage outputs
   * - known-display bits and the geometry of each display
     - 68
     - the fresh rule and the preload check

Against the second version this removes the rings (4,096 flops), the initial lists (1,184),
the held words (256), the background CRC per display (512), the 1,024-bit bucket register and
15 of the 16 mask bits of every slot.

Inserts
^^^^^^^

Each row word (row p, band b, CRC c) of the frame being filled goes into the index in that
frame's parity, with F the background CRC of that frame and band. The bank does an insert as a
pair: a read at cycle t, no access at t + 1, and at t + 2 the write of the word it read with one
entry changed. The entry's half comes from the insert and the other half from the held read
data. Pairs to one address follow each other in order, so no forwarding is needed.

- c is not F: the pair reads bucket(c). If the band's open run is an index run in this bucket
  and its held entry has CRC c in all 32 bits and ends at row p - 1, the write sets its end to p
  (extension). Otherwise the write puts {1, c, p, p, parity, background count, 0} into the
  lowest free slot. One pair.
- c = F and the open run is a background run whose held entry ends at p - 1: one pair on its
  address sets its end to p.
- c = F otherwise: if the open run is an index run whose held entry ends at p - 1, one pair sets
  its bit [0]. The engine then reads addresses 60, 61 and 62 in turn, a pair each, until it
  finds a free slot, and writes {1, F, p, p, parity, background count, 0} there. Two to four
  pairs.
- The background count steps on every row word with c = F, up to 16, and clears on every other
  row word once that word's entry has taken it.
- After a kept row the open run is that row's entry. A row that is not kept, a failing word and a
  frame start clear it (V3-6). Without this, a run X ending at p - 2, a row p - 1 that found no
  slot and a background row p set X's bit [0], and a later band-stripe starting with X and then
  background rows copied row p - 1 onto a background row. The end check on the held word makes
  the rule hold whatever the open-run flops say.

A slot is free when its entry is not valid, when the flag of the entry's parity is 0 at this
address, or when no lookup still to come can reach it:

- an entry of the frame being filled is free when end < p - 289
- an entry of the other parity is free when end < H' - 162, where H' is the height of that
  parity's frame. Such entries are live only while rows 0 to 127 of the next frame go in.

When no slot is free the row is not kept, and the next equal row starts a new entry if a slot
has come free by then.

The first write of a parity to an address, which finds that parity's flag at 0, writes all
eight words: the new entry in its slot, the other parity's entries whose flag is set in their
slots, and zero in every other slot. It then sets the flag. This holds for the hashed and the
background bucket alike. Without it, words written in an earlier frame, or never written since
power-up, would read as current once the flag is set (IX-1).

We drop the new row rather than evict an older entry because a lookup may still need the
older one, and whether that lookup came before or after the insert depends on stream timing.
With the rule above no insert ever removes an entry that a pending lookup can use, so the
decisions follow from the two frames' rows alone and the testbench can predict each one.

Window
^^^^^^

Two rules pace the row words against the lookups of each band:

- A row word of row p is taken from ``s_prev`` only while p <= y_L + 160, where y_L is the
  band's next row to be looked up. Otherwise ``s_prev`` waits.
- The detector raises its hold flag, so that the pixel input stalls, while the band row due next
  is within eight beats of its end, is not row 0 of its band-stripe, and lacks the row word of
  row min(y + 128, H - 1) of its band (IX-2, IX-3). Row 0 makes no bank read, so it is not held
  (V3-2). Once the row word is in, the hold stays up until the band's background precompute
  that the word made ready has been granted (V3-1).

A lookup of row y reaches last frame's rows from y - 128 on, and the row-m rule reaches the
end of row 0's run one row further up, at y_m - 129 for o = -128. Rows are taken up to
y_L + 160, so an entry that ends at row p - 289 or later may still be needed, and none that
ends earlier. This is IX-7's margin taken from the inserted row, which makes it independent of
timing. The second version used 288, which can free the c_0 run that row m joins at o = -128
when ``s_prev`` runs the full 160 rows ahead.

For the other parity the margin follows from the preload rule (Frame start). A preload starts
only after the frame in progress has passed its row H' - 33, so that frame's lookups still to
come are of rows H' - 33 on and reach rows from H' - 162. During the frame's own start, without
a preload, only the last lookup of the frame before may be pending.

Every row up to min(y + 128, H - 1) is in before the lookup of row y, and the inserts beyond it
that may come before the lookup only take free slots, or extend or mark runs beyond its reach,
so they never change its outcome.

The 160 rows are the 128 rows that a lookup needs below it and 32 rows of slack, so that
``s_prev`` can run two stripes ahead of the lookups. In sustained traffic the ping-pong release
holds ``s_prev`` back first, because stripe s's tile words wait for stripe s - 2 to be
released, and the rows behind them reach at most 159 rows below the current row.

Lookup and vote
^^^^^^^^^^^^^^^

Each band row of the frame in progress is one row event, and E is the cycle in which its last
beat is on the hasher's bus. A bank read goes through stage A in its read cycle, on the macro
outputs: for each entry, valid, parity, flag, the 32-bit match, lo = a - y_r and hi = end - y_r
saturated to -255 and 255, background rows above >= m, and bit [0]. Stages B and C each take
half of the slots and half of the entries. An entry matches when it is valid, its parity is
that of the frame, the address's flag for that parity is set and its CRC equals the row's CRC
in all 32 bits.

Each band keeps ``SCROLL_CANDIDATES`` slots of {offset, alive} for the band-stripe in progress.
Rows are numbered r = 0 to 15 from the band-stripe's first row y_0, c_r is row r's CRC, and an
offset is in range from -128 to 128 and not 0. The initial run is rows 0 to m - 1, which all
have c_0, and row m is the first row with another CRC.

- Row 0 records c_0 and clears the band's slots. It makes no bank read.
- Rows 1 to 15 while the band-stripe is in an initial run of c_0 other than F: at E + 2 the
  bucket of c_0 is read (the pre-read). Stage A fills the c_0 register with each matching run's
  hi + 1, whether its length hi - lo + 1 is at least r, and bit [0]. The c_0 register replaces
  the second version's initial list.
- E + 3: the bucket of c_r is read into the entry register, except at row 0, when c_r = F, and
  when c_r = c_0 in the initial run.
- Row m loads the slots in entry order (slot order of the bucket read), only offsets in range,
  up to ``SCROLL_CANDIDATES`` of them:

  - c_0 and c_m other than F: each matching c_m entry e that joins a c_0 run k with
    hi_k + 1 = lo_e and a length of at least m. The offset is o = lo_e.
  - c_0 = F: each matching c_m entry with at least m background rows above it. The offset is
    o = lo.
  - c_m = F: each c_0 run of at least m rows with bit [0] set, in the c_0 bucket's order. The
    offset is o = hi + 1.

  Every candidate is exact: last frame's rows y_0 + o to y_m - 1 + o have CRC c_0 and row
  y_m + o has c_m.
- Row r > m with c_r other than F: slot s stays alive when a matching entry has
  lo <= o_s <= hi.
- Row r > m with c_r = F: slot s stays alive when its F-hit bit is set, that is, when row
  y_r + o_s lies in a background run of the frame's parity.
- Row 15 decides the band-stripe:

  - m < 15: the offset of the lowest alive slot
  - m = 15: the first row-m candidate, which is the lowest slot
  - m = 16 and c_0 other than F: the first c_0 run of the row-15 pre-read, in entry order, that
    holds all 16 rows at an in-range offset, at the in-range offset nearest 0 within
    [lo + 15, hi]
  - m = 16 and c_0 = F: the precomputed uniform choice, the in-range offset nearest 0 at which
    one background run holds rows y_0 + o to y_0 + o + 15

  Ties between two offsets equally near 0 go to the negative one. Offset 0 is never a copy,
  because unchanged rows send nothing anyway.

The background precompute serves rows with c_r = F. For the band's next row, once this row's
slots are settled (E + 5) and the next row's row word of min(y + 128, H - 1) is in, the
detector reads addresses 60, 61 and 62 and matches their entries with F. Stages B and C give
each slot its F-hit bit for that row and, while the band-stripe is in an initial run of F, the
uniform choice from 16 clamp units and a running best across the three reads. The results stay
with the band until its next row (V3-5). The three reads come ahead of any new insert pair. A
grant needs seven cycles before the band row's last beat can reach the bus, or five while the
hold has been up in this cycle and the one before, because the pixel input then takes no beat
in this cycle or the next. The reads are therefore done before that row's own pre-read. A row
word that arrives while the hold stands keeps the hold up until its precompute is granted, so
the reads come before the row's pre-read also when ``s_prev`` is just in time (V3-1).
The row needed, min(y + 128, H - 1), is registered together with the band's next row and the
frame height that it was formed from, so that the request waits only on the compare with the
rows in. A band whose next row or frame height changed in the cycle before makes no request in
that cycle.

A decision that finds its precompute not done takes no F-hit bits and no uniform choice, which
can only lose a copy. With the schedule above it never happens, so no decision depends on
timing, and the reference model assumes the precompute is always done.

Every mask bit and every candidate rests on a full 32-bit CRC equality: coverage, the join
hi + 1 = lo, the background count (counted on row words equal to F), bit [0], the F-hit bits and
both uniform choices. Saturation at 255 only shortens runs or gives out-of-range offsets, never
a false match. Repeated rows, such as the blank rows of a text page, can therefore only cost
detection and never give a wrong copy-rect. The value of F only decides which rows use the
background bucket, never what is copied.

A band-stripe with no copy, or in a fresh stripe, goes to the tile queue for lookups as before.

Background CRC
^^^^^^^^^^^^^^

F of a display's next frame is chosen, for each band, while the display's current frame passes:

- The tracker follows the band's runs of equal rows on the hasher's bus and keeps the longest
  among rows 0 to H - 33, the first one on ties.
- The crowded CRC (V3-4): when the row word of a row p >= 128 inserts a new run of CRC c (not an
  extension) and the words that its insert reads hold at least four live entries of CRC c, c is
  the band's crowded CRC. Live means not free and of the parity being filled. For c other than F
  the words read are the bucket, and for c = F they are the background words read until a free
  slot was found, counted together. A row that is not kept counts too. The latest such c of the
  frame wins, and the register is cleared at every pixel frame start.
- The side word of display d, band b, holds the crowded CRC if there is one, and otherwise the
  longest run's CRC. The tracker writes it when its best run changes and writes all four at row
  0 (zero for bands the display does not have). The crowded CRC replaces it at the end of row
  H - 33, and nothing is written after that row.

On a text page F is normally the blank row between lines. The crowded CRC catches a background
that is not the longest run, such as the white rows between text lines on a page whose grey
gaps between pages are taller. There the white runs of a 290-row window fill their bucket, and
the review estimated that one scrolled band-stripe in ten loses its copy. The count includes
background runs, because a crowded CRC that has become F no longer crowds a hashed bucket, and
the next frame would otherwise go back to the longest run and lose those copies every other
frame. Rows 0 to 127 do not count, because whether they came in as a preload depends on
timing.

A frame loads F of its parity from its display's side words, at the preload or, without a
preload, at its pixel frame start before its own writes at row 0. Side words are read only for
displays that have had an accepted frame since the core reset, because the macros are not
cleared. The inserts and lookups of one frame use the same parity's F, so a side word read
around its write can cost detection but never give a wrong copy. Runs in the last 32 rows do not
count toward F.

Range
^^^^^

The range of 128 rows follows from the index capacity. A band has 60 hashed buckets of 16
entries. An insert must keep every row from 289 rows above the newest row word down to that
word, 290 rows, which for distinct rows puts 4.8 entries in a bucket on average. The chance
that all 16 slots of the bucket are taken when a row arrives is then 4.7 x 10^-5. A range of 256
rows would widen the window to 546 rows, 9.1 entries a bucket, and about 2.4% of the rows would
find no free slot. 128 rows is the largest power of two at which the index keeps nearly every
row, and it covers a scroll of several text lines a frame.

Capacity and losses:

- Distinct rows: a scrolled band-stripe loses its copy when any of its 16 source rows is lost, so
  about 7.5 x 10^-4 of scrolled band-stripes are not copied. The 60 buckets, against 64 in the
  second version, double this, and free the four addresses that hold background runs and side
  words. On 64 x 256 displays of random rows scrolled by -120 to 120 rows, 160 frames for each
  of six seeds, 12 of 11,262 agreeing band-stripes (1.1 x 10^-3) got tile commands, and the
  reference model drops the same rows (``make check-copy-every``, 9aa6b3d).
- Background rows take one background entry a run. More than 48 live background runs in a band
  are not kept, which takes a line pitch under about 6 rows, or rows that alternate.
- Another CRC that repeats more often than about 12 times in 290 rows fills its bucket (a
  band-wide row of code repeated every 14 rows, for instance) until it becomes the crowded CRC
  of the next frame. Runs of it that find no free slot are not kept, and band-stripes whose rows
  map onto them are not copied.
- While the next frame's first 128 rows go in, they share buckets with at most the last 162
  rows of the frame in progress, so the loss stays near 4.7 x 10^-5 a row.

Frame start
^^^^^^^^^^^

Once all ``s_prev`` words of the frame in progress are in and that frame has passed its row
H - 33, the prefetcher takes the next ``s_prev`` frame's first word (``tuser[0]`` = 1) and its row
words of rows 0 to 127, and the detector inserts them in the other parity (the preload). It does
so only when the display named by that word's ``tdest`` has had an accepted frame since the core
reset, and it uses that frame's geometry and the display's side words for F. Words ahead of the
``tuser[0]`` word are dropped and set ``ERR_PREV`` as at a pixel frame start. The words are
checked as usual (Previous-frame compare and the hash streams), and the first word that fails
stops the preload and stays at the head of the ``s_prev`` input stage.

The wait for row H - 33 costs nothing in sustained traffic. A frame's last ``s_prev`` words are
stripe S - 1's tile words, which wait for the release of stripe S - 3, whose last row is H - 33.
It matters after a fresh frame or a failing word, whose words drain early. There it keeps a
preload of the same display from reading side words that are not final, and it keeps the other
parity's free test away from rows that the frame in progress still reaches (Window). The wait
does not depend on the next frame's display, so frames of one display back to back preload as
well. The second version's RTL never preloaded them, and the full-width run measured 3.962
pixels a cycle on it.

At the next accepted pixel frame start the preload belongs to that frame when the display and
the geometry agree. Otherwise the frame is fresh and the preloaded parity is dropped, and a
display mismatch sets ``ERR_PREV``. The preloaded words count as the frame's first words in
either case. Without a preload, the frame's words are taken from its start-of-frame beat.

During the preload the previous frame's entries keep their slots, because their flags are still
set. The previous parity's flags are cleared once that frame's last decision has been sent and
the next frame's inserts of rows 0 to 127 are over (all done, ended by a failing word, or none
because the frame is fresh). The next frame's later row words wait for that clear. Each
frame's index therefore depends on its own rows and on the final index of the frame before it,
never on the timing between them (IX-5). Each band's open run and background count are cleared
before the frame's first insert, its crowded CRC at the frame's pixel start, and its slots at
each band-stripe's first row.

So every decision follows from the rows of the frames involved, and the reference model
(``model/tenc_model_pkg.sv``) replays it in a fixed order. For each band of a frame it inserts
rows 0 to 127 beside the previous frame's final entries, clears that frame's flags, and then
inserts every row up to min(y + 128, H - 1) before it looks up row y. Rows not kept, F, the
crowded CRC and the side words come out the same as in the block at any timing.

Fresh frames, resets and display changes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

- In a frame that is fresh from its start the detector makes no lookups, raises no hold and
  applies no row-word gate, and every band-stripe gets its no-copy decision at its last beat.
  The prefetcher takes the frame's words as offered, up to one a cycle, inserts nothing and
  writes nothing into the ping-pong buffers, and checks only their kinds. After a frame's first
  failing word the same holds for the later words and for every band-stripe that needs one.
  Fresh stripes get no copy-rect (Fresh frames). The tracker still runs, so the display's next
  frame has side words.
- A core reset clears the written flags, the parity, the known-display bits and the per-band
  state. These are flops, so the index needs no clear walker after the reset, and the unknown
  contents of the macros never reach the vote: a bucket whose flag is 0 reads as empty, its
  first write covers all eight words, and side words are read only for known displays, whose
  first frame after the reset writes all four at row 0.
- A register reset does not touch the detector.
- A frame of another display simply takes the other parity. A frame whose geometry differs
  from its display's previous accepted frame is fresh.

Port schedule
^^^^^^^^^^^^^

Each cycle the bank does one of: a read (pre-read, lookup, precompute or insert) or a write
(one macro, all eight on a first write, or one side word). For a row event at E:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - cycle
     - bank use
   * - E + 2
     - pre-read of the c_0 bucket (rows 1 to 15 in an initial run of c_0 other than F)
   * - E + 3
     - read of the c_r bucket
   * - E + 4 to E + 6
     - an insert pair
   * - E + 7, E + 9, E + 11
     - background precompute reads for the band's next row, when its row word is in
   * - E + 8, E + 10
     - side-word writes
   * - E + 12 to E + 14, E + 15 to E + 17
     - two insert pairs

The insert engine sees E two cycles ahead, from the beat at the port, so no pair straddles a
reserved cycle, and a stall only adds cycles. Row events are at least 16 cycles apart at every
width, so one set of stages, one coverage array and one background precompute serve all bands
in turn.

Every choice of the port except the lookup's is made from flops. Each beat on the bus sets up
the number of cycles to the end of the band row for the beat that follows it, and the address of
an insert pair, a side-word write or a background load is formed before the lookup's read is
known. The lookup's read then takes the port over them. The written flags are read in the
cycle after the access from its registered address, a row of 16 flags first and then one flag
of that row.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 16 20

   * - display width
     - band row events
     - reserved cycles
     - insert pairs a band row
     - row words needed
   * - 64 (worst)
     - one band, every 16 cycles
     - 5 of 16
     - 3
     - 1 a row, 128 at the frame start
   * - 1088
     - band 1 (16 beats) right after band 0
     - 5 a band
     - 3 between those two events
     - 2 a row
   * - 3840
     - four bands of 256 beats (band 3: 192)
     - 20 in a row of 960 cycles
     - about 300 a row
     - 4 a row, 512 at the frame start

At 64 wide a stripe has 48 pairs for its 16 row words. The stream rates stay as before:
``m_hash`` at most 5 words in 16 cycles at 64 wide, ``s_prev`` at most one word a cycle, and
row words in steady state one in three cycles at most, paced by backpressure.

Throughput at a frame start
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The preload runs during the last 32 rows of the frame in progress (rows H - 32 to H - 1), the
only rows after its last ``s_prev`` words. Row 1 of the next frame needs row 129, so a frame
start stalls only when the preload has not finished:

- 64 wide after another 64-wide frame: 32 band rows of 3 pairs give 96 pairs, of which one
  reads the side word and each new background run takes 1 to 3 more. At most 95 of the 128
  words are in at the frame start, and row 1 waits for the rest, so a 64-wide frame of more
  than about 100 rows stalls (V3-2). The 16-cycle band row has no room for a fourth pair: 5
  reads, 2 side-word writes and 3 pairs fill it.
- 3840 wide after a 64 x 64 frame: the preload behind the small frame takes only part of the
  frame's first rows (up to 512 words), and the rest go in while row 0 passes.
- A 64 x 64 frame after another takes 64 words in 96 pairs, and a frame after a 3840 x 2160
  frame finds its first rows in. Neither stalls.
- A fresh frame waits for ``s_prev`` only if its first word has not come in by row 14 of its
  last stripe (Fresh frames), so the first frame of a display and a frame after a geometry
  change run at four pixels a cycle.

The testbench measures the stall of a frame as the cycles in which a beat is offered and
``s_pix_tready`` is low, with beats and ``s_prev`` words offered in every cycle and both
output streams ready. A frame of W x H pixels then takes W x H / 4 + stall cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 30 22 10 14

   * - frame
     - frame before it
     - figure (bench run)
     - stall cycles
     - pixels a cycle
   * - 64 x 2160, distinct rows
     - the display's first frame (fresh)
     - ``after_fresh`` (``tall``)
     - 6
     - 3.999
   * - 64 x 2160, distinct rows
     - 64 x 2160, scrolled
     - ``back_to_back`` (``tall``)
     - 94
     - 3.989
   * - 64 x 2160, text page
     - the display's first frame (fresh)
     - ``text_after_fresh`` (``text``)
     - 28
     - 3.997
   * - 64 x 2160, text page
     - 64 x 2160, scrolled
     - ``text_back_to_back`` (``text``)
     - 116
     - 3.987
   * - 3840 x 64
     - two 64 x 64 frames of another display
     - ``wide_after_small`` (``latency``)
     - 0
     - 4.000

A 3840-wide frame of more than 64 rows after a small frame is not measured.

Latency
^^^^^^^

From a band-stripe's last beat at the port to its first command, without output contention:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - step
     - cycles
   * - port register and pixel input, to the hasher's bus
     - 2
   * - CRC-32C final (E + 1)
     - 1
   * - bucket index (x 60) and address, c_0 pre-read (E + 2)
     - 1
   * - bank read and stage A (E + 3)
     - 1
   * - stage B (E + 4)
     - 1
   * - stage C and decision (E + 5)
     - 1
   * - command build (speculative commit or copy-rect)
     - 1
   * - output register
     - 1
   * - total
     - 9

Every row-15 case takes 9 cycles whatever the value of ``SCROLL_CANDIDATES``, one below the
limit. Stage A is the 240 ps read and about 300 ps of logic (the 32-bit match beside a 12-bit
subtract and its saturation), within the 450 ps after a read. Stage C is a compare, an OR of
16, the alive AND, a priority over the slots and a 9-bit multiplexer, about 410 ps. The second
version took 9 or 10 cycles, 10 when row 15 was the first row after the initial run.

Tile queue
~~~~~~~~~~

The queue holds the held tiles of each band-stripe (tile column, stripe, display, band and
ping-pong buffer) until the band-stripe's decision.

- Copy with held tiles: one ``COPY_RECT``, and the held tiles are dropped. Copy with no held
  tiles: nothing. No copy: the held tiles are looked up in tile order. A band-stripe with no
  held tiles sends nothing.
- Lookup keys come from the compare's key read port, which answers exactly two cycles after
  the request. The first held tile of each band-stripe keeps its key in a register instead.
- The newest band-stripe's first held tile goes to the cache ahead of older backlog of the
  same frame, and once the band-stripe is complete it is looked up speculatively before its
  decision (Tile cache).
- No command crosses a ``FRAME_END``. The next frame's tiles and copy-rects wait until the
  previous frame's ``FRAME_END`` has entered the formatter.
- After the last held key of a stripe has been read or dropped, the queue releases that
  stripe's ping-pong buffer to the prefetch.

Commands leave in lookup order, which is the order in which the client replays them. No lookup
is made for a tile that sends no command, so the host's replacement stays identical to the
client's.

Tile cache
~~~~~~~~~~

The cache is a 4-way, 2,048-set index of 50-bit keys, and the client mirrors its 8,192 slots.
The key is hash[49:0], the set is key[10:0] and the tag is key[49:11]. Tag 0 marks an empty
way, so a key whose tag is 0 is stored and compared as tag 1. Keys with tag 0 and tag 1 therefore
alias. This is a known weakness, since a false hit needs two keys of one set whose tags are
0 and 1, and we accept it.

Replacement is a tree pseudo-LRU of three bits per set, and the client replays it bit for bit:

- Bit 0 = 0 puts the victim in ways 0-1, 1 in ways 2-3. Bit 1 = 0 picks way 0 else way 1.
  Bit 2 = 0 picks way 2 else way 3.
- An access to way w sets bit 0 = (w < 2). If w < 2 it sets bit 1 = (w = 0), otherwise
  bit 2 = (w = 2). The bits then point away from the accessed way.
- Empty ways are filled before the tree is used, lowest empty way first. Filling an empty way
  updates the bits like any access.
- A hit sends ``CACHE_REF`` with slot = 4 x set + way. A miss replaces the chosen way and sends
  ``NEW_TILE`` with that slot.

The PLRU macro holds 16 sets per 64-bit word. Set s uses bits [4(s mod 16)+2 : 4(s mod 16)] of
word set[10:4], and bit 4(s mod 16)+3 is a spare kept at 0. The macro has no write mask, so
every update is a read-modify-write of the whole word.

The tag and PLRU macros have one port each, so the cache runs a fixed two-cycle rhythm. Reads
fall on even cycles and the PLRU write and a miss's tag write on odd cycles. A lookup can start
every second cycle, hit or miss.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - stage
   * - t (even)
     - read: the key register drives the four tag macros' and the PLRU macro's addresses
   * - t+1
     - compare: 240 ps read, 39-bit compare beside each macro, four hit bits and four empty
       bits registered with the PLRU word
   * - t+2
     - loop: forwarding, victim and new tree bits, registered
   * - t+3 (odd)
     - write: the whole PLRU word, and on a miss the victim way's tag

The next lookup reads at t+2, before this one writes at t+3. Its loop cycle therefore takes
the lookup ahead of it from that lookup's registers:

- If the sets are equal and the lookup ahead missed, the way it is filling is treated as
  holding its key. The hit bit for that way becomes a compare with its key, and the way is no
  longer empty. Without the second half an empty set gives two different new tiles the same
  lowest empty way, and the first is lost (found by the pipeline model, see Protocol models).
- If the PLRU word addresses (set[10:4]) are equal, the word is the one the lookup ahead will
  write, not the one that was read. This carries its update for its own set into every other
  set of the word.
- A lookup that reads after the one ahead has written takes nothing from it.

A run of identical new tiles therefore gives one ``NEW_TILE`` and then references, and two
sets that share a word never undo each other's updates.

The newest band-stripe's first held tile is looked up speculatively once its band-stripe is
complete, while the decision is still being made. Its read, compare and loop run as usual and
its results are held.

- On no copy it commits (PLRU and tag writes and its command) in the cycle after the decision.
  That cycle may be even, so no read starts in it.
- On copy it is discarded with nothing written, and no later lookup takes anything from it.
- No lookup of another tile starts while it waits.
- It starts only after the band-stripe's last tile event, so its decision needs no further
  input. Started earlier, it could wait on a band-stripe whose remaining beats are held back
  by a full queue that only lookups can drain (found by the protocol model).

A flush (``CTRL.flush`` or the clear after a core reset) writes every tag and PLRU word to 0 in
2,048 cycles with lookups held, then sends ``CACHE_FLUSH``. A flush requested during traffic
waits until no lookup is in flight and no speculative lookup is held, so it falls between two
lookups. Tiles held at that time are looked up after the flush. Lookups stay held until
``CACHE_FLUSH`` has entered the formatter.

Command formatter
~~~~~~~~~~~~~~~~~

The formatter merges the queue's copy-rects and frame ends with the cache's commands in a fixed
order into a 16-deep FIFO and drives ``m_cmd`` from flops. The command format is in the
interface specification. ``FRAME_END`` follows the last command of each frame, once the frame's
last band-stripe has been decided and all its lookups are done. A frame that sent nothing else
still gets one.

The client meaning of the commands fixes their order:

- Copy-rects read the previous complete frame of their display, that is the picture as it was
  at that display's last ``FRAME_END``.
- ``CACHE_REF`` and ``NEW_TILE`` write the current frame, and a tile with no command keeps its
  value from the previous frame.
- At ``FRAME_END`` the current frame becomes the previous one.
- The client replays every ``CACHE_REF`` and ``NEW_TILE`` as an access of the named slot in its
  mirror of the 8,192 slots and their PLRU bits, and ``CACHE_FLUSH`` empties the mirror.

So a copy-rect of frame n+1 may never overtake frame n's ``FRAME_END``, or the client would
copy from a frame it has not finished.

Memories
--------

All macros are ASAP7 fakeram views from the installed platform, each behind one wrapper module
per type (``tenc_sram_256x64``, ``tenc_sram_256x128``, ``tenc_sram_2048x39``,
``tenc_sram_128x64``). Each wrapper gates the macro's clock with its access enable. None has a
write mask, and every macro is single-port with one access a cycle. Read data is valid from the
cycle after the access and holds until the macro's next access, because the gated clock does
not reach the macro's output register in between. The scroll detector's inserts rely on this
(Scroll detector, section Index). In scan shift the gate is forced on, which has no functional
effect. ``fakeram7_128x64`` ships no behavioural model, so we keep our own.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 18 12 26

   * - macro
     - LEF cell
     - count
     - size (um)
     - read (typ.)
     - use
   * - 256x64
     - ``fakeram_256x64``
     - 3
     - 16.72 x 42.0
     - 218 ps
     - tile accumulator, ping-pong pair
   * - 256x128
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - 218 ps
     - scroll index
   * - 2048x39
     - ``fakeram7_2048x39``
     - 4
     - 20.33 x 166.6
     - 218 ps
     - cache tags, one macro a way
   * - 128x64
     - ``fakeram7_128x64``
     - 1
     - 16.72 x 21.6
     - 218 ps
     - PLRU words

The macros total 27,252 um2. They have a typical view only, so sign-off derates them by 10%
and every figure that rests on them is an estimate.

Port load per macro, in the worst sustained case:

- Tile accumulator: two accesses in four cycles (segment read and write).
- Ping-pong: the compare's read and write and at most two key reads in four cycles, and the
  prefetch in the cycles left.
- Scroll index: all eight macros at once, at most every cycle. A band row reserves five reads
  (pre-read, lookup and three precompute reads) and two side-word writes, and insert pairs
  take the rest (Scroll detector, section Port schedule).
- Tags and PLRU: one read and one write per lookup, a lookup every second cycle.

Timing budget
-------------

The clock period is 943 ps. At the slow corner a register-to-register path keeps the logic
left after uncertainty, setup, the scan flop's clock-to-output and OCV:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - period
     - 943
   * - setup uncertainty
     - -28
   * - setup (scan flop, SS)
     - -30
   * - OCV 5% on 170 ps of clock below the trunk, launch and capture
     - -17
   * - left for clock-to-output and logic, with 5% OCV on both
     - 868
   * - divided by 1.05
     - 827
   * - ``SDFHx1`` clock-to-output at SS
     - -118
   * - logic per cycle
     - about 709

We use 710 ps. An SRAM read costs 218 ps typical, 240 ps with the 10% derate, so read data is
registered in the cycle it arrives or feeds at most about 450 ps of logic (470 ps less a margin
for the wire from the macro pins). The CRC steps, the vote and the replacement loop are sized to
710 ps.

- Tag check: the key register drives the four tag macros' addresses, which need 50 ps of
  setup. In the next cycle come the 240 ps read, the 39-bit compare in the channel beside each
  macro and the four registered hit bits.
- Replacement loop: one cycle takes the registered hit and empty bits and the PLRU word
  (forwarded as above), computes the victim and the new tree bits, and registers them. This is
  the loop that cannot be pipelined, and it is the first path to check after placement.

A band-stripe's first command must leave at most 10 cycles after its last beat without output
contention. The speculative lookup keeps the cache off this path, and the scroll detector's
steps take 9 cycles from the beat's handshake at the port, whatever the value of
``SCROLL_CANDIDATES`` (Scroll detector, section Latency). A band-stripe's 64 lookups take 128
cycles, less than the 192 beats of a 768-pixel band, so the newest band-stripe's first tile
never waits for an older backlog.

With the first index the word reads grew with ``SCROLL_CANDIDATES``, and the latency run
measured 10 cycles at 8 candidates and 11 to 12 at 16 (cd7d3df, run 004_candidates_c8), which
is why ``SCROLL_CANDIDATES`` is 8 (Size).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 50 24

   * - name
     - kind
     - source
     - period
   * - ``clk``
     - core clock
     - port ``clk``, southwest corner
     - 943 ps (1.06 GHz), 10 ns in shift
   * - ``clk_reg``
     - register clock
     - generated, divide-by-2 of ``clk`` at the output of the divider's clock gate in
       ``tenc_clock_reset``
     - 1886 ps

- The register clock is ``clk`` through an integrated clock gate whose enable comes from a
  divider flop that toggles every core cycle. It is synchronous to ``clk``, and paths between
  the two are timed as one clock family without exceptions.
- While the register reset is asserted the gate passes every core edge, also during a core
  reset (Resets). Register flops only load their reset values then, through reset paths that
  start on ``clk`` and are already timed at the core period.
- ``reg_clk_phase`` is the gate's registered enable. It is 1 in the core cycle whose closing
  edge is a register-clock rising edge, and the card's AXI4-Lite master uses it to find those
  edges.
- In ``shift`` mode the gate's test enable is ``test_mode``, so both domains shift on every
  edge of one clock.

Resets
~~~~~~

There are two reset inputs, active low and asynchronous at the pins. Each passes through a
two-flop synchronizer on ``clk``. All flops use synchronous reset, with an active-high internal
reset.

- ``rst_n`` resets the core. The synchronized request sets the core reset register one edge
  later, and it also holds the divider, so the register clock stops while ``rst_n`` is asserted
  and no register reset is.
- The ready flops of ``s_pix`` and ``s_prev`` take the synchronized request itself, so they fall
  in the same edge in which the internal core reset rises (fb9f638). No beat is taken in any
  cycle of a core reset.
- ``s_axil_aresetn`` resets the register domain. The synchronized request resets it directly
  (df9ca6f), and a hold flop keeps the internal register reset asserted for four ``clk`` edges
  after the request falls. While the register reset is asserted the register clock passes
  every core edge, also inside a core reset, so those four edges are register-clock edges too
  and every register flop, the AXI4-Lite ready flops among them, is reset while the card's
  master still holds ``s_axil_aresetn``. With the clock stopped instead, the ready flops would
  keep stale values through the reset and could take a transfer on the first edge after it.
- The divider restarts from a known phase when the register reset ends. After a register reset
  alone, ``s_axil_arready`` rises on the 9th rising ``clk`` edge after ``s_axil_aresetn`` rises:
  two synchronizer edges, four edges of reset hold, one edge of release and two to the divider's
  first register-clock edge (d56be39, measured by the register unit bench).
- Whenever the two overlap, the internal core reset is held until the internal register reset
  has ended, so the core never runs on register values that were not reset.
- A core reset alone clears all core state (queue, FIFOs, frame counters, the index's flags,
  parity and known-display bits, cache, hash stream alignment). The registers keep their
  values.
- A register reset alone returns the registers to their reset values, so ``CTRL.enable`` is 0.
  The core goes on. The frame in progress finishes with the geometry it sampled, and the next
  frame start sees the block disabled and is dropped.
- No port accepts a transfer while the logic behind it is in reset.

After a core reset ends the block initializes. The cache clear writes 0 to one set of all four
tag macros a cycle, and to the PLRU words in its first 128 cycles, 2,048 cycles in all. It then
sends ``CACHE_FLUSH`` to the formatter, as a register flush does. The scroll index needs no
clear of its own, because its written flags and known-display bits are flops that the reset
clears, and the side words are read only for displays known since the reset (Scroll detector).
The first design had an init walker and a scrub walker for the index, and both are gone.

Init ends when ``CACHE_FLUSH`` has entered the formatter.
``STATUS.init busy`` is 1 until then, and ``s_pix_tready`` and ``s_prev_tready`` stay 0.

Minimum reset lengths are 8 ``clk`` cycles for ``rst_n`` and 16 ``clk`` cycles for
``s_axil_aresetn``. The core needs the two synchronizer flops, the reset register and one
edge at every flop, 4 cycles, and 8 leaves room for the pin's asynchronous arrival. The
register domain needs the synchronizer and one register-clock edge in reset, and the four
edges after the request falls come at the core rate whatever the pulse length. 16 core cycles
are eight register-clock cycles at the normal rate, which gives the card's AXI4-Lite master,
running on the register clock, room to see the reset too.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clock
   * - ``func``
     - 0
     - 0
     - ``clk`` at 943 ps, ``clk_reg`` divided
   * - ``shift``
     - 1
     - 1 while shifting
     - ``clk`` at 10 ns, the divider's gate passes every edge

The ``func`` constraints hold both ports at 0. The ``shift`` constraints leave them free and
time them as inputs at 10 ns (integration notes, section Port budgets).

Floorplan
---------

The outline is a rectangle whose north-south side is 1.0 to 1.25 times its width, derived from
the synthesized cell area at 52% starting utilization and fixed at RTL freeze, within the die
ceiling of the locked limits (67,600 um2). ``flow/floorplan.tcl`` computes it from
``TENC_CELL_AREA`` in ``flow/config.mk`` and the macro sizes read from their LEF views, and the
flow takes ``CORE_AREA`` and ``DIE_AREA`` from it.

- Area: (7,620 um2 of cells + 27,252 um2 of macros) / 0.52 = 67,061 um2 requested. The cell
  area is the flat synthesis of the third scroll index at 8 candidates, before scan.
- Width: the north macro row holds the ping-pong pair, the scroll block and the tag macros with
  their five 12 um channels, 2 x 16.72 + 4 x 16.72 + 4 x 20.33 + 5 x 12 = 241.64 um, and 2 um
  halos at the ends make 245.64 um. On the 0.432 um grid (whole sites and M4 and M5 tracks)
  the core is at least 245.808 um wide.
- Height: the requested area at the minimum width asks for 272.8 um, and a die of 2.16 um
  margins around it would pass the ceiling. The script then keeps the minimum width and takes
  the tallest height on the 2.16 um grid (eight rows) whose die stays within the ceiling,
  265.68 um. The corner keep-out of the macro plan (every macro group 100 um from the core's
  southwest corner) asks for 259.08 um and no longer binds.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - core
     - 245.808 x 265.68 um, 65,306 um2
   * - die (2.16 um margin each side)
     - 250.128 x 270.0 um, 67,535 um2
   * - north-south side over width
     - 1.081
   * - starting utilization (synthesized cells and macros)
     - 53.4%

The die ceiling, not the 52% rule, sets this outline, because the block's cells are 913 um2 over
what the ceiling leaves them at 52%, all of it in the detector (Size). The outline of the first index (4,619 um2 of cells) was 245.808 x 259.2 um at
50.0%, set by the corner keep-out, with the figures of runs 004 to 016.

Stacked macros (the tile accumulator under a ping-pong buffer, and the two macros of each
scroll column) stand two M4 tracks (0.096 um) apart. A fakeram's lowest M4 pin lies 0.048 um
above its lower edge, closer than the 0.072 um that M4 keeps from a wide shape, and the
abutting macro's obstruction is one: the first routed run (run 007) left five router markers
there. The gap leaves the minimum height at 259.18 um, below the outline's.

RTL freeze
~~~~~~~~~~

The RTL was first frozen at 97a8ad0, with the 4,619 um2 outline above (die 250.128 x 263.52 um,
50.0% at the start). The scroll index change (design review RV-1 and RV-2, with IX-1 to IX-9 and
V3-1 to V3-6) reopened it.

The RTL is frozen again at 76792df, the retiming of the scroll detector, tile queue and cache,
after its first full run to a routed layout had been read (run 018). Figures of the freeze:

- synthesis: 60,569 cells, 7,764 um2 of standard cells, 27,252 um2 of the 16 macros;
- core 245.808 x 265.68 um (65,306 um2), die 250.128 x 270.0 um (67,535 um2, within the 67,600
  um2 ceiling), north-south side over width 1.081;
- starting utilization 53.6% (``make check-floorplan``, run 018), above the 52% rule, which
  the die ceiling does not leave room for (Floorplan).

``TENC_CELL_AREA`` in ``flow/config.mk`` still holds 7,620 um2, the synthesis before the
retiming. The outline does not move with it: at either figure the 52% area asks for a core
taller than the die ceiling allows, and the script takes the ceiling's height (Floorplan).

The RTL is frozen a third time at a55d78c, for the sign-off register comparison with the RTL,
which run 019's final netlist failed. Two causes were traced by diagnostic runs of that check on
floorplan databases (run 019 record), and both are fixed:

- Yosys's FSM extraction re-encoded three registers (scroll.vote.event_op became one-hot,
  prev_compare.stream_state and pixel_in.state were recoded), and the comparison cannot pair a
  re-encoded register. Synthesis now runs with ``-nofsm`` (``SYNTH_ARGS`` in
  ``flow/config.mk``), so the RTL's own encodings stand.
- The tile queue's copy-rect command register held the constant opcode and zero fields. Synthesis
  dropped its constant opcode bit (copy_command[34], a register without reset), which left 432
  register next states unequal. The queue now registers only the command's 25 variable fields
  and forms the command from them as a wire. The command words on ``m_cmd_`` are unchanged
  (bench 15 of 15, back-end unit bench).

With both, the check passed 7 of 7 on a floorplan database of the same RTL and settings. Figures
of that synthesis: 59,765 cells and 7,679 um2 of standard cells with the same 27,252 um2 of
macros; the outline is unchanged, and the starting utilization is 53.5% (34,931 um2 in the
65,306 um2 core).

The first full pass to GDS (run 009) called for no RTL change: its misses lie in the clock
tree, in repair and in the flow's settings. A later RTL change needs a reason from a report, a
review or a failing test, and is recorded with it.

Macros
~~~~~~

``flow/macros.tcl`` finds the macros by master and count and places them by rule. The three
256x64 macros are told apart by their unit: the unit that holds two is the ping-pong pair, the
other is the tile accumulator. Every fakeram has its pins on M4 at its left edge, so a macro
that faces east is mirrored (MY). Each origin is moved by less than a track so that the clock
pin's centre lies on an M4 track and under an M5 track. A soft blockage 6 um deep either side of
the south end of each channel keeps cells out of the channel mouth.

- Tag macros: the four 2048x39 macros stand side by side, flush with the north and east edges,
  in two facing pairs (MY west of a 12 um channel, R0 east of it). The way compares sit in the
  channels.
- PLRU macro: flush with the east edge directly below the tag macros, R0, pins facing west to
  the cache pipeline.
- Scroll index: the eight 256x128 macros form a block two macros high and four wide, flush with
  the north edge and backed onto the tag macros. Each half is a facing pair of columns across a
  12 um channel that serves four macros.
- Ping-pong pair: in the northwest corner, facing across a 12 um channel (MY, then R0).
- Tile accumulator: below the west ping-pong macro, MY, pins east toward the hasher.

The script stops if the north row does not fit the core. Every macro is 100 um or more from the
southwest corner, keeps a 2 um halo and is checked for its orientation and track position by
the floorplan check.

Pins
~~~~

``flow/pins.tcl`` places every port from the committed pin order table (``flow/pin_order.csv``,
written from the top module's ports by ``scripts/pin_order.py``), and stops if the table and the
design disagree. Interfaces run south to north on the west and east edges and west to east on
the north and south edges, with each stream's handshake bits in the middle of its data bits.
West and east pins are on M4, north and south pins on M5, 0.192 um long. Each edge's pins are
centred on a span that follows the macro plan, at most 0.48 um apart and at least two tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - edge
     - interfaces
     - pins
     - span
   * - west
     - ``s_pix_*``
     - 135
     - core bottom to the tile accumulator, over the hasher
   * - north
     - ``s_prev_*``, then ``m_hash_*``
     - 138
     - west edge to the scroll block, over the ping-pong pair
   * - east
     - ``m_cmd_*``
     - 66
     - core bottom to the PLRU macro, beside the cache pipeline
   * - south
     - ``clk``, ``rst_n``, ``s_axil_aresetn``, ``s_axil_*``, ``reg_clk_phase``, ``test_mode``,
       ``scan_en``, ``scan_in`` and ``scan_out`` pairs
     - 158
     - ``clk`` 1 um inside the west end and ``rst_n`` four tracks east of it, the rest centred on
       the remaining edge

Placement
~~~~~~~~~

Placement of the 8-candidate netlist on this outline (run 004_candidates_c8, RTL at 97a8ad0),
with parasitics from placement and an ideal clock:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure
     - value
   * - setup WNS at SS
     - +38.7 ps
   * - setup TNS at SS
     - 0
   * - hold WNS at FF, before the tree
     - -6.7 ps
   * - cells (taps and fill not counted)
     - 33,521
   * - flops
     - 7,231
   * - SLVT share
     - 0.0%
   * - scan chains
     - 24, at most 307 flops

Hold is left to the repair after the tree. The floorplan check passed on this database in
every item.

Clock structure
---------------

``clk`` enters at the southwest corner, and most sinks and every macro lie far from it. The
clock tree hook (``flow/cts.tcl``) runs before the tree builder. It places the root, the trunk
and the H-tree itself, copies and sizes the clock gates, and hands the tree builder only the
nets below the taps. The stock builder, with one tree from the pin, gave 691 ps of ``clk``
insertion with the platform's wire model and 1,290 ps to the register flops, and hold repair
between the domains did not converge (run 002_clock_tree).

- Root and trunk: a ``BUFx24`` SLVT root buffer 1 um inside the core at the ``clk`` pin, a
  corner buffer where the pin's M7 lane meets the M6 lane through the core centre, and a centre
  buffer. The trunk is meant to run north on M7 and east on M6, but the router chooses the
  layers, and it draws the trunk's and the H-tree's verticals on M5 (run 022: 131 um on the
  root's net, 133 um on each centre net, no M7), where extraction reads 19.0 ohm/um against
  12.5 on M7, whatever the width. Global routing gives M3 and M5 no capacity over strips from
  each M7 lane to the taps or the root, up or down to the M6 lane (``flow/global_route.tcl``).
  This did not lift them: in run 023 the router drew each vertical one global-route column
  beside its strip, still on M5. Since run 026 a hook after global route
  (``flow/trunk_route.tcl``) moves the wires and guides of the nets with the ``CLOCK_TRUNK``
  rule to M6 and M7 (M3 and M5 to M7, M2 and M4 to M6), and detailed routing follows the
  guides (runs 024 to 026).
- H-tree: the centre buffer drives along the M6 lane to the two M7 lanes at a quarter of the
  width either side of the centre, and along those to a tap at mid-height of each quadrant, so
  every tap is the same wire length from the centre.
- West feed: since run 026 the north-west tap takes its clock from a ``BUFx24`` SLVT feed buffer
  on the M6 lane at the west M7 lane, driven by the corner buffer, which the corner net passes
  on its way east (``flow/post_cts.tcl``, after the balance). Through the centre that tap's
  clock came 23 to 54 ps later than the other taps' allowed (run 023: 215.8 ps at its output
  against 200.5 and 206.3 ps; run 025's base layout: 171.3 ps with the feed).
- Taps: each tap has two ``BUFx24`` SLVT buffers. One feeds the tree builder's tree of the
  quadrant's registers and clock gates. The tree builder starts each of its trees with a root
  buffer of its own beside the tap buffer (0.7 um of wire in run 022), which only repeats the
  tap's stage; after the tree step that root is bypassed and the tap buffer drives its loads
  (``flow/post_cts.tcl``; 29.9 ps off the latest ``clk`` register of run 022's tree at the
  placement estimate, 11.8 ps off it on run 023's final layout together with the SLVT gates
  below). The other drives the SRAM access gates directly, and at
  the nearer south tap also the register clock gate, whose branches are longer.
- SRAM clocks: with no tree between the tap and the access gates, a macro's clock arrives ahead
  of the registers that launch into it. Every fakeram input needs 50 ps of hold, and the address
  and data paths have setup to spare. The access gate also saves most of the views' clock
  energy (1.345 pJ on each edge) in cycles without an access.
- Quadrants with fewer than 200 sinks give them to the nearest tap with a tree, because their
  own tree would be shallower than the others. Buffers left with no load are removed.
- Clock gates: a gate whose registers are more than 24 or spread over more than 40 um (half
  perimeter) is copied, one copy amid each compact group, so no gated branch needs a tree of its
  own below the gate. Gates are sized by their load (``ICGx2`` up to 8 registers, ``ICGx3`` up to
  16, ``ICGx5`` up to 24, and ``ICGx5`` for an SRAM access gate, whose one sink is a 25 fF clock
  pin), all in their SLVT flavour (LVT until run 022, whose final layout read 8.7 ps less
  ``clk`` insertion with SLVT gates swapped in). Groups of up to 32 left 15 register clock pins
  at 71.5 ps of slew at the typical corner in the first routed run, against 60. The register clock gate is fixed, so the tree builder never clones it.
- Wires: the trunk and H nets carry the ``CLOCK_TRUNK`` rule, 0.160 um wide with 0.072 um
  spacing on M6 and M7 and 0.120 um wide on M5, because those layers allow only the widths of
  their width tables and the deck rejects a double-width wire. The router drew the H-tree's
  north-south branches on M5, at the default 0.024 um until the rule covered M5 (run 014: the
  centre-to-tap stage went from 93.5 to 68.6 ps at SS). A wide M4 jog broke M4's
  rectangles-only rule, so M4 stays out of the rule. The nets are kept as placed.
- Leaves: the tree builder makes the trees below the four tap nets and below the register clock
  gate, with ``BUFx4``, ``BUFx8`` and ``BUFx12f`` SLVT buffers and clusters of at most 16 sinks
  within 20 um, which holds the clock pin slew near 60 ps at the slow corner. Branches longer
  than 50 um get buffers along them.
- Wire model: clock nets are estimated at 30 ohm/um and 0.15 fF/um, the figures of the nets
  below the taps in run 013's extraction (28.7 ohm/um and 0.148 fF/um against routed length).
  The M6 and M7 model used before (12.2 ohm/um) put the whole tree about 14 ps early and its
  latest branches 60 to 90 ps early. Neither model singles out the registers that routing makes
  late (Open points).

The lanes come from the power grid (Power grid), which leaves them free of straps.

Clock balance. The tree builder balances each tap's tree on its own and counts a clock gate's
clock pin as a sink like a register's. On the first routed layout (runs 009 and 010) the
registers of ``clk`` arrived from 297 to 441 ps at SS around a median of 356 ps: the south-east
tap hung 89 ungated registers straight on its last buffer level, a gate delay ahead of the gated
registers beside them, and some north-west leaf buffers and gate copies far from their parents
came late. ``flow/clock_balance.tcl`` therefore runs after the tree builder, in passes on
placement parasitics (the ECO stage only reports the routed arrivals; a pass there on the routed
tree was tried and dropped, run 013):

- a leaf buffer or clock gate whose registers arrive more than 30 ps after the domain's median
  is hung one level higher, on the net that feeds its parent buffer, unless its registers would
  then arrive more than 60 ps before the median; trunk, centre and tap nets are never used;
- registers that arrive more than 30 ps before the median get a ``BUFx4`` SLVT buffer of their
  own, placed amid them (further passes chain another where one is not enough);
- SRAM clock pins are left out, since they are clocked ahead on purpose.

On run 009's tree at placement this took the ``clk`` skew from 91.1 to 54.1 ps (earliest 305.7
to 325.7 ps, latest 396.9 to 379.8 ps), with two gate copies moved up and 12 buffers.

After the tree the SDC is read again with propagated clocks, the scan chains are reordered by
the net on each flop's clock pin, and the flow repairs setup at both corners. Reordering the
chains took the hold buffers from 8,829 to 5,322 and the cells after the tree from 52,163 to
48,650 (runs 002_clock_tree and 003_chain_order, 16-candidate netlist), because a scan link
between two leaf nets is nearly always a hold miss.

Hold is repaired only in sessions with one corner loaded, as sign-off times each corner alone:
with both corners in one session, the fast corner gets the slow corner's latency up to the
register clock gate (``clk_reg`` 75.4 ps late at FF in run 013), and the slow corner's hold
reads wrong too (-26.7 ps at SS with both corners against +11.9 ps alone, run 014). The tree
step is followed by a hold repair at the fast corner alone with a 15 ps margin
(``flow/hold.tcl``), the stage after global routing repairs setup, slew and capacitance only,
and the ECO stage repairs hold at the slow and then the fast corner alone before its route. Run
014 inserted 5,412 hold buffers after the tree and 152 in the ECO stage, against 6,896 and
194 in run 013.

Trial tree
~~~~~~~~~~

The trial tree was built on the placed 16-candidate database (8,508 core and 189 register-clock
flops) before the candidates went back to 8, so its figures are not those of the present
netlist. They come from the project's clock check, as late arrivals at every register clock pin
with the 5% derate (Trial clock tree at the slow corner).

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 14 14 16

   * - corner
     - estimate
     - domain
     - min (ps)
     - max (ps)
     - skew (ps)
     - target (ps)
   * - SS
     - placement
     - ``clk``
     - 334.1
     - 407.0
     - 72.9
     - 350, 80
   * - SS
     - placement
     - ``clk_reg``
     - 378.2
     - 387.2
     - 9.0
     - 420, 80
   * - SS
     - global route
     - ``clk``
     - 293.9
     - 409.0
     - 115.1
     - 350, 80
   * - SS
     - global route
     - ``clk_reg``
     - 336.9
     - 348.2
     - 11.3
     - 420, 80
   * - FF
     - placement
     - ``clk``
     - 237.6
     - 290.5
     - 52.9
     -
   * - FF
     - global route
     - ``clk``
     - 194.7
     - 319.4
     - 124.7
     -

- The core insertion at SS is 407 ps against 350, as DR-7 predicted, and the routed skew
  estimate is 115 ps against 80. Both are open. The pin to the tap outputs takes 171 to 215 ps,
  and the gated groups set the latest arrivals. Once routed, the latest registers are the tag
  checks beside the tag macros, whose quadrant has too few registers for a tap of its own.
- The register clock is within its 420 ps and runs 2 to 7 ps behind the core clock's mean.
- The SRAM clock pins lead the registers that launch into them by 25 to 62 ps at SS, about 40
  ps on average.
- The routed figures assume the nets above the leaves held on M6 and M7, which the routing
  settings do not set yet. No routed or extracted figure exists.

Power grid
----------

The grid (``flow/pdn.tcl``) is built around the chip grid's feed array. The chip feeds VDD at M7
points on a 50 um array whose origin is (2.8, 12.5) um in block coordinates, and VSS on the same
array moved by 25 um in both axes. The first VDD column lies 2.8 um from the west edge, beside
the hasher, where most of the logic power sits. The grid's M7 straps are the block's supply pins.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - layer
     - direction
     - width (um)
     - placement
   * - M1, M2
     - follow-pin rails
     - 0.018
     - on every row boundary, 0.54 um pitch per net
   * - M5
     - vertical straps
     - 0.312
     - VDD and VSS alternating every 1.344 um from the first feed column
   * - M6
     - horizontal straps
     - 0.544
     - alternating every 1.28 um from the first feed row
   * - M7
     - vertical straps
     - 0.544
     - alternating every 25/13 um (1.923 um) from the first feed column

Every strap is snapped to a track of its layer and kept a strap width inside the core. Because
25 um is an odd number of M7 steps, a VDD strap lies under every VDD feed column and a VSS strap
under every VSS column. Vias join M1 to M2, M2 to M5, M5 to M6 and M6 to M7, with V6 cuts at
0.08 um pitch because the default arrays stand 34 nm apart and the deck wants 45 nm. The
macros' M4 supply bars are joined from the M5 straps above them, with a 2 um halo.

Clock corridor. The trunk and H-tree use four lanes, each wide enough for two 0.160 um wires at
0.072 um spacing (0.536 um): on M7 above the ``clk`` pin and at a quarter of the width either
side of the centre, and on M6 through the centre. Each lane is the middle of the strap gap
nearest its line, which is about 1.38 um wide on M7 and 0.736 um on M6. The lanes are recorded in
the database for the clock tree hook and the floorplan check.

Budget. The limit is 3% of the typical 0.7 V supply, 21 mV per rail, all of it at this level
because the block is flat. The current estimate is:

.. list-table::
   :header-rows: 1
   :widths: 70 15

   * - part
     - mW
   * - macros at the specified figures (12 large at 3 mW, 4 small at 1.5 mW)
     - 42
   * - fakeram views' own clock energy, 16 x 1.345 pJ x 2 edges x 1.06 GHz, if every macro
       were clocked every cycle (access gating lowers it)
     - 46
   * - logic
     - 45
   * - total, rounded
     - 130

At 0.7 V that is up to 190 mA. On the 245.8 x 259.2 um core the array gives each net five
columns by five rows of feed points, 25 a net, so about 7.6 mA a point.

The strap widths and pitches come from a first IR run on a placed trial, at 83 mW with default
activity and a placement density of 0.35 (ab44e40):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - first grid
     - present grid
   * - M5 straps
     - 0.12 um, 5.4 um pitch
     - 0.312 um, every 1.344 um
   * - M6 straps
     - 0.544 um, every 2.56 um
     - 0.544 um, every 1.28 um
   * - M7 straps
     - 0.544 um, every 5 um
     - 0.544 um, every 1.923 um
   * - first VDD feed column
     - 12.5 um
     - 2.8 um
   * - static drop, VDD / VSS
     - 34.8 / 38.6 mV
     - 14.7 / 15.2 mV

Global routing showed no overflow with the present grid. The drop has not yet been computed
with activity from the sustained workload or on a routed design.

Stack cut
---------

``make kit`` rebuilds the cut kit under ``build/kit/asap7`` from the installed platform
(``scripts/make_kit.py``). It removes M8, M9, V7, V8 and their vias from the technology LEF,
removes them from the RC script, the track script, the extraction rules and the OpenLane
settings, and drops their layers from the KLayout layer map and layer properties. Nothing else
changes. ``scripts/check_kit.py`` then compares the cut kit with the installed one and fails on
any file that differs in another way, on any removed line that names no removed layer, and on
any layer left above M7. Signals route on M2 to M7 and the grid uses M1 to M7. The GDS must hold
no shape above M7, which ``make check-gds`` checks on the final GDS.

Test
----

Full scan with muxed-D scan flops (ASAP7 ``SDFH*``, whose QN output makes the chains invert).
After the floorplan every flop is swapped for its scan twin, and after global placement 24
chains are stitched by location, each sweeping a column of the core. The register-clock flops have a chain of their
own. The flow allows 450 flops a chain, 50 under the limit of 500, and the placed 8-candidate
design has chains of at most 307 (run 004_candidates_c8). After the tree the chains are
reordered by clock net (Clock structure), keeping their flops and ports. Clock gates are
``ICGx*`` with their test enable on ``scan_en``. The RTL leaves ``scan_in`` unread and
``scan_out`` tied to 0, and the flow stitches the chains.

Protocol models
---------------

The client replays the host's replacement exactly, so we checked the command protocol and the
lookup pipeline with two Murphi models before the cache RTL was final. A third model checks
the pacing of the hash streams. ``make model`` runs them with rumur (compiled with -O2 -mcx16,
4 threads, at most 300 s a run). Every rule that the models settled is written into the
sections above. For each rule, the run script also checks the rejected alternative and requires
it to fail, so a model that stops finding the fault fails the run.

The command protocol model (``command_protocol.m``) holds the host's tile cache, a formatter
FIFO, the queue with its band-stripe decisions and speculative lookup, and a client that keeps
the slot mirror, the PLRU bits, the current and previous picture and the frame numbers. A
command that the client's state does not expect is an error. Tile contents are symmetric keys.
It checks after every step that the mirror, with the commands still in the FIFO replayed,
equals the host cache, and that no key is held twice. At every ``FRAME_END`` it checks that
the client's picture equals the captured frame and that the frame numbers are in order. A state
with no enabled step is a deadlock. It runs at two sizes, because one size that holds both a
full-set replacement and a frame running ahead of the lookups takes longer than 300 s:

- replacement: one set of four ways, five keys, two stripes of one tile, one core reset and one
  register flush anywhere, frames in sequence
- ordering: two keys, two stripes of two tiles, the pixel input one frame ahead of the
  lookups, a queue of three held tiles

The lookup pipeline model (``lookup_pipeline.m``) runs the cache cycle by cycle with the tag and
PLRU tables. It has two sets that share PLRU word 0, four ways, five keys in set 0 and two in
set 1, lookups on even cycles, the forwarding rules above, speculative lookups with a decision
at any later cycle, and one flush between lookups. Each committed lookup's hit and way are
compared with a sequential reference cache (one lookup at a time, the tree PLRU and
lowest-empty-way fill above) in commit order, and no key may be stored twice in a set.

The stream pacing model (``stream_pacing.m``) checks the gates on ``s_prev`` (Previous-frame
compare and the hash streams, Window, Frame start, Tile queue). It has one band, one tile word a
stripe and two rows a stripe. LEAD, the gate's 32 rows of slack and the free rule's 288 rows
keep their length in stripes (8, 2 and 18). The run starts as a frame ends, with that frame's
last lookup still waiting and its last two stripes in the ping-pong buffers, and two more
frames follow, each of a 4-stripe or a 19-stripe display. 19 stripes is the least height at
which a lookup reaches back as far as the free rule's margin. The host offers the words in the
specified order and may stall before any word, ``m_cmd`` may hold a stripe's keys for any time,
and a stripe has held keys or not. A lookup that has its row word completes before the next
band row ends. The index is reduced to the row words of each parity that are in and still kept,
and a row counts as overwritten as soon as the free rule frees its slot. The model checks that:

- no band row ends while the lookup of the row above still waits for its row word
- no slot is freed while a lookup still to come can reach its row
- every lookup finds its own frame's parity set, and no insert meets another frame's flags
- the compare of a stripe finds its tile words in, and no tile word is written over held keys
- the run never deadlocks

With one tile word a stripe the row words reach exactly 160 rows below the band's next lookup.
A stripe without held keys frees its buffer at the compare on its last row, before that row's
lookup, and the rows behind the tile words that then come in end 160 rows below it. The
ping-pong release therefore keeps ``s_prev`` within the row-word gate by itself, and the model
passes without the gate (``stream_no_row_gate``). With the row words of a group ahead of its
tile words it also passes (``stream_rows_first``), because the gate then holds the rows that
come in one stripe early. Only without both do rows arrive up to 176 rows ahead, and the free
rule then drops rows that a waiting lookup still reaches. We keep both.

The preload relies on frames of at least three stripes. A stripe's tile words wait for the
buffer of the stripe two before it, so the third stripe's words wait for the frame's own first
stripe, whose rows end only after the frame before has made its last lookup. In a frame of one
or two stripes the words can all be in while that lookup still waits, and the next frame's
preload then writes into the parity that it reads. The minimum height of four stripes keeps
this case out.

The times below are on 4 threads of a shared machine. Every rejected alternative fails within a
few seconds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 35

   * - run
     - states
     - time
     - result
   * - protocol, replacement
     - 9,407,603
     - 127 s
     - no error
   * - protocol, ordering
     - 14,049,920
     - 139 s
     - no error
   * - pipeline
     - 248,809
     - 9 s
     - no error
   * - stream pacing
     - 11,510
     - under 1 s
     - no error
   * - stream pacing, no row-word gate
     - 11,510
     - under 1 s
     - no error
   * - stream pacing, row words ahead of tile words
     - 14,652
     - under 1 s
     - no error

Rules that the models settled, each with the run of its rejected alternative:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - rule
     - rejected alternative fails in
   * - a flush waits for a held speculative lookup
     - ``protocol_flush_during_speculation``
   * - no other lookup starts while a speculative lookup waits
     - ``protocol_lookup_during_speculation``, ``pipeline_start_during_speculation``
   * - a discarded speculative lookup writes nothing and is never forwarded
     - ``protocol_discard_writes``, ``pipeline_forward_from_discard``
   * - speculation starts only after the band-stripe's last tile
     - ``protocol_early_speculation`` (deadlock)
   * - copy-rects wait for the previous frame's ``FRAME_END``
     - ``protocol_copy_rect_crosses_frame_end``
   * - fresh frame after a core reset
     - ``protocol_no_fresh_frame``
   * - ``CACHE_FLUSH`` after the post-reset clear
     - ``protocol_no_flush_after_reset``
   * - reads on even cycles only
     - ``pipeline_reads_any_cycle``
   * - victim-way compare
     - ``pipeline_no_victim_compare``
   * - the in-flight victim way is not empty
     - ``pipeline_victim_left_empty``
   * - PLRU forwarding on the word address
     - ``pipeline_forward_on_set``
   * - forwarding only from the lookup still in flight
     - ``pipeline_forward_after_flush``
   * - the pixel input holds while a lookup lacks its row word
     - ``stream_no_pixel_hold``
   * - the compare holds a stripe's last row until its tile words are in
     - ``stream_no_compare_hold``
   * - a parity's flags are cleared after its frame's last decision
     - ``stream_clear_at_frame_start``
   * - a buffer is released after its stripe's held keys are read or dropped
     - ``stream_release_at_compare``
   * - the row-word gate admits at least LEAD rows below the next lookup
     - ``stream_gate_below_lead`` (deadlock)
   * - the free rule keeps LEAD rows more than the gate admits
     - ``stream_margin_short``
   * - tile words ahead of their group's row words, or the row-word gate
     - ``stream_rows_first_no_gate``
   * - frames of at least three stripes
     - ``stream_two_stripe_frames``

The stream pacing runs fail as follows, in the model's rows (two a stripe, LEAD is 16 rows):

- In ``stream_no_pixel_hold``, row 0 of a 19-stripe frame ends with rows 0 to 15 in, its
  lookup waits for row 16, and row 1 ends on top of it.
- In ``stream_no_compare_hold``, ``m_cmd`` holds the keys of the frame before in buffer 0, so
  stripe 0 of a 4-stripe frame reaches its compare before its tile word, while its lookups
  need only the preloaded rows.
- In ``stream_clear_at_frame_start``, the next frame's first beat clears the parity that the
  frame before still reads for its last lookup.
- In ``stream_release_at_compare``, stripe 0 has held keys and frees its buffer at its compare,
  and stripe 2's tile word is written there before the keys are read.
- In ``stream_gate_below_lead``, the lookup of row 0 waits for row 16, which the gate admits
  only after that lookup.
- In ``stream_margin_short``, stripe 8 frees its buffer at the compare on row 17, rows 36 and
  37 come in behind stripe 10's tile word while the lookup of row 17 waits, and a margin one
  row short frees row 1, which that lookup reaches.
- In ``stream_rows_first_no_gate``, the rows of stripe 10's group come ahead of its tile word,
  rows 36 and 37 come in while the lookup of row 15 waits, and the free rule drops row 0.
- In ``stream_two_stripe_frames``, a 2-stripe frame's two tile words go into the buffers that
  the frame before has freed, so its words are all in, and the next frame's preload writes
  into the parity that the frame before still reads for its last lookup.

The command protocol and lookup pipeline models leave things out:

- one display, so the display field is not checked and there is no interleaving of displays
  (frames are sent whole, and displays share only the cache and the command stream)
- a frame number modulo 2 or 4 instead of 16 bits
- in the replacement size, no frame overlap and one tile per band-stripe, and in the ordering
  size, no replacement (two keys), no reset and no flush
- one core reset and one register flush per run, and no register reset
- the scroll detector's votes, which are replaced by a free choice between copy and lookup
  wherever the copy would be correct
- in the pipeline, key reads, the command FIFO and output back-pressure, which only delay a
  lookup's start
- the tag 0 to tag 1 aliasing

The client cannot tell a core reset from a register flush, because both end in
``CACHE_FLUSH``. After a core reset the frame numbers restart at 0 and the aborted frame gets no
``FRAME_END``. The model's client therefore accepts, after a ``CACHE_FLUSH``, either the next
frame number or 0, and a command of another display ends the open frame. The fresh frame
rewrites every tile, so the picture is right in either case.

The stream pacing model leaves out:

- more than one band, and more than one tile word a stripe, because every gate acts on one
  band's rows or on one stripe's words
- bucket capacity, the background bucket and the vote, so it cannot show what the next frame's
  later row words gain by waiting for the clear (the free slots do not depend on timing, IX-5),
  though the wait itself is modelled
- fresh frames and failing words, whose words are not inserted, and the preload's display and
  geometry check, since the host's frames always match the pixel frames
- the third version's changes: row 0 of a band-stripe without a hold (V3-2), the compare's wait
  for the buffer release in every stripe (V3-3), and the preload's wait for row H - 33 of the
  frame in progress. The model checks the second version's pacing and has not been run on these
- resets, the insert rate and the hash FIFO, which only delay a step

Open points
-----------

- The first scroll index found 9 of 27 scrolled band-stripes at 256 rows and 0 of 62 at 1,024
  rows (449d569). On the third version's RTL the testbench finds every agreeing band-stripe it
  offers, with no wrong copy-rect: 494 of 494 on 64 x 2160 pages of distinct rows, 603 of 603 on
  text pages, 61 of 61 on the crowded-background document, 98 of 98 and 53 of 53 on the mixed
  and edge pages, 380 of 380 around core resets and display changes and 22 of 22 at 3840 x 2160
  (run 017). The losses that remain by design are a full bucket of distinct rows (about one
  scrolled band-stripe in 1,000, Range), a CRC other than the background repeated more than
  about 12 times in 290 rows, more than 48 background runs in 290 rows, and the frame-start
  stalls (Throughput at a frame start). The sign-off bench's cases avoid the first, so they
  find every band-stripe they offer, and the requirement of a copy-rect for every agreeing
  band-stripe is not met.
- The third version synthesizes to 7,620 um2 of standard cells against the 6,707 um2 that the
  die ceiling leaves at 52% (Size), so its outline starts at 53.4% (Floorplan). Its first
  placement missed setup by 434.9 ps in the detector's new logic; after a restructure its
  placement still misses by 307.3 ps (run 017). A scheme that
  brings the detector to its 2,800 um2 is open.
- Keys with tag 0 and tag 1 alias (Tile cache).
- ``clk`` insertion met its target first in run 026 (``runs/026_west_feed_split.rst``), after
  missing it in every earlier routed run (373.0 ps at SS in run 023, 384.8 ps in runs 021 and
  022, 465.1 ps in run 013). Every ``clk`` register over 350 ps in run 023 lay behind the
  north-west tap, whose clock went from the trunk's corner east to the centre and 60 um back
  west (``runs/023_taps.txt``, ``runs/023_clock_path.txt``). The feed buffer (Clock structure)
  and the trunk moved to M6 and M7 after global route brought ``clk`` within both targets in run
  025 (338.5 ps, skew 60.6 ps), whose ECO stage then missed setup and slew on one net of 70
  loads; run 026 adds the split of such nets to the ECO stage (Closure). The trunk's verticals
  are drawn on M5 by the router itself; the hook moves them, since the flow has no per-net layer
  range (``runs/023_trunk_layers.rst``, ``runs/024_trunk_route.rst``). Balance passes on the
  routed tree (ECO stage, run 013) and on global routes (run 015) made long branches slower and
  were dropped.
- Setup and hold passed at every corner in both modes on run 014's final layout (+6.8 ps setup
  at SS, +5.1 ps hold at FF), once the flow timed SI pins, set the cut resistances in its
  extraction and repaired hold one corner at a time. Run 013, the latest clean pass, missed
  setup by 25.6 ps on ``scan_in[16]`` to an SI pin; run 014 is not a clean pass.
- 9 pins break the 320 ps slew limit at SS on run 014's final layout (18 in run 013, worst
  448.9 ps), on long nets behind weak drivers; the ECO stage's threshold swaps now cover them
  and took the count to 6 on that layout's parasitics.
- The sign-off check that compares the final netlist with the RTL register by register failed
  in runs 009 and 010 on the register arrays whose flops the generic memory passes renamed. With
  the arrays mapped by word (Size), it passes on the synthesized netlist (run 011) and on the
  final netlist (run 013).
- Static IR drop passes at sign-off on the sustained workload's activity: 16.4 mV (2.34%) at
  the M7 feed points, 70.8 mW (run 013).

Verification and sign-off
-------------------------

The self-checking top-level testbench (``tb/tenc_tb.sv``) is written from this specification
and the interface specification by someone other than the RTL's author. Its reference model
holds the two CRCs, the client's cache mirror with the tree PLRU, the row index and candidate
vote, and a client that rebuilds each display's picture from the commands. Every run checks
every command and hash word against the model, checks the order of commands against each
frame's ``FRAME_END``, and starts with both resets together at their minimum lengths. Monitors
check that the stream readies and valids are 0 through a core reset and its init, and the
AXI4-Lite readies and responses through a register reset. The sign-off command runs the twelve
runs below.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - run
     - what it does
     - result
   * - ``test=workload``
     - four displays 3840, 1024, 256 and 64 wide and 64 rows, two frames each, every sink ready.
       Prints ``FIGURE pixels_per_cycle`` and gives the activity for power.
     - 4.000 pixels a cycle (run 017)
   * - ``test=latency``
     - displays 2, 3 and 0 at 3840, 2560 and 1280 wide, a no-scroll decision that fails only on
       the 16th row, 64 misses, then the narrowest last band, in both phases of the cache rhythm.
       Prints ``FIGURE stripe_command_latency``.
     - 9 cycles (run 017), limit 10
   * - ``test=resets,seed=1``, ``test=resets,seed=2``
     - a core reset alone mid-frame, a register reset alone mid-frame, both resets at their
       minimum lengths at a random skew of up to 8 cycles mid-frame, each with a beat or a
       register write in the first cycle after; a core reset alone that rises in the edge that
       takes a mid-frame beat, after which the rest of that frame is never sent and ``s_pix``
       stays idle until init ends, so ``ERR_SYNC`` must stay 0; a register reset in each core
       cycle of a write (12 cycles) and of a read (10 cycles); a core reset at six spacings while a full
       command FIFO drains, after which each counter must have stepped for exactly the commands
       that moved
     - pass
   * - ``test=backpressure,seed=1``
     - idle cycles on both input streams, ``m_hash`` and ``m_cmd`` ready in 70% of cycles,
       ``m_cmd_tready`` held low for 1,200 cycles across a stripe boundary at 1024 and at 3840
       wide, and a flush while band-stripes are held
     - pass
   * - ``test=cache``
     - in one fresh frame, back to back: identical new tiles, five keys in one set, two sets of
       one PLRU word looked up alternately, six keys of one set revisited in a fixed order. Then
       a stripe that revisits them backwards, a flush during traffic, and a flush while a
       band-stripe of new tiles waits for its lookups.
     - pass
   * - ``test=scroll``
     - scrolls by 21 and -37 rows at 256 rows, a scroll by 19 rows on a 64 x 1024 display, a
       first row that matches six earlier rows so that the copy is found only in the sixth slot,
       and rows from two frames back, which must give no copy; ten 128 x 288 frames whose
       band-stripe agrees at two offsets, sent again after a core reset with ``s_prev`` at about
       0.85 of the pixel rate, where every command must be the same
     - pass, every agreeing band-stripe found (run 017)
   * - ``test=geometry``
     - stray beats and hash words ahead of the first frame, copy-rects from and into the first and
       last stripes of both bands at 1792 wide, the 64 x 64 display scrolled at both ends, hashes
       under the wrong display, a disabled display's frame, and the error bits with their clears
     - pass; a 1088-wide frame whose row words come only at the hold point gets the model's
       copy-rects
   * - ``test=registers``
     - unmapped addresses, writes to read-only registers, ``DISP_GEOM`` byte strobes, a write
       with no strobe, status, counters and error bits around a frame, and the flush busy flags
     - pass
   * - ``test=tall``
     - 64 x 2160 pages of distinct rows scrolled by 1, 16, 48 and 128 rows both ways, at the top
       and bottom of the display, and by 129 rows (no copy); a scroll by 16 with every row word
       ahead (no stall); back-to-back 64 x 2160 frames (stall figures); a core reset and a
       display change in mid-frame with scrolls before and after; a 64 x 272 document whose
       background row moves by odd offsets and 64 x 288 blank pages with a moving text block,
       run again after a core reset with row words at 0.85 of the pixel rate, where the
       copy-rects must be the same
     - every agreeing band-stripe found, stall figures in Throughput at a frame start (run 017)
   * - ``test=text``
     - the same scrolls on text pages with 4 blank rows between lines and larger gaps, and a
       document whose grey page gaps are the longest run (crowded background CRC)
     - every agreeing band-stripe found, stall figures in Throughput at a frame start (run 017)
   * - ``test=wide,rows=160``
     - a pair of 3840-wide frames with four bands, each band scrolled on its own and band 3 with
       new tiles, 160 rows high to keep the run short; both hash streams measured; a third
       3840-wide frame whose row words come only at the hold point
     - 4.000 pixels a cycle, at most one word a cycle on both streams (run 017)

Every run passes on the RTL at 8 candidates (run 017). The 3840-wide pair runs at 160 rows in
the sign-off bench, because 2,160 rows take far longer than the bench's 40 seconds; the full
height is run by hand (run 017). Sign-off also runs the bench on the
synthesized netlist. There the cache and latency runs found a fault that the RTL simulation
could not show. The PLRU word update wrote the set's tree field at a variable bit offset, which
Yosys turned into an out-of-range select, and Verilator reads that select from bit 0. The
synthesized cache therefore wrote a zero tree field, and the next miss in the same set chose
its victim from a stale PLRU state. The field is now written through constant selects, one per
set of the word, and both runs pass on the RTL and on the synthesized netlist (97a8ad0).

Sign-off is one configuration (``signoff/tenc.toml``) with the locked limits. Mutants are part
of the bench checks in CI. In run 013 the bench caught 27 of 30 and 18 of 20 control mutants of
the first index's RTL. The draw on the new RTL and its survivors are in run 017 and
``signoff/pending``.

Our own short scripts cover what the command does not measure. Each has a target that runs it
on a spoiled input from ``tests/cases`` and requires it to fail.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - check
   * - ``make check-scan``
     - scan shift simulation through every chain of the placed or final database
   * - ``make check-reset-x``
     - four-state simulation (Icarus) of the RTL, in which no control output is unknown after
       reset
   * - ``make check-slvt``
     - SLVT share, at most 25% of standard cells
   * - ``make check-floorplan``
     - utilization and aspect, keep-outs and the clock corridor, macro count, orientation and
       tracks, pin sides, chain count and length, routing layers
   * - ``make check-clock``
     - insertion delay and skew per domain at every corner and mode, on the final layout
   * - ``make check-gds``
     - no shape on a layer that the stack cut removed, in the final GDS and the hand-off LEF
       abstract

The final layout is the main run's routed database after the ECO stage (``make eco``,
``flow/eco.tcl``). It reads the layout extracted with the kit's rules. In the slow corner's
hold run a net of more than 32 loads whose loads read over 160 ps of slew first shares its loads
among copies of its driver, about 24 loads each, the copies beside the driver (since run 026:
in run 025 one such net of 70 loads grew from 190 to 378 ps of slew when the design was routed
again, and held every slew miss and the setup miss). It then repairs hold with the
slow and then the fast corner alone, and then, with both corners, mends setup, slew and
capacitance, moves registers that the tree builder hung on upper tree nets to the nearest leaf
buffer, and routes the design again in detail from its guides. Paths still short of 10 ps at SS
then take the SLVT flavour of their cells, which keeps every footprint and wire. Sign-off, the
hand-off views and the checks above read its result.

The flow's extractions (the final report and the ECO stage) set the cut layers' resistance
from the platform's RC table before extracting, as sign-off's extraction does; the technology
LEF gives the cuts none, and the flow's SPEF had every via at 0 ohm (``flow/via_resistance.tcl``).
SI pins keep their setup check at the core clock in the flow's constraints, because holding
``scan_en`` at 0 does not remove the scan flop's SI check and sign-off times every SI path. The
final layout is also reported with each corner alone, with the constraints read again on the
final tree (``6_final_WC_summary.txt`` and ``6_final_BC_summary.txt``); on run 014 these equal
sign-off's worst setup and hold at SS and FF.
