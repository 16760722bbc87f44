Clean make signoff through the ECO stage and the whole sign-off
================================================================

``make signoff`` in a fresh clone of main with an empty home folder, as one command
(``env -u HOME make signoff FLOW_CPUS=0-10 FLOW_THREADS=11 SIGNOFF_CORES=14``), started at
12619af, beside a trial of the ECO stage on run 012's routed layout on four other cores.

ECO trial on run 012's routed layout (12619af)
----------------------------------------------

``make eco`` (``FLOW_CPUS=11-14 FLOW_THREADS=4``) on a clone whose build folder held run 012's
results, the ECO stage's first run to the end since its last fix (1957337). 107 minutes. The
route session:

::

   ECO before repair slow: setup worst -52.0 ps, hold worst 18.9 ps
   ECO before repair fast: setup worst 100.2 ps, hold worst -16.3 ps
   ECO before repair: 25 slew and 0 capacitance misses
   CLOCK BALANCE clk routed: 7038 registers, earliest 310.4, median 359.7, latest 456.6, skew 146.2 ps
   CLOCK BALANCE clk: _57042_ moves from clknet_leaf_40_clock_tap_north_west_out to clknet_2_0_0_clock_tap_north_west_out (16 registers, latest 398.0 ps, about 43.6 ps earlier)
   ...
   [INFO RSZ-0094] Found 88 endpoints with setup violations.
   [INFO RSZ-0046] Found 623 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 614 hold buffers.
   ECO: 692 new, resized or moved cells, 43705 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The swap session then read the routed result:

::

   ECO before swaps slow: setup worst -119.9 ps, hold worst -108.6 ps
   ECO before swaps fast: setup worst 91.9 ps, hold worst -121.4 ps
   ECO before swaps: 26 slew and 0 capacitance misses
   ECO: 981 cells to swap to the SLVT flavour

and the final report: setup +10.8 ps at SS, hold -108.6 ps at SS and -121.4 ps at FF, 42,839
cells, SLVT 3.9%.

Diagnosis, on the trial's final layout and SPEF at the fast corner: the worst hold path ends on
``tile_cache.check_tag[31]``, whose clock comes through ``_57027__copy20``, a clock-gate copy
that the balance had moved from a leaf net to ``clknet_2_1_0_clock_tap_north_west_out``, a net
of the tree's second level that drives 20 loads over the quadrant:

::

   clkbuf_2_1_0_clock_tap_north_west_out/Y (BUFx12f)   fanout 20, 104.9 fF, delay 19.7 ps
   _57027__copy20/CLK (ICGx5)                           slew 503.8 ps, wire delay 168.0 ps
   tile_cache.check_tag[31]/CLK                         arrival 433.7 ps (launch 264.4 ps)

At SS, the clock pins of four hoisted clock-gate copies and two leaf buffers read 437 to 495 ps
of slew against 320, 12 of the 26 slew misses. The balance's arrival estimate for a hoisted
driver takes the parent net's delay as it was, before the new branch; on a routed tree, the
branch that detailed routing then draws across the quadrant costs more than the level saved.

Fix (5b0706e): the ECO stage only reports the routed tree's arrivals and no longer balances it;
the balance stays in the tree step, before routing. The other 14 slew misses are long signal
nets (for example ``net12217``: a BUFx3 hold buffer drives 4 loads over 47.5 fF of wire, 476.8
ps at the far pins) that ``repair_design`` in the route session, timing new nets without
parasitics (EST-0027), resized but did not split.

How the clean run took the fix
------------------------------

The trial's result was read while the clean run was in its final report of the base layout. The
clean run was paused there (SIGSTOP of its process group, 08:26:50 to 08:30:18 UTC, 3.5
minutes), the fix was committed (5b0706e, which changes only ``flow/eco.tcl``), the clone was
moved to it by a fast-forward pull, and the run went on. No stage before the ECO stage reads
``flow/eco.tcl``, and the ECO stage had not started, so every file that the run read is that of
a clean checkout of 5b0706e; the base layout is that of 12619af, which differs from 5b0706e in
``flow/eco.tcl`` alone.

