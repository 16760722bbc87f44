Run 030: clean make signoff with the bench's reset case without the cut frame's rest
==================================================================================

Run 030 is ``make signoff`` from a clean clone of 4a136a3, the tree of run 029 with one change
to the testbench (``test=resets``) and the specification's bench table that lists it: a core
reset alone rises in the edge that takes a mid-frame beat, the rest of the cut frame is never
sent, ``s_pix`` stays idle with ``tuser`` at 0 until ``s_pix_tready`` rises after init, and
``ERR_SYNC`` must then read 0. A set-up guard fails the run when no beat was taken in the edge in
which the core reset rose.

The fault it catches
--------------------

With the reset of ``err_valid`` removed from ``tenc_pixel_in``, the beat taken in the core
reset's first edge leaves ``err_valid`` at 1 through the reset, and the first edge after it
forms a sync error from the idle bus (frame state waiting for a start, ``tuser[0]`` at 0).
Before 4a136a3 every test passed with that fault: the first mid-frame core reset of
``test=resets`` sends 24 beats of the cut frame after init, which set ``ERR_SYNC`` in any case,
and the case with both resets puts the next frame's start beat (``tuser[0]`` at 1) on the bus
as the reset ends.

Measured with Verilator on the RTL before the run (the bench built as ``make check-copy-every``
builds it): ``test=resets`` seeds 1 and 2 pass, also with ``+verilator+rand+reset+2`` and two
initial-value seeds each; with the reset line removed both seeds fail on "ERR_SYNC after a core
reset whose cut frame was not sent on" (``ERR`` reads 5 under mask 1). The guard fails when the
bench drives no beat across the reset. The other ten bench runs pass.

How it ran
----------

``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12 CHECK_CPUS=12-13`` ran from a
clean clone of 4a136a3, with an empty build folder and an empty home folder, from 13:54. The
clone was not changed during the run. Beside it, on cores 12 to 14 until about 14:30, the sign-off
command's ``--only lock,design,bench,coverage,mutants`` ran at 4a136a3 in another checkout.

======================  ==========  =======================================================
stage                   ended       figures
======================  ==========  =======================================================
synthesis               14:00
placement               14:25
tree and repair         14:56
global route            15:13       0 overflow, setup -0.9 ps at SS (global route estimate)
detailed route          16:02
base layout             16:04       setup -43.1 ps at SS, hold -42.0 ps at FF
ECO stage, reports      17:18       setup +10.3 ps at SS, hold +7.8 ps at FF, 69,991 cells
handoff, feed points    17:35
sign-off command        18:20
======================  ==========  =======================================================

The global route figure is read from the flow's global route report; the rows of runs 027 to
029 in ``runs/runs.csv`` give 0.0 ps there, and whether they read the same report was not
checked, so the two are not compared. The RTL and the flow are those of run 029, and the final summaries at SS and FF give run 029's
figures (setup +10.3 ps at SS, hold +28.3 ps at SS and +7.8 ps at FF, 69,991 cells of which
8,955 flops and 6,838 hold buffers). The databases' MD5 sums, for later runs to compare:

======================================  ================================
file                                    MD5
======================================  ================================
base/3_place.odb                        f1ac9fdd9d4e97b9ff093e307ce2e06f
base/4_cts.odb                          59286f82bc589fbc7cee9a1836a480ae
base/5_1_grt.odb                        b3ac31033e27e65cd19b0ed66a860339
base/6_final.odb                        a1decae17c2e6066d4f1b928e80062e3
eco/6_final.odb                         e71240be1a9dc62a6985489659969085
eco/6_final.v                           4c72d55d8d650caf40b40cab8804babd
eco/6_final.gds                         ac7cad0fec1ded45d80fbd7913a54a94
======================================  ================================

Results
-------

The sign-off command read **SIGNOFF PASS** at 18:20, 4 h 26 min after the start
(``runs/030_signoff.txt``): 30 checks passed, and frozen, antenna, levels and faults do not
apply. ``bench`` passed 15 of 15 items with the new case in both ``test=resets`` runs,
``gatesim`` 24 of 24 (the new case on both netlists from four start states), ``rtl`` 7 of 7,
coverage 99.5% of lines and 99.4% of branches, mutants 93% and 95% (28 of 30, 19 of 20, the
survivors of run 029), and record 48 of 48. The 46 figures of ``runs/signoff.csv`` (recorded
from run 027) are equal in run 030's report, and the summary's lines are run 029's but for the
times.

The project's checks all pass, and each fails its spoiled input (``runs/030_checks.txt``); their
lines are the same as run 029's (``clk`` 73.8 ps of skew over every sink at SS, 336.7 ps
insertion; ``clk_reg`` 361.4 ps).

The run's time of 4 h 26 min is shorter than run 029's 4 h 42 min; the stages' figures are the
same, and no cause of the difference was looked for.
