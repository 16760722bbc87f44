Run 026: the west feed, the trunk on M6 and M7 and split wide nets in the ECO stage
==================================================================================

Run 025 (``runs/025_west_feed.rst``) met both ``clk`` targets with a feed for the north-west tap
and the trunk on M6 and M7, but its ECO stage ended at -5.3 ps of setup with 24 pins over the
slew limit, all on one net of 70 loads that the route phase had grown from 190 to 378 ps of
slew. Run 026 puts the feed and the trunk hook in the flow and adds a step to the ECO stage that
shares the loads of such nets among copies of their driver.

Flow changes
------------

- ``flow/post_cts.tcl``, section WEST FEED (a6ad4d2): run 025's feed, a ``BUFx24`` SLVT buffer on
  the M6 lane at the west M7 lane, driven by the trunk's corner, drives the north-west tap's two
  buffers. d908617 connects its supply pins before it becomes dont_touch (below).
- ``flow/trunk_route.tcl`` as ``POST_GLOBAL_ROUTE_TCL`` (a6ad4d2): run 024's hook, unchanged in
  its code; the trunk nets' wires and guides move to M6 and M7 after global route.
- ``flow/eco.tcl``, SPREAD NETS (4633979, f7d1db1): in the slow corner's hold run, before its hold
  repair, a net of more than 32 loads whose loads read over 160 ps of slew (half the limit) on
  the extracted layout has its loads grouped by position, about 24 a group, and each group but
  the driver's own gets a copy of the driver with the same inputs, beside the driver. The route
  phase repairs slew and capacitance again after its setup repair.
- ``flow/eco.tcl``, apply phase (d908617): every cell's supply pins are connected with dont_touch
  lifted around it, and the phase stops if a supply pin stays open.

How it ran
----------

A new machine, so the build started empty (build/ a link to a fresh folder), in a clone with an
empty home folder and pinned cores; stage by stage rather than one ``make signoff``, to judge
the ECO stage before the sign-off run:

   make place  FLOW_CPUS=0-13 FLOW_THREADS=14     at 7776bc8 (the files that synthesis, the
                                                   floorplan and placement read are the same
                                                   at d908617), 30 min
   make finish FLOW_CPUS=0-13 FLOW_THREADS=14     at a6ad4d2 (the feed without its supply
                                                   connection), tree step to base layout, 90 min
   make eco    FLOW_CPUS=0-13 FLOW_THREADS=14     at 4633979: first try, copies at their
                                                   group's centre, 70 min
   make eco    FLOW_CPUS=0-13 FLOW_THREADS=14     at f7d1db1: copies beside the driver, 81 min
   make handoff, make feed-points                 5 min
   signoff run signoff/tenc.toml -j 12            stopped after its grid check failed (below)
   eco.tcl ECO_PHASE=apply, do-finish do-gds      at d908617, by hand with make eco's commands
   and the final reports                          (cores 13 and 14)
   signoff run signoff/tenc.toml -j 12            at d908617 on that final layout (cores 0-12)

So the final layout differs from what a clean ``make signoff`` at d908617 would build in one
respect: the feed buffer's supply pins were connected in the apply phase rather than at the
tree step. Supply pins take no part in placement or signal routing, but no clean build of
d908617 has run to the end.

Results
-------

Placement and the tree step repeat run 023's and run 025's figures: the tree builder's ``clk``
at 379.0 / 424.3 / 452.5 ps (skew 73.5) at the placement estimate, 395.0 / 424.3 / 452.5 ps
(57.6) after the balance, and 336.1 / 391.0 / 457.3 ps (121.2) after the feed, legalized to
(70.416, 134.190) um; 5,313 hold buffers. The hook moved 417.8 um of the five trunk nets' wire
to M6 and M7. Detailed route: 0 violations. The base layout reads -89.7 ps of setup at SS, as
in run 025.

ECO stage, second try (f7d1db1), from its logs:

- Slow corner's hold run: 270 nets split with 444 driver copies. ``net16183`` (the ``BUFx24``
  of run 025, 69 loads, 243.0 ps on the base layout) went to three drivers of 33, 15 and 21
  loads. Hold repair then added 1 buffer at SS and 8 at FF.
- Route phase: setup at SS -34.3 ps before its repair (the base layout's -89.7 ps sat on the
  split nets), +5.1 ps after it at the estimate, 2 registers moved off upper tree nets, 94 new,
  resized or moved cells; detailed route 0 violations.
- Swap phase: -40.0 ps before the threshold swaps, +8.6 ps after 502 swaps, no pin over the
  slew or capacitance limit.
- Final layout, the flow's per-corner summaries: setup +8.6 ps at SS, hold +1.7 ps at FF;
  66,960 cells (8,954 flops, 5,321 hold buffers, SLVT 3.8%), utilization 56.8%.

The first try (4633979), with each copy at its group's centre, ended at +10.0 ps and hold
+1.7 ps, with one pin over the slew limit: ``eco_split_net22190_0/A`` at 348.9 ps, the input of a
copy on a scan-enable net whose driver stood 150 um away; the copy's input branch had no wire
until the route phase, so the phase's repair could not see it. Copies now stand beside their
driver. ``make check-clock``'s script on that first try: ``clk`` at SS 277.1 / 312.0 / 338.1 ps,
skew 61.0 ps, and it passed at every corner and mode.

The sign-off command's first run on the second try failed ``grid``: ``clock_feed_west/VDD`` and
``VSS`` were on no net, since global_connect leaves a dont_touch cell's pins alone. Its other
checks up to ``sdc`` passed, ``slack`` 36 of 36, ``electrical`` 13 of 13 and ``lvs`` 7 of 7
among them; it was stopped there for the fix.

Final layout (apply phase, fill, GDS and reports again at d908617): every supply pin on its net
(the apply phase's own check), setup +8.6 ps at SS and hold +1.7 ps at FF in the per-corner
summaries, 66,960 cells.

``make check-clock`` (``runs/026_checks.txt``)::

   slow     func   clk      register    8765    277.6    312.3    338.6     61.0
   slow     func   clk_reg  register     189    333.2    347.8    353.3     20.1
   typical  func   clk      register    8765    223.1    255.0    281.5     58.4
   fast     func   clk      register    8765    194.7    225.4    252.5     57.8
   check_clock: PASS

Insertion, and skew over the registers, which the check judges, are met for the first time on a
final layout (run 023: 373.0 ps, skew 77.8 ps). Over every sink of ``clk``, its 16 SRAM clock
pins included (240.2 to 295.0 ps at SS, printed and not judged), the skew is 98.4 ps at SS,
87.1 ps at TT and 82.0 ps at FF, against 80: listed in ``signoff/pending``. The project's other checks pass, and every ``-bad`` target fails its spoiled input.

Sign-off command, second run (``runs/026_signoff.txt``): **SIGNOFF PASS**, 30 checks, record 48
of 48. Setup +8.6 / +140.4 / +180.5 ps at SS / TT / FF (func), hold +18.3 / +6.6 / +1.7 ps;
clock pin slew 52.4 ps at TT; port skew 23.2 ps; IR 11.4 mV (1.63%); power 61.6 mW; 0 router
markers, 0 DRC markers judged (141 of 702 windows); LVS, ``rtl`` (7 of 7), equiv and gatesim
pass; mutants 93% and 95%; the bench took 43 s against the 40 s asked for.

Decision
--------

Adopted: the flow at d908617 is the current build. Hold at FF has 1.7 ps of margin, less than
run 023's 5.8 ps. Not run: a release run on this layout and a clean ``make signoff`` of
d908617 in one go.
