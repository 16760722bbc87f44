Kokomo-TENC tile encoder interface
==================================

The block has four AXI4-Stream ports on the core clock, one AXI4-Lite slave on the register
clock, two resets, and the test ports. Every output comes straight from a flop and every input
goes straight into a flop, or through at most a little logic that fits the port's budget. The
design behind the ports is in the specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 9 56

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 943 ps, southwest corner
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``s_axil_aresetn``
     - in
     - 1
     - async
     - register reset, active low, synchronized inside on ``clk``
   * - ``test_mode``
     - in
     - 1
     - ``clk``
     - 1 in shift mode
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable
   * - ``scan_in``
     - in
     - 24
     - ``clk``
     - scan chain inputs (stitched by the flow)
   * - ``scan_out``
     - out
     - 24
     - ``clk``
     - scan chain outputs (stitched by the flow, 0 in the RTL)
   * - ``reg_clk_phase``
     - out
     - 1
     - ``clk``
     - 1 in the core cycle whose closing edge is a register-clock rising edge, so 1 in every
       cycle of a register reset
   * - ``s_pix_tdata``
     - in
     - 128
     - ``clk``
     - four 32-bit pixels, pixel 0 (leftmost) in [31:0]
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1
     - ``clk``
     - handshake, ``tready`` registered
   * - ``s_pix_tlast``
     - in
     - 1
     - ``clk``
     - last beat of a line
   * - ``s_pix_tuser``
     - in
     - 2
     - ``clk``
     - [0] start of frame (first beat), [1] the tile of this beat is dirty
   * - ``s_pix_tdest``
     - in
     - 2
     - ``clk``
     - display 0 to 3, read on the start-of-frame beat
   * - ``s_prev_tdata``
     - in
     - 64
     - ``clk``
     - last frame's tile word or row word (Hashes)
   * - ``s_prev_tvalid``, ``s_prev_tready``
     - in, out
     - 1
     - ``clk``
     - handshake, ``tready`` registered
   * - ``s_prev_tuser``
     - in
     - 2
     - ``clk``
     - [0] first word of a frame, [1] word kind (0 tile word, 1 row word)
   * - ``s_prev_tdest``
     - in
     - 2
     - ``clk``
     - display of that frame
   * - ``m_hash_tdata``
     - out
     - 64
     - ``clk``
     - current frame's tile word or row word (Hashes)
   * - ``m_hash_tvalid``, ``m_hash_tready``
     - out, in
     - 1
     - ``clk``
     - handshake
   * - ``m_hash_tuser``
     - out
     - 2
     - ``clk``
     - [0] first word of a frame, [1] word kind (0 tile word, 1 row word)
   * - ``m_hash_tdest``
     - out
     - 2
     - ``clk``
     - display
   * - ``m_cmd_tdata``
     - out
     - 64
     - ``clk``
     - one command per beat (Commands)
   * - ``m_cmd_tvalid``, ``m_cmd_tready``
     - out, in
     - 1
     - ``clk``
     - handshake
   * - ``s_axil_awaddr``
     - in
     - 8
     - ``clk_reg``
     - byte address, bits [1:0] ignored
   * - ``s_axil_awprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - ``clk_reg``
     - write address handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``clk_reg``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``clk_reg``
     - byte enables, honoured
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - ``clk_reg``
     - write data handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``clk_reg``
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - ``clk_reg``
     - write response handshake
   * - ``s_axil_araddr``
     - in
     - 8
     - ``clk_reg``
     - byte address, bits [1:0] ignored
   * - ``s_axil_arprot``
     - in
     - 3
     - ``clk_reg``
     - ignored
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - ``clk_reg``
     - read address handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``clk_reg``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``clk_reg``
     - OKAY, or SLVERR for an unmapped address
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - ``clk_reg``
     - read data handshake

``clk_reg`` is not a port. It is ``clk`` divided by two inside the block, and the card's
AXI4-Lite master finds its rising edges from ``reg_clk_phase``.

