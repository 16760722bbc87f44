Design review
=============

The plan was reviewed twice by reviewers who had no part in it and worked from the
requirements and the plan alone. Each finding came with a failing case worked through the
plan, and the specification carries every fix. The first review gave DR-1 to DR-9 and the
second SR-1 to SR-6. A review of the first full pass (runs 001 to 013, read from the
records, no flow run) gave RV-1 to RV-9. The window index that answers RV-1 was reviewed
before its RTL (IX-1 to IX-9), and its third version, revised for area, again (V3-1 to V3-6).
Every IX and V3 finding was accepted. RV-1 and SR-4 are closed in the RTL by the new index and
wait for its first flow run, and DR-7 is open after the trial tree. The covering runs are the bench runs as the sign-off command names them
(``test=cache``), the protocol model runs by name (``stream_margin_short``) and the flow runs
by their names in the run table.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 27 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Lookup B reads the tags two cycles after lookup A, before A's miss writes its victim way,
       so B hits on the key A evicts, or B misses on A's key and stores it twice. One cycle
       later B's read falls on A's write.
     - high
     - Two-cycle rhythm with reads on even and writes on odd cycles. In the loop cycle B's hit
       bit for A's victim way is a compare with A's key.
     - pipeline model runs ``pipeline``, ``pipeline_no_victim_compare``,
       ``pipeline_reads_any_cycle``, ``pipeline_forward_on_set``. Bench run ``test=cache``
       (identical new tiles back to back, five keys in one set, two sets of one PLRU word looked
       up alternately).
   * - DR-2
     - Held keys read back from the tile accumulator are overwritten by the next stripe's row 0
       when ``m_cmd_tready`` stays low across a stripe boundary or a flush runs, and true hits
       become new tiles.
     - high
     - The compare writes each tile hash over the previous hash it consumed in the ping-pong
       buffer, the queue reads its keys there, and the prefetch into a buffer waits for its
       release.
     - bench run ``test=backpressure,seed=1`` (``m_cmd_tready`` low for 1,200 cycles across a
       stripe boundary at 1024 and at 3840 wide, a flush while band-stripes are held) and
       ``test=cache`` (a flush while a band-stripe of new tiles waits)
   * - DR-3
     - A late no-scroll decision sends 64 held misses to a cache that takes 3 or 4 cycles a
       miss, and the next band's first command leaves 67 to 73 cycles after its last beat.
     - high
     - Two cycles a lookup, hit or miss. The newest band-stripe's first tile goes ahead of older
       backlog, and commands leave in lookup order.
     - bench run ``test=latency`` (late no-scroll band-stripe of 64 misses before the
       narrowest last band at 3840, 2560 and 1280 wide): 10 cycles at 8 candidates (cd7d3df)
   * - DR-4
     - Both resets released together at power-up leave the register domain unreset, because its
       clock was stopped, and the core reads enable and geometry as X.
     - high
     - Whenever the resets overlap, the core's internal reset is held until the register
       domain's has ended.
     - every bench run starts with both resets together at minimum length. Bench runs
       ``test=resets,seed=1`` and ``seed=2`` (both at minimum length at a random skew
       mid-frame, an access in the first cycle after), four-state reset simulation
       (``make check-reset-x``)
   * - DR-5
     - With four entries a bucket, row 0 returns at most four earlier positions, so candidate
       slots beyond the fourth never reach 16 rows.
     - high
     - A bucket holds ``SCROLL_CANDIDATES`` entries, read as ``SCROLL_CANDIDATES``/4 words back
       to back.
     - bench run ``test=scroll`` (a first row that matches six earlier rows, copied only
       through the sixth slot) and ``test=latency``. At 16 candidates the first command left
       11 to 12 cycles after the last beat (run 004_candidates_c8), so the parameter is 8.
   * - DR-6
     - A 0.064 um trunk wire on M6 or M7 breaks the width table and the deck's M6.W.3 and
       M7.W.3 rules.
     - high
     - Trunk and H-tree wires at 0.160 um with at least 0.072 um spacing, and the grid corridor
       sized from that.
     - sign-off DRC and routing checks on the routed trunk, not run yet (no routed run)
   * - DR-7
     - The kit's SS tables give about 385 ps of insertion for ``clk`` and 435 ps for
       ``clk_reg``, because the clock gate stage was left out.
     - medium
     - The leaf budget includes the gate, the trunk uses few large fast buffers on legal-width
       wire, and a trial tree at SS comes before the outline is frozen.
     - trial tree on the 16-candidate netlist: 407 ps at SS against 350, routed skew
       estimate 115 ps against 80, ``clk_reg`` 387 ps within 420 (Trial clock tree at the slow
       corner). Open. Then ``make check-clock`` at every corner on the final layout.
   * - DR-8
     - With the scan flop's 118 ps clock-to-output, 30 ps setup and 5% OCV, a cycle leaves
       about 710 ps of logic, not 790.
     - medium
     - The budget is 710 ps, and the CRC steps, the vote and the replacement loop are sized to
       it.
     - placed timing at SS: setup WNS +38.7 ps at 8 candidates (run 004_candidates_c8)
   * - DR-9
     - The fakeram views charge 1.345 pJ a clock edge, 46 mW for 16 macros clocked every
       cycle, and every input needs 50 ps of hold, about 1,600 hold buffers at FF on a late
       macro tree.
     - low
     - Each macro's clock is gated by its access enable, the estimate is 130 mW, and macro
       clock pins sit about 40 ps ahead of their flops.
     - hold buffers after the tree: 8,829, and 5,322 with the chains reordered by clock net
       (runs 002_clock_tree and 003_chain_order, 16-candidate netlist). Power and IR on the
       sustained workload not run yet.
   * - SR-1
     - The plan's one-bit previous-frame flag cannot be rewritten for 512 entries at every frame
       boundary. Read as a parity it also accepts entries from three frames back, and a
       band-stripe whose 16 rows match such entries is copied from rows that the previous frame
       no longer holds.
     - high
     - A 2-bit frame number in each entry, only frame - 1 matches, rewrites drop older entries,
       and a scrub walker sweeps every word within one frame so no entry lives until its field
       aliases.
     - bench run ``test=scroll`` (rows from two frames back must not give a copy)
   * - SR-2
     - A copy-rect of the next frame can overtake the current frame's last commands and its
       ``FRAME_END``, and a client that copies from the frame being built reads rows that the
       same frame has already rewritten.
     - high
     - Copy-rects read the previous complete frame, and no command crosses a ``FRAME_END``.
     - ``protocol_copy_rect_crosses_frame_end``. Every bench run checks frame order, and
       ``test=geometry`` copies from and into the first and last rows.
   * - SR-3
     - After a core reset in mid-frame the client keeps part of the aborted frame and its old
       slots, while ``s_prev`` and the index describe other pictures, so unchanged tiles of the
       next frame are never resent.
     - high
     - The first complete frame of each display after a core reset is fresh, and the reset
       clears the index and flushes the cache with a ``CACHE_FLUSH``.
     - ``protocol_no_fresh_frame``, ``protocol_no_flush_after_reset``, bench runs
       ``test=resets,seed=1`` and ``seed=2`` (core reset mid-frame, then the next frame of each
       display)
   * - SR-4
     - A display-band has 512 index entries for up to 2,160 rows, so on a tall display most rows'
       earlier positions are lost and most scrolls go undetected.
     - medium
     - Closed in the RTL with RV-1: the index now holds a window of last frame's rows, which come
       back on ``s_prev``. A missed scroll costs compression and never correctness, because a
       copy-rect needs all 16 rows to agree.
     - bench runs ``test=scroll`` and ``tall``: 9 of 27 found at 256 rows and 0 of 62 at 1,024
       rows with the first index (449d569), 494 of 494 at 64 x 2160 with the new one (run 017)
   * - SR-5
     - Without frame markers one missing or extra ``s_prev`` word, after a dropped pixel frame
       or a core reset, shifts every later compare onto another tile's hash, and changed tiles
       compare as unchanged and are never sent.
     - high
     - ``tuser`` (first hash of a frame) and ``tdest`` (display) on both hash streams. Words
       before the marker are dropped, and a display mismatch makes the frame fresh.
     - bench run ``test=geometry`` (stray beats and hash words ahead of the first frame,
       hashes under the wrong display)
   * - SR-6
     - A no-scroll decision 6 to 8 cycles after the band-stripe's last beat, followed by the
       first tile's read, compare, loop, command and output register, puts the first command
       11 to 13 cycles after the last beat, over the limit of 10.
     - high
     - The first held tile of the complete band-stripe is looked up speculatively during the
       decision and commits in the cycle after it, or is discarded with nothing written.
     - ``pipeline``, ``protocol_*`` speculation runs, bench run ``test=latency`` (10 cycles at
       8 candidates)

   * - RV-1
     - The scroll detector sends no copy-rect on a display of product height: 0 of 62 scrolled
       band-stripes at 1,024 rows and 9 of 27 at 256. The index keeps 512 entries a display-band
       pair for up to 2,160 rows, so no on-chip index can hold a frame of row positions.
     - high
     - Closed in the RTL. Last frame's band-row CRCs come back on ``s_prev`` ahead of the
       current row, and the index holds a window of them (third version, IX-1 to IX-9, V3-1 to
       V3-6). The bench finds every agreeing band-stripe it offers, 494 of 494 at 64 x 2160 and
       603 of 603 on text pages. The RTL is frozen at 76792df and went through ``make signoff``
       in run 019, where the bench finds the same on the RTL and passes on the final netlist.
     - bench runs ``test=scroll``, ``tall``, ``text`` and ``wide``, runs 017 and 019
   * - RV-2
     - At 8 candidates the design places 42,393 cells against about 50,000, because a bucket's
       words are read one after another and 16 candidates took 11 to 12 cycles.
     - medium
     - Partly closed. The reworked index reads a bucket in one cycle on all eight macros, and the
       latency run gives 9 cycles at 8 and at 16 candidates. The size now binds instead: 60,694
       cells and 7,620 um2 synthesized at 8, over what the die ceiling leaves at 52%, so
       ``SCROLL_CANDIDATES`` stays at 8 and the planned size is corrected (Size).
     - synthesis and bench run ``test=latency``, run 017
   * - RV-3
     - The tree step balances ``clk`` to 48.7 ps at placement and the routed tree reads 146.2 ps,
       because the placement wire model (M6 and M7, 12.2 ohm/um) does not describe the routed
       clock nets (28.7 ohm/um below the taps, up to twice their length around the macros), and
       the H-tree's north-south branches routed on M5 at minimum width.
     - high
     - Closed in run 026: the feed and the trunk on M6 and M7 are in the flow, and the ECO
       stage shares the loads of wide slow nets among driver copies; ``make check-clock`` on
       run 026's final layout passes, ``clk`` 338.6 ps at SS with 61.0 ps of skew, ``clk_reg``
       353.3 ps (20.1 ps). Before: the wide M5 rule took 25 ps out of the north-west H branch; a wire model from the
       extraction (30 ohm/um) makes the estimate's latest arrival right but not the late
       registers stand out, and a balance pass on global routes moved drivers onto slower nets
       (145.6 ps at SS after both). The late registers sit in the channel between the old
       scroll macro columns; the next floorplan (RV-8) changes that channel. Run 019, the
       retimed RTL with the same tree scripts: skew 71.7 ps at SS, 59.7 at TT and 53.4 at FF
       (met); insertion 399.1 ps at SS against 350 (open then).
       Run 020, the third freeze: the clock balance's hoisting of late leaf drivers ran away
       (skew 93.4 to 407.9 ps) and is now off; without it the tree balances to 67.1 ps at
       placement. Run 021, the third freeze's clean ``make signoff``: skew 60.4 ps at SS (met),
       insertion 384.8 ps at SS against 350 (open). Run 023, with SLVT clock gates and the
       tree builder's tap roots bypassed: insertion 373.0 ps at SS (open), skew 77.8 ps (met);
       the trunk's verticals still route on M5, and the latest register's path spends 78 ps on
       two wires, the west H branch and a north-west tree net 163 um wide. Run 025 (study): a
       feed for the north-west tap from the trunk's corner and the trunk on M6 and M7 met
       both targets (338.5 ps, skew 60.6 ps) but not setup and slew after the ECO stage, and
       was not adopted then; run 026 adopted it with the ECO stage's split of wide nets.
     - runs 014_tree_and_agreement, 015_balance_on_routes, 019_clean_signoff,
       020_third_freeze, 021_clean_signoff, 023_clean_signoff, 023_trunk_layers,
       025_west_feed and 026_west_feed_split, ``make check-clock``
   * - RV-4
     - 6,896 hold buffers for +1.2 ps of hold, from the routed skew, SRAM clocks up to 77 ps
       after and 75 ps before their launching registers, and a two-corner session that puts
       ``clk_reg`` 75.4 ps late at the fast corner.
     - medium
     - Hold is repaired only in sessions with one corner loaded (at FF after the tree, and in the
       ECO stage at SS and then FF). Run 014: 5,412 hold buffers after the tree and 152 in the
       ECO stage, against 6,896 and 194; hold +5.1 ps at FF at sign-off. SRAM clocks lead by
       10.9 to 70.0 ps at SS, against the plan's 40. Run 019: 5,313 hold buffers after the
       tree and 4 in the ECO stage, hold +4.3 ps at FF at sign-off; SRAM clocks lead by 3.6 to
       46.1 ps at SS. Run 021: 5,267 hold buffers after the tree and 7 in the ECO stage, hold
       +8.4 ps at FF at sign-off; SRAM clocks lead by -22.1 to 62.8 ps at SS.
     - runs 014_tree_and_agreement, 019_clean_signoff and 021_clean_signoff
   * - RV-5
     - The flow times a different design from sign-off: SI pins free of setup in the flow and
       timed at sign-off, vias at 0 ohm in the flow's extraction and at the platform's values in
       sign-off's, and the fast corner's register clock latency from the slow corner.
     - high
     - SI pins keep their setup check in the flow's constraints, the flow's extractions set the
       cut resistances that sign-off sets, and hold is repaired one corner at a time. Run 014:
       the flow's final setup reads +16.7 ps at SS against sign-off's +6.8 ps, and slack
       passes at every corner in both modes. Run 019: the flow's final report reads +10.1 ps
       of setup at SS, and so does sign-off; in run 021 both read +9.4 ps.
     - runs 014_tree_and_agreement, 019_clean_signoff and 021_clean_signoff
   * - RV-6
     - 18 pins over the slew limit at SS after the ECO stage, whose repair ran on extracted
       parasitics that do not cover its own new nets, before a full re-route.
     - medium
     - Closed in run 019: no pin over the slew or capacitance limit at any corner in either mode
       (worst 292.7 ps at SS against 320); the same in run 021. Earlier: the ECO stage's repair keeps a 20% margin against its full re-route (run
       014: 9 pins at SS, worst 448.9 ps, none at FF), and drivers of pins still over after the
       route take their SLVT flavour (9 to 6 pins on run 014's parasitics). The rest need a
       stronger driver placed and routed.
     - runs 014_tree_and_agreement and 019_clean_signoff
   * - RV-7
     - The starting utilization is 50.1%, set by this floorplan's own rule that every macro
       group stands 100 um from the southwest corner, while the 52% is the requirements'.
     - medium
     - Open. The outline is derived again from the new synthesis, and the corner keep-out no
       longer binds. At 52% the die would pass the locked ceiling, so the outline keeps the die
       within it and starts at 53.4% (specification, Floorplan).
     - ``make check-floorplan`` on the new RTL's placement, run 017 (start_utilization in the
       pending list)
   * - RV-8
     - The scroll block's read data crosses its macro column to logic in the south.
     - low
     - Open: with the index rework the detector's logic goes to its macros' pin edges.
     - floorplan of the next RTL freeze
   * - RV-9
     - Five mutants survive run 013's sign-off.
     - low
     - No port-level test was found: each was rebuilt at the RTL and run beside the clean design
       over 29 bench runs with every output equal in every cycle. For the FIFO mutant a
       k-induction proof on the tile queue (free inputs, smtbmc z3) passes and fails on two
       deliberately wrong variants; it is not part of the repository. Listed (pending list,
       mutant_survivors). On the third freeze's draw the ruled-lines case of ``test=text``
       catches two control survivors, the band-0 count of background rows and the crowded CRC
       taken from run extensions. Three survive, each listed with the reason no test reaches it.
     - sign-off mutants (27 of 30, 18 of 20 on run 013's RTL; 28 of 30, 19 of 20 on the third
       freeze with the ruled-lines case)
   * - IX-1
     - A frame clears the flags, and its first insert into a bucket writes one word and sets the
       flag. The other seven words still hold entries from two frames back, which then read as
       current: at 3840 x 2160 scrolled 40 rows a frame, a stale entry at offset +80 collects
       all 16 rows ahead of the true +40 and the client copies the wrong line. Power-up X reaches
       ``m_cmd`` the same way.
     - high
     - The first write of a parity to an address writes all eight words: the new entry, the
       other parity's flagged entries, and zero elsewhere. It covers the background bucket too.
     - bench run ``test=scroll`` (rows from two frames back, in either parity, give no copy),
       four-state reset simulation (``make check-reset-x``)
   * - IX-2
     - Row 0 band 0 of a 3840 x 2160 frame is looked up at cycle 258 with rows 0 to 31 in, so a
       page scrolled by +40 gets no copy in band-stripe (0, 0). At 64 wide stripe 0 misses every
       offset above +8.
     - high
     - The pixel input holds while the band row due next lacks the row word of
       min(y + 128, H - 1). Row 0 of a band-stripe is no longer held (V3-2).
     - ``stream_no_pixel_hold``, bench runs ``test=tall`` (64 x 2160 scrolled across the range)
       and ``test=wide`` (3840 x 2160, bands at +48, -16, +128 and -128, -1 and +1)
   * - IX-3
     - At 1024 wide with ``m_cmd_tready`` low from the start of stripe s - 1, stripe s's tile
       words wait for their buffer and rows 16s + 128 on wait behind them. Rows 16s to 16s + 13
       are looked up without them, and a scroll of +120 is missed.
     - medium
     - The hold of IX-2 covers it: the pixels stop at the start of stripe s.
     - bench run ``test=backpressure`` (``m_cmd_tready`` low for 1,200 cycles across a stripe
       boundary at 1024 and 3840 wide)
   * - IX-4
     - With the hold of IX-2, the 128 row words a band needed at a frame start stall it about
       1,010 cycles at 3840 x 2160, 250 at 64 x 2160 (3.89 pixels a cycle) and 110 at 64 x 64
       (3.61).
     - high
     - The next frame's rows 0 to 127 are preloaded during the frame in progress into the other
       parity (one entry bit, two flag sets). What stalls remain is stated (V3-2).
     - bench runs ``test=workload`` (4.000 pixels a cycle), ``test=tall`` and ``test=text``
       (back-to-back 64 x 2160 frames), ``test=latency`` (3840 wide after 64 x 64)
   * - IX-5
     - With frames back to back the next frame's start clears the flags before the last lookup
       of the frame before reads its bucket, so band-stripe (S - 1, B - 1) is never copied, and
       a dropped vote would hold back ``FRAME_END``.
     - medium
     - A parity's flags are cleared after its frame's last decision and the next frame's rows 0
       to 127 are in. The parity of IX-4 keeps the two frames apart.
     - ``stream_clear_at_frame_start``, bench runs ``test=tall`` and ``test=text``
       (back-to-back frames of one display) and ``test=workload``
   * - IX-6
     - Text page at 3840 x 2160, 20-row pitch with 4 blank rows, scrolled by +60: 14 to 15
       blank runs share one bucket with Poisson(3.5) other rows, the runs that find no slot ahead
       of the lookups never return, and about one band-stripe in ten is not copied.
     - high
     - Rows of the band's background CRC F are held apart from the hashed buckets. In the second
       version as flop rings, in the third as runs in a 48-entry background bucket, with F per
       display in side words.
     - bench runs ``test=text`` (64 x 2160 text page scrolled) and ``test=wide`` (3840 wide text
       page with a picture)
   * - IX-7
     - At 64 wide row y is looked up three cycles after its last beat, and an insert in between
       can free a slot whose run ends at row y - 128, so a full bucket loses offset -128.
     - low
     - A slot is free only out of reach of every lookup to come: end < p - 289 from the inserted
       row, and for the other parity's entries end < H' - 162. The second version's 288 could
       free row 0's run that row m joins at offset -128.
     - ``stream_margin_short`` (reach of the coverage rule), bench run ``test=tall`` (offsets
       -128 and +128). The join at -128 with ``s_prev`` 160 rows ahead is not yet covered.
   * - IX-8
     - A row word where a tile word is due is written as a tile's previous hash, a misalignment
       found mid-frame makes the whole frame fresh, and the word count after a geometry change
       is not stated.
     - low
     - The kind is checked, stripes from the next one on are fresh, the counts of the new
       geometry are stated, and a fresh frame counts no row or band field in ``ERR_PREV``. A
       wrong row number sets ``ERR_PREV``, which the second version's RTL missed.
     - bench run ``test=geometry`` (misaligned words, a row word with a wrong row, hashes under
       the wrong display)
   * - IX-9
     - The window index adds about 3,000 flops and 15,000 cells net, and the outline fixed at
       RTL freeze no longer fits.
     - low
     - Size is measured after synthesis. The second version came to 117,110 cells at 8
       candidates and was replaced by the third, estimated at about 2,690 um2 (Size). The outline
       is derived again at RTL freeze.
     - synthesis of the third version, not yet run
   * - V3-1
     - 64 x 2160 scrolled by +16: the precompute for the next row reads at E + 7, E + 9 and
       E + 11 and ends at E + 13, and a hold that waits for it stalls every row for 4 cycles, 56
       a stripe, about 3.3 pixels a cycle. The workload's second 64 x 64 frame would lose 252
       cycles (3.994). Without that wait, a held 64-wide band row stands five cycles before its
       end, under the seven that a grant needs, so a row word that arrives at the hold never
       gets its precompute and the band-stripe loses its copy.
     - high
     - The hold waits for the row word, and a row word that arrives while it stands keeps it up
       until the precompute is granted. A standing hold allows the grant at five cycles to the
       row's end instead of seven. The precompute comes ahead of new insert pairs and ends
       before the row's pre-read. A decision without it takes no F-hit bits.
     - bench run ``test=tall`` (64 x 2160 scrolled by +16 with the preload in before the pixels
       start, no stall allowed). Row words that arrive at the hold point: ``test=tall`` (a 64 x 272
       document and 64 x 288 blank pages with ``s_prev`` at 0.85 of the pixel rate),
       ``test=geometry`` (1088 wide) and ``test=wide`` (3840 wide), where a tile command for a
       band-stripe that the model copies fails.
   * - V3-2
     - The preload runs in rows H - 32 to H - 1, 96 pairs at 64 wide, so at most 95 of 128 words
       are in and a 64 x 2160 frame after another stalls about 90 cycles (3.990). 3840 wide
       after 64 x 64 stalls about 1,000 cycles, not 600.
     - medium
     - Row 0 of a band-stripe makes no bank read and is not held. The remaining stalls are
       given as measured in the specification (Throughput at a frame start).
     - bench runs ``test=tall`` and ``test=text`` (64 x 2160 after a fresh and after a scrolled
       64 x 2160 frame) and ``test=latency`` (3840 x 64 after two 64 x 64 frames) print the stall
       cycles, and each fails a stall over the specification's figure (94, 116 on text pages, 0
       at 3840 wide).
   * - V3-3
     - A fresh stripe's prefetch completes without any release. In a fresh 1024 x 2160 frame
       with ``m_cmd_tready`` low from row 16(s - 1) to past row 16s + 15, stripe s writes its 64
       hashes over stripe s - 2's unread keys, and a later ``CACHE_REF`` names a slot that holds
       other pixels.
     - high
     - The compare's hold at a stripe's last row waits for the release of its buffer in every
       stripe. Fresh words are still taken early.
     - bench run ``test=cache`` (fresh 1024 x 2160 frame after a core reset, ``m_cmd`` stalled
       across stripes 3 and 4, stripes 5 to 7 repeating stripe 2's tiles, every command checked
       by the client mirror)
   * - V3-4
     - PDF viewer at 3840 x 2160: 30-row grey gaps between pages make grey the longest run, and
       the 14 white runs of a window share one bucket with Poisson(3.75) others, so about one
       scrolled band-stripe in ten is not copied.
     - medium
     - F of the next frame is the band's crowded CRC, a CRC whose new run finds four live runs of
       it in the words read (rows 128 on, the latest wins), and otherwise the longest run.
       Background runs count too, so a crowded F keeps itself instead of falling back every
       other frame.
     - not yet covered
   * - V3-5
     - At 3840 wide the precompute for band b ends 960 cycles before band b uses it, with three
       other bands' events between. The per-band F-hit bits, uniform choice and done bit (76
       flops at 8 candidates) and the side words' third write source are missing from the area
       list, about 50 um2 against a 260 um2 margin.
     - low
     - Rows added to the estimate (Size). The decision at RTL freeze uses measured synthesis.
     - synthesis of the third version, not yet run
   * - V3-6
     - Run X ends at row p - 2, row p - 1 (Y) finds no free slot and row p is a background row.
       If X still counts as the open run, its bit [0] is set, and a band-stripe of X and fifteen
       background rows copies row Y onto a background row.
     - low
     - A row not kept, a failing word and a frame start clear the open run, and the extension
       and bit-[0] writes check on the held word that the run ends at p - 1 (and for an
       extension that its CRC is c).
     - bench run ``test=scroll`` (a full bucket on a 64 x 256 page, then X, Y and blank rows,
       and X2, Y2, X2, with no copy allowed)

