Clean make signoff with the ECO stage
=====================================

``make signoff`` in a fresh clone of main with an empty home folder, as one command, with the flow
pinned to 14 threads (``FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14``).

First try (7500dc3), stopped at global route
--------------------------------------------

Synthesis with the register arrays mapped by word (run 011), placement and the tree with the
clock balance ran, on 8 threads. The tree step printed:

::

   CLOCK BALANCE clk from the tree builder: 7227 registers, earliest 309.2, median 350.3, latest 377.8, skew 68.6 ps
   CLOCK BALANCE clk after pass 1 (0 drivers one level higher, 14 buffers): 7227 registers, earliest 320.9, median 350.2, latest 377.8, skew 56.9 ps

Global route's repair took setup from -80.8 ps to +5.7 ps and put in 1,631 hold buffers for 948
endpoints, mostly SRAM data and address pins. Its legalization then stopped:

::

   Total Placement Failures:         50
   [INFO DPL-0034] Detailed placement failed on the following 50 instances:
   [INFO DPL-0035]  hold10130
   [INFO DPL-0035]  input283
   ...
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis: the instances are ``input*`` port buffers of the north edge's ``s_prev_*`` ports and
hold buffers on those paths, at x = 21 to 24 um, y = 258 to 261 um, in the channel between the
two previous-hash macros (x = 18 to 30 um), which placement had filled to about 74% at its top.
The legalizer's default window (500 sites, 100 rows, about 27 um each way) reaches no free site
from there.

Fix (5d4aff6): the stage's own calls of ``detailed_placement`` get a 100 um window each way
(``flow/global_route.tcl`` wraps the command for that stage), and so does the ECO stage's
legalization.

Second try (5d4aff6), stopped in the ECO stage
----------------------------------------------

``make signoff`` in a fresh clone on 14 threads. Global route legalized every cell (a window of
1,851 sites and 370 rows) and closed at -26.2 ps of setup at its own reading (1,631 hold
buffers, no overflow, 11.98% of the routing resources used). Detailed route ended with no
marker after 30 minutes. The flow's final report on extracted parasitics:

::

   slow  setup worst   -52.0 ps, total   -1048.7 ps; hold worst    17.3 ps, total       0.0 ps
   fast  setup worst    96.0 ps, total       0.0 ps; hold worst   -16.3 ps, total    -285.4 ps
   cells 42183 (flops 7227, hold buffers 6896, SLVT 1.5%), taps and fill 129116, macros 16
   utilization 53.3% (cells and taps 6682 um2, macros 27252 um2)

The ECO stage's route session read:

::

   ECO before repair slow: setup worst -52.0 ps, hold worst 18.9 ps
   ECO before repair fast: setup worst 100.2 ps, hold worst -16.3 ps
   ECO before repair: 25 slew and 0 capacitance misses
   CLOCK BALANCE clk routed: 7227 registers, earliest 310.4, median 360.1, latest 456.6, skew 146.2 ps

It moved 38 late leaf buffers and clock-gate copies one level up, then stopped:

::

   Error: eco.tcl, 203 invalid command name "NULL"

Diagnosis, on a copy of the same database and the ECO's own parasitics: ``odb::dbInst_create``
returned NULL for ``clock_balance_1``, a name that the tree step's balance had already used.
Fix (3d27a37): the ECO stage's balance buffers take the next free number. On the copy, the pass
then moved the 38 drivers and put 27 buffers ahead of early registers (estimated skew 74.2 ps,
new nets without parasitics).

Third try of the ECO stage (3d27a37)
------------------------------------

``make eco`` in the same clone. The route session moved 38 drivers up and added 27 buffers, and
then stopped in detailed route, 7 minutes in:

::

   [ERROR DRT-0222] Pin clkbuf_1_0__f_clk_reg/Y is not visited by any guide

Diagnosis: the balance had moved the register clock domain's gate ``_57045_``, the only load of
``clkbuf_1_0__f_clk_reg``, one level up, which left that buffer driving nothing; and it took
``clk_reg``'s registers for ``clk``'s, since they see the master clock too. On a copy of the
database with the final report's parasitics, the pass left ``clknet_1_0__leaf_clk_reg`` without
a load; with the fix (13ab5ac: no move that leaves a parent without loads, only registers whose
one clock is the domain's) it left none and moved 42 drivers with 26 buffers (estimated skew
74.1 ps, new nets without parasitics).

Fourth try of the ECO stage (13ab5ac)
-------------------------------------

::

   CLOCK BALANCE clk routed: 7038 registers, earliest 310.4, median 359.7, latest 456.6, skew 146.2 ps
   ECO: 692 new, resized or moved cells, 43705 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   Error: eco.tcl, 203 ECO: the design has unrouted nets

Diagnosis: the register moves and the balance ran before ``global_route -start_incremental``,
so the global router never routed the new balance nets, and the detailed router, which routes
from guides, left them open. Two copies of the route session, with repair and detailed route
left out and a count of signal nets of two or more pins without a guide after
``global_route -end_incremental``:

::

   changes before the start of incremental routing (13ab5ac):  NOGUIDE_COUNT 11 (clock_balance_15_out, clock_balance_16_out, ...)
   changes after it (1957337):                                  NOGUIDE_COUNT 0

Fix (1957337): fillers out, incremental routing started, then the register moves and the
balance. The early exit of the route session, which needed the balance's counts, is gone: the
stage always repairs and routes.

Sign-off on the layout before the ECO stage
-------------------------------------------

The sign-off command ran on the base layout of the second try (flow variant base, 5d4aff6), with a copy of the configuration
whose ``odb`` and ``gds`` name that layout (in build/, not committed) and the feed points listed
from it (``make feed-points``), on 7 threads, while the fifth try of the ECO stage (1957337, 7
threads) ran beside it.

It was stopped after about 35 minutes, before rtl, mutants, drc, antenna, frozen, levels, goals,
faults and record had finished, and the fifth try of the ECO stage with it; that try had moved
42 drivers up, added 26 balance buffers, changed 692 cells in all, and was in the first passes of
detailed route (18,837 markers after its first pass). What had finished:

::

   PASS  lock, rebuilt, placement, size (31,346 of the 100,000 cells planned), structure, design, grid,
         crossings, parasitics, corners, equiv, lvs, power, exceptions, clocks, constrained, sdc, bench,
         coverage, ir, gatesim, routing, macros
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 23 pins over; worst _42065_/A1 0.5822 ns (at most 0.32), _42612_/A1 0.5819 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail setup/func/SS: -0.069616 ns (at least 0), s_prev_tdata[57] to prev_compare.prev_in_word[57]$_DFF_P_/D;
              76 of 16540 endpoints miss, by 1.464 ns in all
         fail hold/func/FF: -0.016336 ns (at least 0), tile_cache.writer_same_tag$_DFFE_PP_/QN to
              tile_cache.check_tag[2]$_DFFE_PP_/SI; 4 of 16538 endpoints miss, by 0.02122 ns in all

The IR drop tool's logs read 16.1 mV (2.30%) on VDD and 10.2 mV (1.46%) on VSS, and 70.7 mW.
The setup misses are on the ``s_prev_*`` port paths, whose input buffers the wider legalization
window let move away from their pins (DPL-0036 above); that is for the ECO stage's repair, or
for a keep-out for repair cells in the channel between the previous-hash macros.
