Third RTL freeze: the first build, its tree, its global route and the final layout
==================================================================================

Run 019's final netlist failed the sign-off register comparison with the RTL. We froze the RTL a
third time at a55d78c with both causes fixed (synthesis with ``-nofsm``, and the tile queue
registering only the copy-rect command's variable fields) and started ``make signoff`` from a
clean clone with an empty home folder, on 14 pinned cores::

   make signoff FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14

The clone stood at f2d48be, whose flow inputs are those of a55d78c. The build stopped in the
tree step's hold repair after 1 h 16 min. This record gives the cause, the two flow fixes that
followed it (b87e464 for the clock balance, f759e86 for global routing) and the figures of the
same clone continued from its placement, stage by stage, through the ECO stage to a final layout,
and the sign-off checks run on that layout (not the full sign-off run; see the end).

Synthesis and placement
-----------------------

Synthesis gives 34,931.24 um2 for the block, the same figure as the diagnostic synthesis of run
019 with the same RTL and settings: 59,765 cells and 7,680 um2 of standard cells beside the
27,252 um2 of macros. ``make check-floorplan`` on the placed database passes 13 of 13 (53.5% at
the start, 55.7% as placed) and fails its spoiled database on every spoiled item.

The sign-off register comparison, run on this clone's synthesis and floorplan database (``signoff
run`` with a copy of the configuration naming ``2_1_floorplan.odb``, ``--only rtl``)::

   PASS  rtl          7 of 7 items passed, 468 s
           note: not a full proof: 137 of 29116 compare points rest on 20000 random cycles (hasher.chain[13], hasher.chain[16], hasher.chain[36] and 134 more)

Placement reads better than run 019 without the FSM re-encoding: setup at SS with ideal clocks
is -148.8 ps (TNS -8.47 ns) after detailed placement, against -198.0 ps (TNS -10.4 ns).

The runaway clock balance
-------------------------

Hold repair after the tree stopped at its buffer limit::

   [INFO RSZ-0032] Inserted 14007 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

It had started from -356.1 ps at FF (TNS -248 ns), against -68.9 ps in run 019. The worst hold
paths were scan shifts between registers of ``cmd_format.command_fifo``, whose capture clock
arrived 400 ps after the launch clock. Reading the path with the full clock::

   clock_tap_south_east/Y (BUFx24_ASAP7_75t_SL)                    239.7
   clkbuf_0_clock_tap_south_east_out/A (BUFx24_ASAP7_75t_SL)        259.0
   clkbuf_0_clock_tap_south_east_out/Y   fanout 101, 323.8 fF       289.8
   _105788__copy1/CLK (ICGx3_ASAP7_75t_L)       slew 1078.0         649.9
   cmd_format.command_fifo.store[14][11]/CLK                        691.6

One tree buffer drove 101 loads. The clock balance had put them there. The tree builder left
``clk`` with 93.4 ps of skew at SS, as in run 019 (89.3 ps), and the balance then hoisted late
leaf drivers a level up, onto the net that feeds their parent. The pass estimates each move's
gain from the parent's own delay and ignores the load that it adds to the upper net. Many
drivers moved onto the same few upper nets of the south-east tap. Those nets slowed, more drivers
below them were late in the next pass, and so on::

   CLOCK BALANCE clk from the tree builder: 8765 registers, earliest 392.9, median 447.1, latest 486.3, skew 93.4 ps
   CLOCK BALANCE clk after pass 1 (29 drivers one level higher, 19 buffers): ... latest 594.6, skew 179.5 ps
   CLOCK BALANCE clk after pass 2 (41 drivers one level higher, 2 buffers): ... latest 606.9, skew 187.6 ps
   CLOCK BALANCE clk after pass 3 (93 drivers one level higher, 0 buffers): ... latest 652.0, skew 232.7 ps
   CLOCK BALANCE clk after pass 4 (106 drivers one level higher, 0 buffers): ... latest 784.5, skew 407.9 ps

