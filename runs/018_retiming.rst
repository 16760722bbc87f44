Scroll detector, tile queue and cache retimed for the clock
===========================================================

Run 017 placed the new scroll index at -307.3 ps of setup at SS with ideal clocks (1,198
endpoints, TNS -133 ns). Most of its worst paths were 20 to 25 logic levels: a band or step
register with a large buffer tree selecting a band's state, a 32-bit compare, AND and OR trees
and a priority pick, all in one cycle. A trial of the tree step on that placement showed how far
the flow's own repair reaches: it ended at -131.3 ps after the tree, with every endpoint group of
the detector still failing.

Changes
-------

The RTL was restructured unit by unit, with every port of the units and every cycle at the
block's ports kept (76792df):

- vote: the band state is updated a cycle after the row event from registered copies of the
  row's flags; the lookup CRC and stage A's operands come from a one-hot copy of the sweep band;
  the coverage array's offsets are registered a cycle ahead; stage C picks in halves; the
  run-length test is carry-free; the precompute's row threshold, min(y + 128, H - 1), is
  registered with the next row and height it came from, so the request and the bank address
  wait only on the compare with the rows in (specification, Scroll detector);
- scroll and bank: every choice of the bank port but the lookup's is made from flops, and the
  lookup takes the port last; the written flags are read as a row of 16, then one flag; the
  row event's state is selected a cycle ahead; ``pixel_in`` decodes ``s_pix_tdest`` only into
  selects among values held in flops;
- tile queue and cache: the cache key's fields load on ``lookup_ready``, the head's epoch and
  flags come from one-hot registers, the late copy-rect candidate from registered copies, and the
  command counters count by bytes.

One register-bench mutant (``tb/unit/tenc_regs_run.sh``) named a line of the clock and reset
unit that an earlier change had rewritten, so the bench stopped with "changed nothing"; it now
names the current line and fails as it should.

Results
-------

Setup at SS, worst slack and failing endpoints. Synthesis is timed without wires, placement with
placement parasitics and ideal clocks, the tree step and global route after their own repair.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - stage
     - run 017 (304a740)
     - first merge (not kept)
     - 76792df
   * - synthesis
     - -140.0 ps, 263
     - -198.2 ps, 63
     - -57.2 ps, 45
   * - placement, before repair
     - -307.3 ps, 1,198, TNS -133 ns
     - -153.7 ps, 561, TNS -20.1 ns
     - -198.0 ps, 331, TNS -10.4 ns
   * - tree step, after repair
     - -131.3 ps (trial, stopped)
     -
     - +0.06 ps, 0
   * - global route, before and after repair
     -
     -
     - -45.9 ps (218) to +0.07 ps (0)

The first merge took each unit's first passing version. Its bank address still waited on the
precompute request, which compared the band's next row plus 128 with the frame height and the
rows in, all in the grant's cycle. Registering the threshold took that group from -198.2 to
-57.2 ps at synthesis.

At placement the worst paths of 76792df are the written-flag read into stage A's run and entry
matches (-198.0 ps, 26 endpoints) and the age compares on the macro outputs into the insert pick
(-152.4 ps). Both read well at synthesis (over +120 ps) and lose their margin to the wires of
the 512 written flags and the read data. The tree step's repair closes them with 719 resized
cells, 24 buffers and 27 threshold swaps.

