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

Not met or not checked
----------------------

- The bench runs took 47 s in the CI dry run, run eight at a time on a machine that was placing
  a design beside them, against the 40 s that the sign-off command asks for. Built by hand from
  the sign-off command's build line and run one after another at a load of about 5, the twelve
  runs took 37.8 s on the new RTL and 31.6 s on run 017's. The new RTL is 20% slower to simulate
  and within the 40 s only on a quiet machine.
- Static timing at synthesis moves by up to 70 ps between runs of the same RTL, since ABC maps
  the flat design anew each time; the figures above are one run each.