Run 019 hoisted no driver at all, and its north-east tap had a tree of its own with 290 sinks.
This placement has 49 sinks nearest the north-east tap, under the 200 that a tap needs for a
tree of its own, so they joined the other taps' trees. The south-east tap's trees then held 949
sinks (806 registers and 143 clock gates, against 553 and 150 in run 019), and their far leaves
were late.

Fix (b87e464). Hoisting is off by default. When it is switched on, a net takes at most one
hoisted driver, and in every case a pass that leaves the skew larger than it found it is undone.
We ran the tree step twice on the same placement to decide, in flow variants on 7 cores each:

.. list-table:: Clock balance on the placement of a55d78c, clk at SS, placement parasitics
   :header-rows: 1

   * - balance
     - hoisted
     - early buffers
     - latest (ps)
     - skew (ps)
   * - as in run 019 (unlimited hoisting)
     - 269
     - 21
     - 784.5
     - 407.9
   * - one hoisted driver a net
     - 1
     - 21
     - 490.9
     - 71.7
   * - no hoisting (now the default)
     - 0
     - 21
     - 486.3
     - 67.1

The one move that the limit allowed made the latest arrival later (486.3 to 490.9 ps), so the
gain estimate is wrong in this tree, not only its load. With no hoisting the tree step reads as
run 019's did: setup +0.050 ps at SS after its repair (+0.058 in run 019), hold -64.5 ps at FF
before the fast corner's repair (-68.9) and 5,267 hold buffers after it (5,313), worst hold then
+14.3 ps as the flow reads it.

Global route
------------

Global routing of that tree stopped at once::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (325, 119) usage=65438 limit=3400