Hold after the tree step, with the fast corner alone: -68.9 ps before repair, 5,313 buffers
(5,436 on run 017's placement in the same trial).

The bench, coverage and mutants checks pass in a clean clone with an empty home (the CI dry run
of ``.ci/run`` at 76792df, 49 minutes, also ``signoff run --early`` and 13 of 13 floorplan items):

::

   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS outline.utilization    53.6% at the start (7764 um2 cells, TENC_CELL_AREA 7620, 27252 um2 macros, 65306 um2 core), 55.9% as placed
   PASS scan.chains            24 chains, 8962 flops, longest 382

Every bench figure is as in run 017: 4.000 pixels a cycle, 9 cycles of latency, and every
agreeing band-stripe found (494, 603, 61, 98, 53, 380 and 22 of as many offered). The mutants
are 28 of 30 and 17 of 20 caught, with the same survivors as in run 017.

Synthesis went from 60,694 to 60,569 cells and from 7,620 to 7,764 um2, with 8,962 flops
(8,617). The outline is unchanged, since the die ceiling sets it.

Routed layout
-------------

The flow went on from that global route in the same work tree (not a clean checkout): detailed
route with 12 threads (68 minutes, 32,415 markers after the first pass, 0 after the last), fill,
the final report and the GDS (``make route``, ``make finish``). This base layout has not been
through the ECO stage. The sign-off command ran on it with a copy of the configuration naming
``base/6_final.*`` (``--only slack,electrical,clocks,parasitics,corners,routing``; console output
in ``runs/018_signoff.txt``):

::

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.035969 ns (at least 0), scroll.bank.flag_address[7]$_DFF_P_/QN to scroll.vote.entry_match[6]$_DFFE_PP_/D; 54 of 20053 endpoints miss, by 0.5455 ns in all
   PASS  corners      14 of 14 items passed
   PASS  routing      7 of 7 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 66.498 ps (at most 60), scroll.crowded_crc[0][29]$_DFFE_PP_/CLK; 8 of 8962 pins over

Hold passes at every corner in both modes (+5.3 ps at FF, +15.5 ps at SS), and so do the port
paths. No pin is over the slew or capacitance limit, which every earlier layout missed (RV-6).
The only setup miss is the written-flag read into stage A's matches at SS, the path that was
worst at placement. The clock pin slew misses are eight registers of one leaf; the ECO stage's
route phase moves such registers off upper tree nets, and it has not run.

The clock check on the extracted base layout (``scripts/check_clock.tcl``):

::

   slow     func   clk      register    8773    327.5    360.2    401.7     74.2 FAIL insertion over 350
   slow     func   clk_reg  register     189    378.6    384.8    387.4      8.8
   typical  func   clk      register    8773    270.7    295.9    323.6     52.9
   fast     func   clk      register    8773    241.5    262.5    287.6     46.1

``clk`` now meets its 80 ps of skew at every corner (74.2 ps at SS, against 145.6 ps in run 014),
and misses its 350 ps of insertion at SS only, by 51.7 ps. The tree scripts are those of run
014 and the macro placement is unchanged, so the registers' new spread is the likely cause;
it was not analysed register by register. SRAM clocks
lead their launching registers by 4.1 to 45.7 ps at SS.

Threshold swaps on the base layout
----------------------------------

The ECO stage's swap and apply phases alone (flow/eco.tcl, ECO_PHASE swap, then apply, in a flow
variant of their own on a copy of the base routed database), then fill, final report and GDS. The
swap phase extracted the layout and gave 746 cells on the paths short of 10 ps at SS their SLVT
flavour, which keeps footprint and wires (``ECO swap pass 8, 14 cells slow: setup worst 10.2 ps``).
The sign-off command on that layout (``--only slack,electrical``):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   setup/func/SS 0.010177 ns (at least 0), scroll.vote.event_background$_DFFE_PP_/QN to scroll.vote.entry_low[10][2]$_DFFE_PP_/D
   hold/func/FF 0.003313 ns (at least 0), scroll.issue_parity$_DFFE_PP_/QN to scroll.background_loaded[1]$_SDFFE_PP0P_/SI

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off at SS unless named
     - base layout
     - with the 746 swaps
   * - setup, func
     - -36.0 ps (54 endpoints)
     - +10.2 ps
   * - setup at TT and FF, shift at SS
     - +135.6, +194.0, +479.6 ps
     - +135.8, +193.7, +478.9 ps
   * - hold at SS, TT, FF
     - +15.5, +10.7, +5.3 ps
     - +15.5, +10.7, +3.3 ps
   * - pins over the slew or capacitance limit
     - 0
     - 0
   * - SLVT cells
     - 1,332 of 67,418 (2.0%)
     - 2,078 of 67,418 (3.1%)

This is not the ECO stage as ``make eco`` runs it: its hold and route phases (hold repair with
each corner alone, registers moved off upper tree nets, repair on extracted parasitics and a full
detailed route) did not run, and neither did the clock, routing, DRC, LVS, IR, power, gate-level
bench, equivalence or register checks on this layout. The clock pin slew miss stands on it.
Not met or not checked
----------------------

- No clean ``make signoff`` ran on this RTL. The routed layouts above come from one work tree,
  stage by stage, and the sign-off command ran only the checks named.

- The bench runs took 47 s in the CI dry run, run eight at a time on a machine that was placing
  a design beside them, against the 40 s that the sign-off command asks for. Built by hand from
  the sign-off command's build line and run one after another at a load of about 5, the twelve
  runs took 37.8 s on the new RTL and 31.6 s on run 017's. The new RTL is 20% slower to simulate
  and within the 40 s only on a quiet machine.
- Static timing at synthesis moves by up to 70 ps between runs of the same RTL, since ABC maps
  the flat design anew each time; the figures above are one run each.
