Clean make signoff at 00c0568, after the record was renewed
===========================================================

Run 021's ``make signoff`` failed the sign-off command on ``record`` alone, because
``runs/signoff.csv`` still held the second freeze's figures. They were renewed from run 021's
results (1753dde). This run is ``make signoff`` from a clean clone of 00c0568, whose flow
inputs are those of c7ba001, with an empty home folder on 14 pinned cores::

   make signoff FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14

Times, from the flow's files: synthesis and floorplan 9 min, placement 29 min, the tree step 24
min, global route 20 min, detailed route 52 min, the base layout's fill, reports and GDS 13
min, the ECO stage with its final reports 79 min, hand-off views and feed points 5 min, the
sign-off command 38 min, then the project's own checks 16 min: 4 h 46 min in all (02:08 to
06:54). The stages ran slower than run 021's while a one-core study and a bench job ran on the
fifteenth core beside them.

Flow
----

Every stage reads as in runs 020 and 021. The tree step's database is byte for byte run 021's
(md5 610543b1...), and so is the final layout (0b3d985c...): clock balance 93.4 to 67.1 ps,
5,267 hold buffers, no overflow at global route, 0 violations after detailed route, ECO from
-19.4 to +9.4 ps at SS, 66,445 cells.

Sign-off command
----------------

Console output in ``runs/022_signoff.txt``::

   PASS  record       46 of 46 items passed, 0 s
   SIGNOFF PASS tenc: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 021's: setup +9.4 ps at SS (+142.0 at TT, +194.4 at FF), hold +21.8,
+15.3 and +8.4 ps, no pin over the slew or capacitance limit, clock pin slew 54.7 ps at TT,
port skew 23.2 ps, IR drop 1.61% and 1.60%, 61.5 mW, ``rtl`` 7 of 7, gatesim 24 of 24,
coverage 99.4% of lines and 99.2% of branches, mutants 28 of 30 and 17 of 20 (survivors 4, 26,
99, 108 and 110), DRC on 141 of 702 windows with no marker judged, LVS clean. The bench's runs
took 46 s, over the 40 s that the command asks for.

Project checks
--------------

``make -k`` of the project's checks then ran as in run 021: ``check-floorplan``, ``check-gds``,
``check-scan``, ``check-reset-x`` and ``check-slvt`` pass and each fails its spoiled input.
``check-clock`` fails on ``clk`` insertion at SS, the listed miss, and ``check-clock-bad``
fails its spoiled tree::

   slow     func   clk      register    8765    324.4    354.6    384.8     60.4 FAIL insertion over 350
   slow     shift  clk      register    8765    324.4    354.6    384.8     60.4 FAIL insertion over 350

``make signoff`` therefore exits with an error, on ``check-clock`` alone.

After the run
-------------

The commits after 00c0568 add the bench's ruled-lines case (8f53229) with its two recorded
figures, a correction of the specification's fresh-frame rule (db42e05), the clock insertion
study (``runs/022_tree_whatif.rst``) and records. None of them is read by the flow, so the layout
stands. The sign-off command then ran with its release bars on this build's results, at
d3199c2 with the new bench, from a checkout beside the locked files (``signoff run
signoff/tenc.toml -j 14 --release``, 40 minutes, ``runs/022_release.txt``)::

   PASS  mutants      2 of 2 items passed, 2372 s
   PASS  record       48 of 48 items passed, 0 s
   SIGNOFF PASS tenc: 30 passed; not applicable: frozen, antenna, levels, faults

Mutants read 28 of 30 and 19 of 20 there; survivors 4, 26 and 110. The DRC deck ran on the same
141 of 702 windows.

Not met
-------

- ``clk`` insertion at SS: 384.8 ps against 350 (``runs/022_tree_whatif.rst``).
- The start utilization (53.5%), the cell count (66,445) and the mutant survivors stay listed in
  ``signoff/pending``.