Port timing
~~~~~~~~~~~

Each interface's budget applies to its ports in both directions, so ``s_pix_tready`` has 380 ps
of output delay. Delays count from the mean clock arrival at the port registers. Drivers are
``BUFx2_ASAP7_75t_R`` and loads are 10 fF. In shift mode every port has 3 ns.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - ports
     - edge
     - clock
     - budget
   * - ``s_pix_*``
     - west
     - ``clk``
     - 380 ps
   * - ``s_prev_*``
     - north
     - ``clk``
     - 520 ps
   * - ``m_hash_*``
     - north
     - ``clk``
     - 470 ps
   * - ``m_cmd_*``
     - east
     - ``clk``
     - 425 ps
   * - ``s_axil_*``
     - south
     - ``clk_reg``
     - 940 ps
   * - ``reg_clk_phase``, ``scan_in``, ``scan_out``
     - south
     - ``clk``
     - 470 ps
   * - ``test_mode``, ``scan_en``
     - south
     - ``clk``
     - none, 0 in functional mode
   * - ``clk``, ``rst_n``
     - southwest corner
     -
     -

Streams
-------

All four streams follow AXI4-Stream. A beat moves in a cycle with ``tvalid`` and ``tready``
both 1 at the clock edge. The block's masters hold a beat unchanged until it moves and never
make ``tvalid`` depend on ``tready``. The block expects the same of the masters that drive
``s_pix`` and ``s_prev``. The block's ``tready`` outputs may fall and rise at any cycle.

Pixels (``s_pix``)
~~~~~~~~~~~~~~~~~~

- A frame is its display's rows in raster order, W/4 beats a row, with ``tuser[0]`` on its first
  beat and ``tdest`` constant through the frame. ``tdest`` is read on the start-of-frame beat.
- Frames are sent whole. A frame of another display starts only after the last beat of the
  frame before.
- The block counts positions from the geometry it samples at the start-of-frame beat. ``tlast``
  is checked against it and otherwise not used.
- ``tuser[1]`` marks the tile that the beat belongs to as dirty. A tile is dirty when any of its
  64 beats has it. Outside a fresh frame, a tile that is not dirty gets no command, whatever
  its hash.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - beats without ``tuser[0]`` while the block waits for a frame start
     - taken and dropped, ``ERR_SYNC`` set
   * - ``tuser[0]`` in mid-frame
     - ignored, ``ERR_SYNC`` set
   * - ``tlast`` that disagrees with the geometry
     - ignored, ``ERR_SYNC`` set
   * - frame of a disabled display, or with width or height out of range
     - taken and dropped up to the next start-of-frame beat, no hashes, no commands,
       ``ERR_FRAME`` set
   * - frame that starts while ``CTRL.enable`` is 0
     - taken and dropped the same way, no error, whatever the display's enable and geometry
   * - width not a multiple of 64 in 64 to 3840, or height not a multiple of 16 in 64 to 2160
     - out of range

