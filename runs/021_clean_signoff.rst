Clean make signoff of the third RTL freeze
==========================================

Run 020 built the third freeze (a55d78c) stage by stage after two flow fixes, so no clean build
had yet run to the end on it. This run is ``make signoff`` from a clean clone of c7ba001 with an
empty home folder, on 14 pinned cores, with nothing pulled into the clone while it ran::

   make signoff FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14

c7ba001 holds the flow fixes b87e464 (clock balance) and f759e86 (global route), and its flow
inputs are otherwise those of a55d78c.

Times, from the flow's files: synthesis and floorplan 5 min, placement 24 min, the tree step 22
min, global route 17 min, detailed route 41 min, the base layout's fill, reports and GDS 11 min,
the ECO stage with its final reports 74 min, hand-off views and feed points 8 min, the sign-off
command 38 min, then the project's own checks 13 min: 4 h 11 min in all (20:10 to 00:21).

Flow
----

Every stage reads as in run 020, figure for figure. The tree builder leaves ``clk`` with 93.4 ps
of skew at SS, and the clock balance, with no driver hoisted, brings it to 67.1 ps in three
passes (19 and 2 early buffers)::

   CLOCK BALANCE clk from the tree builder: 8765 registers, earliest 392.9, median 447.1, latest 486.3, skew 93.4 ps
   CLOCK BALANCE clk after pass 1 (0 drivers one level higher, 19 buffers): ... skew 71.3 ps
   CLOCK BALANCE clk after pass 2 (0 drivers one level higher, 2 buffers): ... skew 67.1 ps
   CLOCK BALANCE clk after pass 3 (0 drivers one level higher, 0 buffers): ... skew 67.1 ps

The tree step ends at +14.3 ps of hold as the flow reads it, with 5,267 hold buffers. Global route
runs with no overflow, detailed route ends with 0 violations, and the ECO stage reads the same
lines as run 020's::

   ECO before repair slow: setup worst -19.4 ps, hold worst -7.5 ps
   ECO before repair fast: setup worst 192.3 ps, hold worst -46.6 ps
   ECO: 159 new, resized or moved cells, 67917 nets to route again
   ECO slew swaps, 0 drivers slow: setup worst 10.4 ps, hold worst -8.1 ps
   ECO: 344 cells to swap to the SLVT flavour

The final layout has 66,445 cells (51,283 logic, 8,943 flops, 945 clock tree and clock gates,
5,274 hold buffers; 1,908 SLVT), as run 020's. The layout picture of the README,
converted from this run's final routing image by ``make layout-picture``, is byte for byte the
one committed from run 020.

Sign-off command
----------------

Console output in ``runs/021_signoff.txt``. Every check passes but ``record``::

   FAIL  record       45 of 46 items passed, 0 s
           fail wire_length_um: 5.9367e+05, recorded as 6.0817e+05 (within 1.22e+04)
   SIGNOFF FAIL tenc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

``runs/signoff.csv`` then held run 019's figures, from the second freeze. The wire length of the
third freeze is 2.4% shorter; the other 45 figures lie within 2%. The figures of this build
were then written with the sign-off command's ``--record`` (``--only
design,size,placement,bench,routing,power,slack,constrained,exceptions,sdc --record``, 44
figures) and committed at 1753dde.

.. list-table:: Sign-off figures of run 021's final layout
   :header-rows: 1

   * - figure
     - value
   * - setup at SS / TT / FF, func (ps)
     - +9.4 / +142.0 / +194.4
   * - hold at SS / TT / FF (ps)
     - +21.8 / +15.3 / +8.4
   * - clock pin slew at TT, port skew (ps)
     - 54.7, 23.2 (clocks 16 of 16)
   * - electrical
     - 13 of 13, no pin over at any corner
   * - register comparison with the RTL
     - 7 of 7 (135 of 29,119 compare points rest on 20,000 random cycles)
   * - DRC
     - 3 of 3; 310,550 markers in the 16 rules that stock blocks break too, none judged; 141 of
       702 windows
   * - LVS, gatesim, IR, power
     - 7 of 7, 24 of 24, 2 of 2, 3 of 3 (61.5 mW)
   * - mutants
     - 28 of 30 (all), 17 of 20 (control); survivors 4, 26, 99, 108 and 110, as in runs 017
       to 020
   * - wire length, cell area
     - 593,675 um, 9,529.5 um2

Project checks
--------------

``make signoff`` then ran the project's own checks with ``make -k``; all pass but
``check-clock``:

- ``check-floorplan`` 13 of 13 (53.5% at the start, 55.7% as placed, aspect 1.081, 24 chains of
  8,954 flops, longest 382), and ``check-floorplan-bad`` fails its spoiled database on every
  spoiled item.
- ``check-clock`` fails on ``clk`` insertion at SS, the listed miss::

     slow     func   clk      register    8765    324.4    354.6    384.8     60.4 FAIL insertion over 350
     slow     func   clk_reg  register     189    368.7    377.3    381.8     13.1
     typical  func   clk      register    8765    265.5    289.7    312.3     46.8
     fast     func   clk      register    8765    235.3    256.0    278.1     42.8
     note: slow func SRAM clocks lead their launching registers by -22.1 to 62.8 ps

  ``check-clock-bad`` fails the spoiled tree on ``clk_reg`` (499.2 ps at SS), as it should.
- ``check-gds`` (nothing on M8, M9, V7, V8 or V9 in the GDS and the hand-off LEF), ``check-scan``
  (24 chains, 8,954 flops, 446 shifts), ``check-reset-x`` and ``check-slvt`` (1,908 of 66,445
  cells, 2.87%) pass, and each fails its spoiled input.

``make signoff`` therefore exits with an error: the sign-off command failed ``record`` and
``check-clock`` failed.

Release run
-----------

The sign-off command then ran with its release bars on this build's results, in the same clone
brought to 1753dde (which adds only the recorded figures), from a checkout beside the locked
files (``signoff run signoff/tenc.toml -j 14 --release``, 42 minutes; console output in
``runs/021_release.txt``)::

   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS tenc: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passes at the release bars, the lock compared and ``record`` 46 of 46. The DRC
deck ran, as in the main run, on 141 of the die's 702 windows that the command draws; the
other windows were not checked.

This is not the single clean ``make signoff`` reading SIGNOFF PASS that closure asks for: the
clean run read SIGNOFF FAIL on ``record`` because the recorded figures were the second freeze's,
and the pass comes from a second sign-off run on the same results after ``--record``. No
``make signoff`` has run at 1753dde or later; the commits after c7ba001 change only
``runs/``, the README, the design review and ``signoff/pending``, none of which the flow reads.

Not met
-------

- ``clk`` insertion at SS: 384.8 ps against 350 (skew 60.4 ps meets; ``clk_reg`` 381.8 ps meets
  420). Listed in ``signoff/pending`` with the attempts of runs 014 to 016.
- The start utilization (53.5% against 52%), the cell count (66,445 against about 50,000) and the
  five mutant survivors stay listed in ``signoff/pending`` as before.