Gcell (325, 119) holds the south-east tap's two buffers. A usage of 65438 is a count wrapped
below zero. We repeated the global route alone on the failed database with the tree builder's
non-default rules (CTS_NDR_*, double spacing on each tap tree's root net) taken off different
nets:

.. list-table:: Global route of the failed database, rules taken off
   :header-rows: 1

   * - rules taken off
     - result
   * - none
     - GRT-0229 at (325, 119)
   * - ``clock_tap_south_east_out`` (the tap's gate-tree root)
     - routes
   * - ``clock_tap_south_east_out_regs``, or either of the two ``clknet_0`` roots of the tap
     - GRT-0229 at (325, 119)
   * - the four nets of the south-east tap
     - routes
   * - all 16 nets with a CTS_NDR rule
     - routes

Fix (f759e86). The global route hook takes the tree builder's rules off every net; the trunk's
own CLOCK_TRUNK rule stays. The stage then routes with no overflow on any layer (716,720 um of
wire), and its repair ends at +0.039 ps of setup at SS (+0.070 ps in run 019).

Detailed route and the base layout
----------------------------------

Detailed routing ends with 0 violations after 42.5 minutes on 14 threads (run 019: 50 minutes on
12). The flow's final report on the extracted base layout, before the ECO stage::

   6_final, parasitics from extracted
   slow  setup worst   -19.4 ps, total    -192.2 ps; hold worst    -7.5 ps, total     -30.7 ps
   fast  setup worst   196.4 ps, total       0.0 ps; hold worst   -46.6 ps, total   -1557.6 ps
   cells 66427 (flops 8954, hold buffers 5267, SLVT 2.2%), taps and fill 144064, macros 16

Hold here is read with both corners in one session, which the ECO stage's single-corner hold
runs replace (run 019 record). Run 019's base layout read -36.0 ps of setup at SS at sign-off.

The sign-off register comparison on the routed base layout (a copy of the configuration naming
the base ``6_final.odb`` and ``6_final.gds``, ``--only rtl``) passes::

   PASS  rtl          7 of 7 items passed, 417 s
           note: not a full proof: 143 of 29119 compare points rest on 20000 random cycles (hasher.chain[14], hasher.chain[16], hasher.chain[27] and 140 more)

The sign-off command on the routed base layout (same copy of the configuration, ``--only
slack,electrical,clocks,routing``) reads setup as the flow does, to the tenth of a picosecond::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst scroll.pick_slot[1]$_DFFE_PP_/SI 0.3522 ns (at most 0.32), _094467_/A 0.3439 ns (at most 0.32)
   FAIL  slack        35 of 36 items passed
           fail setup/func/SS: -0.019366 ns (at least 0), scroll.vote.sweep_select[1]$_SDFFCE_PP0P_/QN to scroll.pick_slot[1]$_DFFE_PP_/D; 28 of 20031 endpoints miss, by 0.1922 ns in all
   PASS  clocks       16 of 16 items passed
   PASS  routing      7 of 7 items passed
   figures: wire_length_um=5.9347e+05 period_ns=0.943 setup_slack_ns=-0.019366 hold_slack_ns=0.00106

Hold passes at every corner in both modes (+1.1 ps), and the clock pin slew and port skew pass.
The 28 setup endpoints and the 5 slew pins are the ECO stage's work, as on run 019's base layout
(-36.0 ps of setup there).

``scripts/check_clock.tcl`` on the routed base layout with its extracted parasitics (the same
for both modes)::

   corner   mode   domain   pins       count      min     mean      max     skew
   slow     func   clk      register    8765    324.2    354.4    385.4     61.2 FAIL insertion over 350
   slow     func   clk_reg  register     189    369.0    377.6    382.1     13.1
   typical  func   clk      register    8765    265.5    289.5    312.8     47.3
   fast     func   clk      register    8765    235.3    255.9    276.3     41.0
   note: slow func SRAM clocks lead their launching registers by -21.6 to 61.2 ps

Against run 019's final layout (399.1 ps and 71.7 ps at SS) the latest register is 13.7 ps
earlier and the skew 10.5 ps smaller; the insertion still misses 350 ps by 35.4 ps. An SRAM's
clock now arrives up to 21.6 ps after its launching registers, against the plan's 40 ps ahead.

ECO stage and the final layout
------------------------------

The ECO stage ran on 7 cores (``make eco FLOW_CPUS=0-6 FLOW_THREADS=7``), 86 minutes with its final
reports (its route phase 67 minutes)::

   ECO before repair slow: setup worst -19.4 ps, hold worst -7.5 ps
   ECO before repair: 5 slew and 0 capacitance misses
   ECO: 159 new, resized or moved cells, 67917 nets to route again
   ECO before swaps slow: setup worst -7.7 ps, hold worst -8.1 ps
   ECO before swaps: 0 slew and 0 capacitance misses
   ECO swap pass 4, 10 cells slow: setup worst 10.4 ps, hold worst -8.1 ps
   ECO: 344 cells swapped to the SLVT flavour

Its route phase routed every signal net again with 0 violations. No clock driver needed sizing
for clock pin slew (worst 76.9 ps at SS), and the fast corner's hold run added 7 buffers. The
final report, each corner alone::

   WC  setup worst     9.4 ps, total 0.0 ps; hold worst    21.8 ps, total 0.0 ps
   BC  setup worst   194.4 ps, total 0.0 ps; hold worst     8.4 ps, total 0.0 ps
   cells 66445 (flops 8954, hold buffers 5274, SLVT 2.9%), taps and fill 144053, macros 16

Sign-off checks on the final layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command ran on the final layout with the project's configuration, on the checks
that decide this freeze (``--only slack,electrical,clocks,rtl,equiv,routing``, 8 cores; console output in
``runs/020_final_checks.txt``)::

   PASS  equiv        6 of 6 items passed, 76 s
   PASS  electrical   13 of 13 items passed, 252 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  rtl          7 of 7 items passed, 515 s
           note: not a full proof: 135 of 29119 compare points rest on 20000 random cycles (hasher.chain[14], hasher.chain[16], hasher.chain[27] and 132 more)
   PASS  clocks       16 of 16 items passed, 791 s
   PASS  routing      7 of 7 items passed, 956 s
   figures: wire_length_um=5.9367e+05 period_ns=0.943 setup_slack_ns=0.009415 hold_slack_ns=0.008429

The clocks check gives a clock pin slew of 54.7 ps at TT (limit 60) and 23.2 ps of port skew;
593,675 um of wire and 780,544 vias, 0 router violations.

.. list-table:: Sign-off slack of the final layout, worst of each corner
   :header-rows: 1

   * - mode
     - setup SS / TT / FF (ps)
     - hold SS / TT / FF (ps)
   * - func
     - +9.4 / +142.0 / +194.4
     - +21.8 / +15.3 / +8.4
   * - shift
     - +495.4 / +589.3 / +638.6
     - +21.8 / +15.3 / +8.4

The register comparison with the RTL, the check that release 1.0 failed, passes on the final
layout. ``make check-clock`` reads the final tree::

   corner   mode   domain   pins       count      min     mean      max     skew
   slow     func   clk      register    8765    324.4    354.6    384.8     60.4 FAIL insertion over 350
   slow     func   clk_reg  register     189    368.7    377.3    381.8     13.1
   typical  func   clk      register    8765    265.5    289.7    312.3     46.8
   fast     func   clk      register    8765    235.3    256.0    278.1     42.8

Other checks
------------

- Bench 15 of 15 and coverage 12 of 12 on the RTL of a55d78c (``signoff run --only
  design,bench,coverage``); the back-end unit bench passes 544,511 checks.
- On the final layout: ``make check-slvt`` (1,908 of 66,445 cells SLVT, 2.87%), ``make
  check-gds`` (nothing on M8, M9, V7, V8 or V9 in the GDS and the hand-off LEF) and ``make
  check-scan`` (24 chains of 8,954 flops shift) pass, and each fails its spoiled input.
- Mutants on a55d78c (``--only mutants``, one core, 45 minutes): 2 of 2, with the same draw and
  the same five survivors as runs 017 to 019.
- ``make check-reset-x`` passes and fails its unreset ``s_axil_bvalid``.
- ``scripts/check_clock.tcl`` reads every file that matches the corner's tag, so at FF it reads
  the kit's second SIMPLE RVT library (``nldm_250407``) after the flow's (``nldm_211120``). On run
  019's final layout a copy of the script that leaves the second one out gives the same figures
  at FF to 0.1 ps (clk 240.3 to 293.7 ps, clk_reg 267.4 to 281.1 ps, macros 215.4 to 258.7 ps).

Not met or not checked
----------------------

- No clean ``make signoff`` has run to the end on the third freeze. The first stopped in the tree
  step (above); the fixes came after it.
- The full sign-off run has not been made on the final layout. The checks run on it are those
  listed above, LVS (7 of 7) and power (3 of 3), run beside them with ``--only
  lvs,drc,gatesim,power``, whose DRC and gatesim had not ended at the time of this record. Size,
  placement, structure, design, grid, crossings, macros, parasitics, corners, constraints, IR,
  coverage and record did not run on it; bench, coverage and mutants ran on the RTL. ``runs/signoff.csv`` still holds run 019's
  figures, so the record check would fail until it is written from this build's results.
- ``make check-clock-bad`` did not run on this build (it last ran on run 019's layout).
  ``make check-floorplan`` and ``check-floorplan-bad`` ran on this placement.
- ``clk`` insertion at SS, 384.8 ps against 350 (skew 60.4 ps meets).
- The continued build is the same clone brought to f759e86 after placement. Its tree step ran
  in a flow variant with hoisting switched off by its environment variable, which the default
  now does; its results were then copied into the main run's folder.