Hashes (``m_hash`` and ``s_prev``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both hash streams carry two kinds of 64-bit words, told apart by ``tuser[1]``:

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - word
     - ``tuser[1]``
     - ``tdata``
   * - tile word
     - 0
     - [63:0] the tile's CRC-64, as defined in the specification (section Hashes)
   * - row word
     - 1
     - [31:0] the band row's CRC-32C, [43:32] row y, [45:44] band b, [63:46] 0

``tuser[0]`` is 1 on the first word of a frame and 0 on every other word, and ``tdest`` is the
display. An accepted frame of W x H pixels with B bands has W/16 x H/16 tile words and H x B
row words. Dropped pixel frames give no words and take none.

In the examples below R(y, b) is the row word of row y and band b, R(y) when the display has
one band, and T(sy, tx) is the tile word of stripe sy and tile column tx.

``m_hash`` order
^^^^^^^^^^^^^^^^

Words leave in the order in which the beats complete them. A row word is complete at the last
beat of its band row, and a tile word at the last beat of its tile, which is beat 4tx + 3 of
the stripe's last row. When one beat completes both, as it does for the last tile of each band
on a stripe's last row, the row word leaves first. The frame's first word is therefore R(0, 0).
A 16-word FIFO holds the words, and when it is full the pixel input stalls.

For a 64 x 64 display (one band, four tiles a stripe) the 80 words leave as:

- R(0) with ``tuser[0]`` = 1, then R(1) to R(14)
- T(0, 0), T(0, 1), T(0, 2), R(15), T(0, 3)
- R(16) to R(30), T(1, 0), T(1, 1), T(1, 2), R(31), T(1, 3)
- R(32) to R(46), T(2, 0), T(2, 1), T(2, 2), R(47), T(2, 3)
- R(48) to R(62), T(3, 0), T(3, 1), T(3, 2), R(63), T(3, 3)

``s_prev`` order
^^^^^^^^^^^^^^^^

For each accepted pixel frame, ``s_prev`` must carry the words of the display's previous
accepted frame, as they left on ``m_hash``, in this order:

1. the row words of rows 0 to min(128, H) - 1, row by row, bands 0 to B - 1 within a row, with
   ``tuser[0]`` = 1 on R(0, 0)
2. for each stripe sy = 0 to H/16 - 1: the stripe's tile words in tile column order, then the
   row words of rows 16sy + 128 to 16sy + 143 that exist (rows from H on are left out), row by
   row and band by band

The row words after a stripe's tile words are thus those of the rows 128 below the stripe, and
the last eight stripes have none after them. For the 64 x 64 display the 80 words are:

- R(0) with ``tuser[0]`` = 1, then R(1) to R(63)
- T(0, 0) to T(0, 3), T(1, 0) to T(1, 3), T(2, 0) to T(2, 3), T(3, 0) to T(3, 3)

For a 64 x 256 display they are R(0) to R(127), T(0, 0) to T(0, 3), R(128) to R(143),
T(1, 0) to T(1, 3), R(144) to R(159), and so on to T(7, 0) to T(7, 3), R(240) to R(255), and
then T(8, 0) to T(15, 3) with no row words between them.

For a display's first frame after a core reset, and for a frame whose geometry differs from the
display's previous accepted frame, ``s_prev`` must carry the new geometry's word count in this
order with any values (only the kinds are checked there). Bits [63:46] of a row word are not
read.

What the block checks
^^^^^^^^^^^^^^^^^^^^^

The block knows which word is due at each position of a frame: its kind, and for a row word its
row and band. In a frame that is not fresh from its start, a word fails when its ``tdest`` is
not the frame's display, its kind is not the one due, or a row word's row or band is not the
one due. The first failing word, at position P, sets ``ERR_PREV``. Every stripe whose tile
words are not all ahead of P is fresh (every tile sent), and every band-stripe that needs a row
word at or after P (its band's rows up to min(16sy + 143, H - 1)) gets no ``COPY_RECT``. The
rest of the frame's words are taken by position without checks. Everything ahead of P is
decided as usual.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - words ahead of the ``tuser[0]`` = 1 word that a frame start (or the preload, below)
       waits for
     - dropped, ``ERR_PREV`` set
   * - the first word's ``tdest`` differs from the pixel frame's display
     - the frame is fresh, its words are still taken up to its count, only their kinds are
       checked, ``ERR_PREV`` set
   * - the frame's geometry differs from the display's previous accepted frame
     - the frame is fresh, its words are taken up to the new geometry's count, only their kinds
       are checked, no error unless a kind is wrong
   * - a row word whose row or band is not the one due
     - first failing word, as above
   * - a row word where a tile word is due, or a tile word where a row word is due
     - first failing word, as above
   * - a later word whose ``tdest`` is not the frame's display
     - first failing word, as above
   * - a word missing in the middle of a frame
     - the next row word due fails (a tile word or the wrong row stands in its place). In the
       last eight stripes the next frame's ``tuser[0]`` word fails instead, and the tiles
       compared before it may have used shifted hashes.
   * - a word with ``tuser[0]`` = 1 where a later word of the frame is due (frame sent short)
     - held in the input stage, not used for this frame. It is the first failing word, the
       frame's remaining stripes are fresh and complete without words, and the word starts the
       next frame.
   * - a word too many at the end of a frame
     - dropped ahead of the next frame's ``tuser[0]`` word, ``ERR_PREV`` set
   * - a wrong kind in a frame that is fresh from its start
     - ``ERR_PREV`` set, nothing else. Rows and bands are not checked there.
   * - words after a core reset
     - dropped until one with ``tuser[0]`` = 1, ``ERR_PREV`` set

Pacing and stalls
^^^^^^^^^^^^^^^^^

The block takes ``s_prev`` words ahead of the pixels, but not without limit. It holds
``s_prev_tready`` low mainly while:

- a stripe's tile words wait for its ping-pong buffer, which frees when the stripe two before
  it has been looked up in the cache
- a row word lies more than 160 rows below the next row of its band to be looked up
- the words offered belong to the next frame, and the current frame's words are not all in or
  the current frame has not passed its row H - 33
- the words offered belong to the next frame beyond its row words of rows 0 to 127, and that
  frame's pixels have not started
- the block is in a core reset or its init

The input stage of ``s_prev`` holds up to two words, which it takes beyond these limits, though
never in a core reset or its init.

Once the current frame's words are all in and the current frame has passed its row H - 33, the
block takes the next frame's first word and its row words of rows 0 to 127 before that frame's
pixels start (the preload). It does so only when the display named by that first word has had
an accepted frame since the core reset, and otherwise waits for the pixel frame. In sustained
traffic the current frame's last words come in after its row H - 33 anyway, so the second
condition only delays a preload after a frame that is fresh or has a failing word.

In a frame that is fresh from its start, and from a frame's first failing word on, the block
takes the words as offered, up to one a cycle, and stalls the pixel input for them at one point
only: every frame's pixels stop at row 14 of its last stripe until its first word has come in.

When ``s_prev`` is late the block waits, and nothing is lost or counted as an error. The pixel
input stalls (``s_pix_tready`` low) when the lookup of a band row other than the first of its
band-stripe would need the row word 128 rows below it (or the frame's last row) and that word is
not in. It also stalls when a stripe reaches its last row before the ping-pong buffer of the
stripe two before it has been released, which waits for that stripe's held tiles to be looked
up, or, in a stripe that is not fresh, before the stripe's tile words are in. A stripe's tile
words must be in before the lookup of its second row, because row words of 128 rows further
down follow them.

The frame start stalls only where the preload has not finished. The measured stalls are given
in the specification (section Throughput at a frame start).

The preload is checked against the display named by its first word and that display's
previous accepted geometry. At the next accepted pixel frame start it belongs to that frame when
the frame has that display and geometry. Otherwise the frame is fresh, and a display mismatch
sets ``ERR_PREV``. The preloaded words count as the frame's first words either way.

Commands (``m_cmd``)
~~~~~~~~~~~~~~~~~~~~

One command per beat. Unused bits are 0.

.. list-table::
   :header-rows: 1
   :widths: 12 19 15 15 23 16

   * - bits
     - ``COPY_RECT``
     - ``CACHE_REF``
     - ``NEW_TILE``
     - ``FRAME_END``
     - ``CACHE_FLUSH``
   * - [63:60]
     - 1
     - 2
     - 3
     - 4
     - 5
   * - [59:58]
     - display
     - display
     - display
     - display
     - 0
   * - [57:50]
     - stripe sy
     - stripe sy
     - stripe sy
     - 0
     - 0
   * - [49:42]
     - band b in [43:42], [49:44] = 0
     - tile tx
     - tile tx
     - 0
     - 0
   * - [41:32]
     - 0
     - 0
     - 0
     - 0
     - 0
   * - [31:29]
     - 0
     - 0
     - 0
     - frame [15:13]
     - 0
   * - [28:16]
     - offset (signed)
     - 0
     - 0
     - frame [12:0]
     - 0
   * - [15:13]
     - 0
     - 0
     - 0
     - 0
     - 0
   * - [12:0]
     - 0
     - slot
     - slot
     - 0
     - 0

- ``COPY_RECT``: the destination is band b's columns of rows 16sy to 16sy+15. The source is the
  same columns of the previous complete frame of the display, at rows 16sy+offset to
  16sy+15+offset. The offset is never 0.
- ``CACHE_REF``: tile (tx, sy) of the current frame is the content of slot, and the slot is
  accessed. slot = 4 x set + way, with set = hash[10:0] of the tile.
- ``NEW_TILE``: tile (tx, sy) is new. The codec fetches it, and it replaces the content of slot.
- ``FRAME_END``: the display's current frame is complete. [31:16] is its frame number, the
  value of ``DISP_FRAME`` before the frame's last beat stepped it.
- ``CACHE_FLUSH``: every slot is empty and every PLRU bit is 0.

A client that follows these rules stays in step with the block:

- Copy-rects read the previous complete frame, the picture as it was at the display's last
  ``FRAME_END``. ``CACHE_REF`` and ``NEW_TILE`` write the current frame. A tile with no command
  keeps its value from the previous frame, and at ``FRAME_END`` the current frame becomes the
  previous one.
- Each ``CACHE_REF`` and ``NEW_TILE`` is replayed as an access of its slot in a mirror of the
  8,192 slots with the tree PLRU of the specification (section Tile cache).
- The first command after a core reset is ``CACHE_FLUSH``. After a core reset the frame
  numbers restart at 0, and a frame cut off by the reset never gets its ``FRAME_END``. The next
  frame of each display then sends every tile. A client cannot tell this ``CACHE_FLUSH`` from
  one asked for in ``CTRL``, so after any ``CACHE_FLUSH`` it accepts either the next frame number
  or 0, and a command of another display ends the open frame.

Order
~~~~~

- Every command of a frame comes before the frame's ``FRAME_END``, and every command of the next
  frame after it. ``CACHE_FLUSH`` may fall anywhere between two commands, inside a frame too.
- ``CACHE_REF`` and ``NEW_TILE`` come in lookup order. Within a band-stripe that is tile order,
  except that a band-stripe's first held tile may come ahead of older band-stripes' tiles of
  the same frame. Replaying them in the order received gives exactly the host's slots. The
  outcome of each is what a cache that takes one lookup at a time in that order would give.
- Where a frame's ``COPY_RECT`` falls among its cache commands is free.
- A band-stripe sends one ``COPY_RECT`` or one command per held tile, never both, and a
  band-stripe without changed dirty tiles sends nothing.
- Without output contention, a band-stripe's first command leaves at most 10 cycles after its
  last beat.

Registers
---------

The AXI4-Lite slave runs on ``clk_reg`` with 32-bit registers at word addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 50 16

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x00
     - ``ID``
     - RO
     - 0x54454E43
     - 0x54454E43
   * - 0x04
     - ``CTRL``
     - RW
     - [0] enable, sampled at each frame start. [1] flush, write 1 to start, reads 1 while a
       flush is busy, also after a register reset.
     - 0
   * - 0x08
     - ``STATUS``
     - RO
     - [0] init busy, [1] flush busy, [2] pixel input waiting for a frame start
     - 0x4 once init is done
   * - 0x0C
     - ``PARAM``
     - RO
     - [7:0] ``SCROLL_CANDIDATES``
     - 8
   * - 0x10 + 8d
     - ``DISP_GEOM[d]``
     - RW
     - [11:0] width, [27:16] height, [31] display enable
     - 0
   * - 0x14 + 8d
     - ``DISP_FRAME[d]``
     - RO
     - [15:0] frame counter of display d
     - 0
   * - 0x30
     - ``CNT_NEW``
     - RO
     - ``NEW_TILE`` commands sent, wraps
     - 0
   * - 0x34
     - ``CNT_REF``
     - RO
     - ``CACHE_REF`` commands sent, wraps
     - 0
   * - 0x38
     - ``CNT_COPY``
     - RO
     - ``COPY_RECT`` commands sent, wraps
     - 0
   * - 0x3C
     - ``CNT_FRAME``
     - RO
     - ``FRAME_END`` commands sent, wraps
     - 0
   * - 0x40
     - ``ERR``
     - RW1C
     - [0] ``ERR_SYNC``, [1] ``ERR_FRAME``, [2] ``ERR_PREV``, sticky
     - 0

- Bits not listed read 0, and writes to them are ignored.
- Addresses 0x44 to 0xFC are unmapped. A read returns 0 with SLVERR, and a write changes
  nothing and answers SLVERR. Writes to read-only registers answer OKAY and change nothing.
- Byte strobes are honoured. ``CTRL`` and ``ERR`` act only with ``wstrb[0]``. In ``DISP_GEOM``,
  ``wstrb[0]`` writes width [7:0], ``wstrb[1]`` width [11:8], ``wstrb[2]`` height [7:0] and
  ``wstrb[3]`` height [11:8] with the enable bit.
- A counter steps on the ``m_cmd`` handshake of its command. ``CACHE_FLUSH`` is not counted.
- ``STATUS.flush busy`` and ``CTRL.flush`` read 1 from a write of flush = 1, and during the clear
  after a core reset, until ``CACHE_FLUSH`` has entered the formatter. ``STATUS.init busy`` is 1
  from the end of a core reset until the cache clear is done.
- ``STATUS`` bit 2 is 1 whenever the pixel input is not inside an accepted frame, that is while
  it waits for a start-of-frame beat or drops a frame.
- The port takes one write and one read at a time. ``awready``, ``wready`` and ``arready`` stay
  low from their handshake until the response has been taken. Address and data of a write may
  come in either order.

Reset values are those of the register reset. ``DISP_FRAME`` and ``STATUS`` show core state and
follow the core reset. The counters and ``ERR`` belong to the register domain and keep their
values through a core reset.

Resets
------

Both reset inputs are asynchronous and active low, and each is synchronized on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - what it does
   * - ``rst_n`` alone
     - Clears all core state: queue, FIFOs, frame counters, hash stream alignment, the scroll
       index's flags and known displays, and cache. Registers keep their values. ``s_pix_tready``
       and ``s_prev_tready`` fall in the edge in which the internal core reset rises, and
       ``m_cmd_tvalid`` and ``m_hash_tvalid`` are 0 from that edge, so nothing moves on the
       streams in any cycle of the reset. Every command that moves is counted. Commands and hash
       words not yet taken are lost. The register clock stops while ``rst_n`` is asserted
       (``reg_clk_phase`` = 0), so the AXI4-Lite port neither takes nor completes a transfer, and a
       transfer in progress continues when the clock restarts. After the reset the block
       initializes (below), and the next frame of every display is fresh.
   * - ``s_axil_aresetn`` alone
     - Returns every register to its reset value, so ``CTRL.enable`` is 0. ``awready``,
       ``wready`` and ``arready`` are 0 and ``bvalid`` and ``rvalid`` fall, and a transfer in
       progress is abandoned. The core goes on. The frame in progress finishes with the geometry
       it sampled, and the next frame start finds the block disabled and is dropped. A flush
       under way completes.
   * - both, overlapping
     - The core's internal reset is held until the register domain's internal reset has ended,
       so the core never runs on register values that were not reset. Both resets then act as
       above.

- While the register reset is asserted the register clock runs at the core rate, also during
  a core reset, and ``reg_clk_phase`` is 1 in every cycle. The internal register reset ends
  four of these edges after the synchronized ``s_axil_aresetn`` rises. The divider then
  restarts. After a register reset alone, ``s_axil_arready`` rises on the 9th rising ``clk``
  edge after ``s_axil_aresetn`` rises.
- After a core reset the block initializes. The 2,048-cycle cache clear sets its length, and
  init ends when the clear's ``CACHE_FLUSH`` has entered the command FIFO.
  ``STATUS.init busy`` is 1, and ``s_pix_tready`` and ``s_prev_tready`` are 0, until then.
- Minimum lengths: ``rst_n`` 8 ``clk`` cycles, ``s_axil_aresetn`` 16 ``clk`` cycles. A shorter
  pulse need not be seen.
- No port accepts a transfer while the logic behind it is in reset. A beat or an access offered
  in the first cycle after a reset ends waits until its port is ready and is then taken as
  usual. It is never lost and never taken twice.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - ``DISP_GEOM[d]`` or ``CTRL.enable`` written during a frame
     - no effect on that frame. The next start-of-frame beat samples the new values.
   * - ``CTRL.flush`` written during traffic
     - the flush waits until no lookup is in flight and no speculative lookup is held, clears
       the cache and sends ``CACHE_FLUSH``. Commands of earlier lookups come before it, tiles
       still held are looked up after it and miss.
   * - ``CTRL.flush`` written while a flush is busy
     - absorbed by the flush in progress, one ``CACHE_FLUSH``
   * - core reset while ``CTRL.flush`` is written or busy
     - absorbed by the clear after the reset, one ``CACHE_FLUSH``
   * - ``ERR`` cleared while a new error of the same bit arrives
     - W is the ``clk`` edge of the write's later handshake (address or data). An error from a
       beat or word taken at W - 1 or earlier is cleared, one taken at W + 2 or later stays set,
       and for W and W + 1 the order is free. The error of an ``s_prev`` word that waits in the
       input stage, or of a preload's failing word, which is checked at the next frame start,
       comes later and may stay set though the word was taken before W.
   * - register reset in the cycle of a write of ``CTRL.flush``
     - order free, the flush happens or not
   * - a counter or ``DISP_FRAME`` read while it steps
     - order free, the read returns the value before or after
   * - a write and a read of one register at once
     - order free, the read returns the old or the new value
   * - two lookups in a row to one set
     - as if looked up one at a time: two equal new keys give ``NEW_TILE`` then ``CACHE_REF`` to
       the same slot, two different new keys fill different ways, and a key in the way that the
       first replaces misses
   * - two lookups in a row to sets in one PLRU word (equal set[10:4])
     - as if looked up one at a time, neither loses the other's PLRU update
   * - a speculative first tile whose band-stripe is then copied
     - no command, no change to the cache
   * - core reset during a transfer on any stream
     - the transfer is cut off. Beats of the aborted frame that still arrive are dropped
       (``ERR_SYNC``), ``s_prev`` words up to the next ``tuser[0]`` = 1 are dropped
       (``ERR_PREV``).
   * - register reset during a frame
     - the frame completes as sampled, the next is dropped
   * - both resets released in one cycle
     - the core waits for the register reset to end, then initializes
   * - ``m_cmd_tready`` low for a long time
     - lookups stop, the queue fills, and the pixel input stalls. Nothing is lost.
   * - ``m_hash_tready`` low
     - the hash FIFO fills and the pixel input stalls
   * - ``s_prev`` late, or held back by the block's pacing
     - the pixel input stalls where a lookup or a compare needs the missing words (Hashes).
       Nothing is lost and no error is counted.
   * - the next frame's first ``s_prev`` words offered before its pixels
     - taken as the preload once the current frame's words are all in, and checked against the
       next pixel frame's display and geometry at its start (Hashes)
