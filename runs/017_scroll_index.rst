Scroll index rebuilt on last frame's rows: bench, synthesis and first placement
===============================================================================

The first scroll index kept 512 entries a display-band pair and found no scroll on a display of
product height (RV-1). The new index takes last frame's band-row CRCs back from the host on
``s_prev``, ahead of the current row, and holds a window of them in the eight 256x128 macros:
60 hashed buckets a band, a bucket of background runs and side words for each display's
background CRC (specification, Scroll detector). It is the third version of that scheme. The
second synthesized to 117,110 cells at 8 candidates and was replaced before it landed. The
scheme was reviewed before its RTL (IX-1 to IX-9, V3-1 to V3-6 in the design review table).

Bench
-----

The sign-off command's bench, coverage and mutants checks on the new RTL after its timing
restructure (``make bench`` in a clean clone, excerpt in ``runs/017_signoff_bench.txt``):

::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        15 of 15 items passed
   PASS  coverage     12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   mutants: all 28 caught, 2 survived, 1 set aside; control 17 caught, 3 survived, 2 proved equivalent

The same checks passed on the RTL before the restructure, with the same figures and survivors.
Four mutants of the first draw on the new RTL survived the bench as it was first written (24 of
30, under the bar of 26). Two cases in ``test=scroll`` catch them now: four buckets filled so
that a row-m candidate sits in the last entries of its bucket, and band 3's last band-stripes
decided while the next frame's preload opens. The survivors are listed with their reasons in
``signoff/pending``.

Figures of the twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - pixels a cycle, workload and 3840-wide runs
     - 4.000 and 4.000
   * - band-stripe's first command after its last beat
     - 9 cycles
   * - agreeing band-stripes found, of those offered
     - 494 of 494 distinct rows (64 x 2160), 603 of 603 text, 61 of 61 crowded background,
       98 of 98 mixed pages, 53 of 53 edges, 380 of 380 around resets and display changes,
       22 of 22 at 3840 x 160, 0 offered beyond the range
   * - stall of a 64 x 2160 frame after another 64-wide frame
     - 94 cycles distinct, 116 text; 6 and 28 after a fresh frame; 0 with every row word ahead
   * - hash streams at 3840 wide, mean and peak words a cycle
     - ``m_hash`` 0.0198 and 0.266, ``s_prev`` 0.0112 and 0.5

The sign-off bench runs the 3840-wide pair at 160 rows to stay within its 40 seconds. The same
run at full height (``+test=wide +rows=2160``, the bench binary of the sign-off build, run by
hand, 54 s) passed: 4.000 pixels a cycle, 407 of 407 agreeing band-stripes found, ``m_hash``
0.0198 and 0.266 words a cycle, ``s_prev`` 0.0102 and 0.5.

Synthesis
---------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - synthesis (standard cells)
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
   * - first index, flat, 8 candidates (7500dc3)
     - 34,105
     - 7,227
     - 4,619

The detector alone (units kept) takes 3,979 um2 against the 2,800 um2 planned, and the rest of
the block 3,985 um2 as planned. At 52% the die would pass the locked ceiling of 67,600 um2, so
the floorplan script keeps the minimum width and the tallest core within the ceiling: 245.808 x
265.68 um, die 250.128 x 270.0 um (67,535 um2), 53.4% at the start (53.0% before the timing
restructure).

Placement
---------

``make place``, ``signoff run --early`` on the placed database and ``make check-floorplan`` ran
in a clean clone of the new RTL before its timing restructure (24bddb2) with the outline above
(``TENC_CELL_AREA`` then at 7,805, which gives the same outline, since the ceiling binds).

::

   PASS  placement    2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed
   PASS outline.utilization    53.0% at the start (7390 um2 cells, ..., 65306 um2 core), 55.8% as placed
   PASS pins.sides             499 ports on their edges in table order
   PASS scan.chains            24 chains, 8486 flops, longest 361
   check_floorplan: 13 passed, 0 failed

The placed design has 63,123 cells (taps aside) before the clock tree, against about 50,000
planned for the whole block after it.

Setup at SS with ideal clocks after detailed placement is far from met:

::

   detailed place report_worst_slack: worst slack max -434.91
   tns max -336036.03 (1,817 endpoints)
   scroll.vote.rows_parity -> 14 levels of port choice and bank address -> scroll.bank.read_written[1]: -434.9 ps

The failing endpoints are in the detector: the written flags and the macros' address and write
data behind the bank's port choice (about 670 endpoints), the row-m slot compaction (288), the
entry registers behind the band select of the background sweep (432), and the uniform-choice
chain (72). The pipeline depths of the new RTL were set by reasoning alone and had not been timed
before this placement.

Timing restructure
------------------

The detector's RTL was then restructured with the same behaviour at the ports (the bench's
figures, cycle counts included, are unchanged): written-flag updates land a cycle late and the
256:1 flag read decodes a registered address beside the macro read; the "row word is in" test
runs in parallel for both parities; the row-m compaction registers its gap count and moves the
slots a cycle later; the uniform choice compares keys straight from the clamped bounds and
registers its partial keys; the coverage array's band is a register chosen a cycle ahead; the
crowd count registers its matches. Static timing of the flat synthesis at SS, no wires:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - synthesized netlist, SS
     - before
     - after
   * - worst slack
     - -272.3 ps
     - -140.0 ps
   * - total negative slack
     - -125.8 ns
     - -11.8 ns
   * - failing endpoints
     - 1,399
     - 263
   * - standard cells
     - 58,627, 7,390 um2
     - 60,694, 7,620 um2

Still failing at synthesis: the bank address and enable behind the beat width and frame height
(-140 ps, 92 endpoints), where the port owner should be decided a cycle ahead, which changes
the port schedule; stage A's run-length subtract and the insert pick's age compare on the macro
outputs (-128 to -94 ps); smaller groups within 40 ps.

The restructured RTL was then placed in a clean clone (``make place early check-floorplan``, the
CI's placement half): the early sign-off's four checks and 13 of 13 floorplan items pass (53.4%
at the start, 56.2% as placed, 24 chains of 8,617 flops, longest 367), with 65,597 cells placed
before the tree. Setup at SS with ideal clocks:

::

   detailed place report_worst_slack: worst slack max -307.32
   tns max -132938.53 (1,198 endpoints)

Not run on the new RTL: clock tree, routing, the ECO stage and sign-off beyond the bench and
placement checks above, and the gate-level bench.