Model counterexamples
---------------------

The Murphi models (specification, section Protocol models) check each rejected alternative of
a rule and require it to fail. Each failing trace is a case for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - run
     - failing trace
     - bench case
   * - ``pipeline_victim_left_empty``
     - Two different new keys two cycles apart into an empty set. Only the hit bit of the first
       lookup's victim way was replaced, so the second also takes way 0 and the first tile is
       lost. The reference puts it in way 1.
     - two different new tiles back to back into one empty set, for instance right after a flush
   * - ``pipeline_no_victim_compare``
     - Two equal new keys two cycles apart both miss and the key is stored twice.
     - a run of identical new tiles
   * - ``pipeline_reads_any_cycle``
     - A lookup one cycle behind another overwrites the first one's result before its write.
     - lookups offered every cycle, the cache takes one every second cycle
   * - ``pipeline_forward_on_set``
     - Lookups two cycles apart in two sets of one PLRU word. The second writes back the word it
       read and undoes the first one's update.
     - two sets with equal set[10:4], looked up alternately
   * - ``pipeline_forward_after_flush``
     - The first lookup after a flush takes the PLRU word of the last lookup before it, and the
       cleared bits come back.
     - a flush between two lookups in one PLRU word, then replacements in that word
   * - ``pipeline_forward_from_discard``
     - A lookup of the same key two cycles after a discarded speculative lookup takes the
       discarded fill as a hit and references a slot that was never written.
     - a copied band-stripe whose first held tile is new, and the same tile first in the next
       band-stripe
   * - ``pipeline_start_during_speculation``
     - A lookup started while a speculative lookup waits overwrites its held result.
     - a late decision with backlog waiting in the queue
   * - ``protocol_flush_during_speculation``
     - A register flush between a speculative lookup's decision and its commit empties the
       cache, and the commit then sends ``CACHE_REF`` to a slot the client has just emptied.
     - ``CTRL.flush`` written in the cycles around a no-copy decision whose first tile hits
   * - ``protocol_lookup_during_speculation``
     - With the set full, a backlog miss taken while the newest band-stripe's first tile waits
       replaces the way that tile hit in, and the commit references a slot that now holds
       another tile.
     - a full set, the waiting first tile hitting in the PLRU victim way, an older backlog miss
       in the same set
   * - ``protocol_discard_writes``
     - A discarded speculative lookup that still updates the PLRU bits leaves the host's cache
       ahead of the client's mirror, with no command to show for it.
     - a copied band-stripe whose first held tile would miss, then lookups in the same set
   * - ``protocol_no_fresh_frame``
     - A core reset after a frame's last beat but before its ``FRAME_END``. The next frame
       compares against hashes of a frame the client never completed, and its unchanged tiles
       are never sent.
     - core reset between a frame's last beat and its ``FRAME_END``, then the same picture again
   * - ``protocol_no_flush_after_reset``
     - A core reset before the first ``CACHE_FLUSH`` has left leaves the client's mirror
       unknown while the host's is empty.
     - the first command after every core reset is ``CACHE_FLUSH``
   * - ``protocol_early_speculation``
     - A speculative lookup started at the first held tile of an incomplete band-stripe blocks
       the backlog, the full queue stops the pixel input, and the band-stripe's decision never
       comes (deadlock).
     - a queue filled by backlog under ``m_cmd`` back-pressure while the next band-stripe's
       first tile is held
   * - ``protocol_copy_rect_crosses_frame_end``
     - A copy-rect of frame 1 decided while frame 0 still has lookups left reaches the client
       before frame 0's ``FRAME_END``.
     - a scrolled band-stripe early in a frame that follows a frame with a long lookup backlog