Base layout (identical to run 012's)
------------------------------------

Synthesis and placement took 27 minutes, the tree step 13 (balance: clk skew 60.4 to 48.7 ps at
placement, 14 buffers), global route 31, detailed route 39 (0 markers), the final report 11
(with the pause). The flow's final report, figure for figure that of run 012:

::

   slow  setup worst   -52.0 ps, total   -1048.7 ps; hold worst    17.3 ps, total       0.0 ps
   fast  setup worst    96.0 ps, total       0.0 ps; hold worst   -16.3 ps, total    -285.4 ps
   cells 42183 (flops 7227, hold buffers 6896, SLVT 1.5%), taps and fill 129116, macros 16
   utilization 53.3% (cells and taps 6682 um2, macros 27252 um2)

ECO stage (5b0706e)
-------------------

::

   ECO before repair slow: setup worst -52.0 ps, hold worst 18.9 ps
   ECO before repair fast: setup worst 100.2 ps, hold worst -16.3 ps
   ECO before repair: 25 slew and 0 capacitance misses
   CLOCK BALANCE clk routed: 7038 registers, earliest 310.4, median 359.7, latest 456.6, skew 146.2 ps
   [INFO RSZ-0034] Found 22 slew violations.
   [INFO RSZ-0038] Inserted 16 buffers in 22 nets.
   [INFO RSZ-0094] Found 70 endpoints with setup violations.
   [INFO RSZ-0051] Resized 17 instances: 1 up, 0 up match, 0 down, 16 VT
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 194 hold buffers.
   ECO: 229 new, resized or moved cells, 43705 nets to route again
   [INFO DRT-0199]   Number of violations = 18762.
   ...
   [INFO DRT-0199]   Number of violations = 0.

No register sat on an upper tree net, so none moved. The swap session read the routed result and
swapped 111 cells to the SLVT flavour:

::

   ECO before swaps slow: setup worst -7.9 ps, hold worst 17.8 ps
   ECO before swaps fast: setup worst 94.3 ps, hold worst 0.2 ps
   ECO before swaps: 20 slew and 0 capacitance misses
   ECO swap pass 1, 111 cells slow: setup worst 12.0 ps, hold worst 17.8 ps
   ECO swap pass 1, 111 cells fast: setup worst 99.0 ps, hold worst 0.2 ps

The flow's final report of the final layout:

::

   slow  setup worst    12.0 ps, total       0.0 ps; hold worst    17.8 ps, total       0.0 ps
   fast  setup worst    99.0 ps, total       0.0 ps; hold worst     0.2 ps, total       0.0 ps
   cells 42393 (flops 7227, hold buffers 7090, SLVT 1.8%), taps and fill 129099, macros 16
   utilization 53.3% (cells and taps 6698 um2, macros 27252 um2)

The ECO stage took 45 minutes (route session 43, of which detailed route 35), its final report
and GDS 9, the hand-off views (GDS, LEF, netlist, SPEF, Liberty for three corners, both modes'
SDC) 3.

Sign-off (whole, both modes, 14 jobs)
-------------------------------------

28 minutes; the console output is in runs/013_signoff.txt. The verdict line:

::

   SIGNOFF FAIL tenc (not signed off): 27 passed; failed: slack, electrical, record; not applicable: frozen, antenna, levels, faults

The three failures:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.025593 ns (at least 0), scan_in[16] to regs.write_data[4]$_DFFE_PP_/SI; 5 of 16540 endpoints miss, by 0.03974 ns in all
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 18 pins over; worst _42065_/A1 0.491 ns (at most 0.32), _42612_/A1 0.4908 ns (at most 0.32)
         (12 pins at TT, 10 at FF; the same in shift mode)
   FAIL  record       15 of 18 items passed
         fail cell_area_um2: 6444.2, recorded as 6276.4 (within 126)
         fail setup_slack_ns: -0.025593, recorded as 0.006232 (within 0.0189)
         fail wire_length_um: 4.6653e+05, recorded as 4.4278e+05 (within 8.86e+03)

Diagnosis of the setup misses, from sign-off's report (timing/func/SS/setup.rpt):

- ``scan_in[16]`` to ``regs.write_data[4]/SI`` (-25.6 ps): the port's 470 ps budget, then 13
  hold buffers (about 400 ps) and the chain's input buffer, into a register of ``clk_reg``
  captured one ``clk`` period later. The flow's constraints free every SI pin of the core
  clock's setup, in the belief (their comment) that sign-off's func mode, which holds
  ``scan_en`` at 0, drops these paths; it times them. The flow's hold repair therefore stacked
  buffers with no setup check. Run 010 met the same paths by their placement.
  Timed alone at FF on the final layout with sign-off's parasitics (an own OpenSTA session
  with the func mode's constraints), the same path holds by +107.9 ps:

  ::

     regs.write_data[4]$_DFFE_PP_/SI   arrival 411.8 ps, required 303.9 ps, hold slack 107.9 ps (FF)

  so about 100 ps of its hold buffers are not needed at sign-off. The cause, measured with two
  own OpenSTA sessions on the final layout and its SPEF with the kit's Liberty and the flow's
  constraints: with both corners loaded, as in the flow, the generated clock ``clk_reg``
  reaches this register at the fast corner 75.4 ps later than with the fast corner alone, and
  the path's hold slack reads +9.6 ps instead of +97.3 ps:

  ::

     fast corner alone:       clk_reg latency 286.4 ps, hold slack  97.3 ps
     slow and fast together:  clk_reg latency 361.8 ps, hold slack   9.6 ps (at fast)

  The flow's hold repair, with both corners in one session, therefore buffers paths into
  ``clk_reg`` registers against a capture clock that is late only in its own view.
- ``s_prev_tdata[49]``, ``[55]``, ``[58]`` and ``m_hash_tready`` (-5.0 to -1.1 ps): port paths
  that the ECO stage's own timing read at +12.0 ps or better after its swaps.

Diagnosis of the slew misses: all 18 pins are on signal nets; the worst four share ``net12217``,
a BUFx3 hold buffer at (78, 163) driving four loads at x = 117 to 122 um, y = 151 and 201 um
over 50.0 fF of wire (491 ps at the far pins). The ECO stage's ``repair_design`` found 22 such
nets and resized or buffered them while timing the new nets without parasitics (EST-0027); 20
misses were left after routing, and 18 at sign-off.

The record failure is runs/signoff.csv, which held run 010's figures on the earlier synthesis.
It was renewed from run 013's results with
``signoff run signoff/tenc.toml -j 14 --only size,placement,routing,power,slack,constrained,exceptions,bench --record``
(8.5 minutes; it wrote 16 figures). With the renewed record and pending rows for slack and
electrical (c61da1c), a second whole run of the command on the same results (28 minutes,
runs/013_signoff_open.txt) read:

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN tenc (not signed off): 28 passed; open: slack, electrical; not applicable: frozen, antenna, levels, faults

Other figures of the sign-off run: hold +1.2 ps at FF, +31.8 ps at SS; setup +123.8 ps at FF in
func mode and +480.0 ps at SS in shift mode; 0 router markers, 0 DRC markers judged (297,638 in
the 16 rules that stock blocks break too), LVS passes; IR drop 2.34% (16.4 mV) on VDD and 1.48%
(10.4 mV) on VSS at the 50 um M7 feed points; power 70.8 mW on the sustained workload at TT;
clock pin slew 54.6 ps at TT; port skew 38.9 ps (at most 47.2); rtl 7 of 7 items (140 of 23,697
points on random cycles); gatesim 18 of 18; mutants 27 of 30 and 18 of 20; coverage 100% of the
counted lines and branches; 31,346 logic cells, 42,393 placed.

Own checks
----------

``make -k`` of the own checks after the sign-off command, 6 minutes:

::

   check_floorplan: 13 passed, 0 failed        (outline.utilization 50.1% at the start, 52.1% as placed; longest chain 306)
   check_floorplan failed the spoiled database on every spoiled item
   check_clock: FAIL (6)                        (runs/013_check_clock.txt)
   GDS PASS: nothing on M8, M9, V7, V8, V9
   check_gds_layers failed the spoiled GDS on M8 and V7
   SCAN PASS 24 chains, 7227 flops, 370 shifts, each chain inverting once per flop, 6_final.v
   scan_shift failed the broken chain as it should
   RESETX PASS rtl ...
   reset_xcheck failed the unreset s_axil_bvalid as it should
   SLVT PASS 752 of 42393 standard cells SLVT (1.77%, limit 25%) in 6_final.odb
   check_slvt failed the spoiled database as it should

The clock check at SS: ``clk`` registers 311.1 to 465.1 ps (skew 154.0 ps), against 350 and 80;
``clk_reg`` 384.9 to 398.9 ps (skew 14.0 ps) meets 420 and 80. SRAM clocks lead their launching
registers by -76.9 to 74.6 ps at SS.

``make signoff`` had no spoiled-input target for the clock check. ``make check-clock-bad``
(b7696c4, now part of ``make signoff``) was then run by hand on run 013's final layout: with four
small buffers ahead of one leaf net of ``clk`` and ahead of the register clock behind its gate
(tests/cases/clock_bad.tcl), the check failed as it should:

::

   slow     func   clk_reg  register     189    503.8    508.6    518.5     14.7 FAIL insertion over 420

``make signoff`` ended with status 1 (the sign-off verdict and the clock check), after 208
minutes of wall time including the pause.

Left open
---------

- the SI setup paths: the flow's constraints should time SI pins at the core clock (a change to
  ``constraints/func.sdc``, which every stage reads, so a full run), and hold into ``clk_reg``
  registers should be repaired against the fast corner's own latency (for example, the
  ECO stage removing surplus hold buffers that a fast-only session shows);
- slew on long nets after hold repair: split them in the ECO stage on the extracted parasitics;
- clock insertion and skew of ``clk``: the routed tree keeps about 146 ps of skew that the tree
  step's balance (48.7 ps at placement) does not foresee.
