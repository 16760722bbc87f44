Run 025: a west feed and the trunk on M6 and M7, from the tree step (study, not adopted)
=========================================================================================

Run 023 missed the specification's 350 ps of ``clk`` insertion at the slow corner by 23.0 ps
(373.0 ps, ``make check-clock``), and every ``clk`` register later than 350 ps lay behind the
north-west tap (``runs/023_taps.txt``).

Diagnosis
---------

The taps' positions on run 023's final layout (um): the ``clk`` pin at (3.2, 0), the root at
(3.2, 3.1), the trunk's corner at (3.8, 134.9), both centre buffers at (122.8, 134.7), the
north-west tap at (71.2, 201.0), the south-west tap at (63.4, 68.2) and the south-east tap at
(186.5, 68.2). The corner net runs east along the M6 lane and passes the west M7 lane
(x = 63.4) on its way to the centre; the west centre buffer then sends the clock 60 um back west
along the same lane and 66 um north or south to the west taps. The latest register's clock
path (``runs/023_clock_path.txt``) reaches the north-west tap's input 173.3 ps after the pin,
37.8 ps of it on the west centre net's wire at 116 ps of slew, and the tap's own stage takes
42.5 ps at that slew.

The registers behind each tap on run 023's final layout at SS, functional mode (extracted, the
flow's parasitics; registers only, macros left out)::

   clock_tap_south_east   out 200.5 ps   2,528 pins   295.2 to 346.1 ps
   clock_tap_south_west   out 206.3 ps   2,973 pins   308.5 to 347.2 ps
   clock_tap_north_west   out 215.8 ps   3,264 pins   321.2 to 373.0 ps

So the north-west tap's clock, brought forward by d ps with the rest unchanged, meets the
insertion limit for d of 23 ps or more and keeps the skew within 80 ps for d up to 54 ps (the
south-west tap's 347.2 ps less the north-west tap's earliest register, 321.2 ps - d).

Run 024 had moved the trunk's guides to M6 and M7 after global route
(``runs/024_trunk_route.rst``): the root's and the east centre net's verticals went to M7 and
the south taps' clock came 8.6 and 10.0 ps earlier on the base layout, but the skew passed
80 ps, since the north-west branch stayed late. With that branch fed directly, the same hook
leaves the latest registers in the south with a margin.

What was tried
--------------

Both changes were made to the flow of a working clone and are not in the flow now; their code
is kept as ``runs/025_west_feed.tcl`` and ``runs/024_trunk_route.tcl``.

- ``flow/post_cts.tcl`` (a section WEST FEED, now ``runs/025_west_feed.tcl``): after the tree's balance, a ``BUFx24`` SLVT buffer,
  ``clock_feed_west``, on the M6 lane at the west M7 lane, driven by the corner buffer, drives
  the north-west tap's register and gate buffers; the south-west tap stays on the west centre
  buffer. Only the feed buffer moves in legalization (to (70.4, 134.2) um, 7.0 um from the
  lane), and the constraints are read again, since the port budgets count from the tree's mean
  arrival.
- ``POST_GLOBAL_ROUTE_TCL``: run 024's hook (``runs/024_trunk_route.tcl``), unchanged in its
  code: the wires of the nets with the
  ``CLOCK_TRUNK`` rule, now five with the feed's net, move up to M6 and M7 after global route,
  and their guides are rewritten.

How it ran
----------

On a copy of run 023's build (``make signoff`` at ac192f7), whose results up to placement stay
as run 023 made them: the files that synthesis, the floorplan and placement read are the same
at 1a9b75f. Then, in a clone of 1a9b75f with the two changes above, an empty home folder and
pinned cores::

   make flow-step STEP=cts FLOW_CPUS=0-7 FLOW_THREADS=8      (a first try stopped at the edit,
                                                              ODB-0373: the corner net is dont_touch)
   make flow-step STEP=5_1_grt FLOW_CPUS=0-9 FLOW_THREADS=10
   make flow-step STEP=route FLOW_CPUS=0-11 FLOW_THREADS=12
   make eco FLOW_CPUS=0-10 FLOW_THREADS=11
   make flow-step STEP=finish FLOW_CPUS=11-14 FLOW_THREADS=4     (beside the ECO stage)

The ECO stage's route, swap and apply phases then ran a second time on the first round's
result, by hand with the commands of ``make eco`` (14 cores), then its fill, GDS and reports.

Results
-------

- Tree step: the feed buffer was legalized to (70.4, 134.2) um. At the tree step's placement
  estimate ``clk`` read 336.1 to 457.3 ps (skew 121.2) after the feed, against 395.0 to
  452.5 ps (57.6) before it; setup repair at the step ended at +0.14 ps, and hold repair
  inserted 5,313 buffers (run 023: 5,264).
- Global route: no overflow, 721,752 um, setup +0.11 ps after its repair; the hook moved
  417.8 um of the five trunk nets' wire to M6 and M7. Detailed route: 0 violations.
- Base layout, extracted (``runs/025_taps.txt``): the north-west tap's output at 171.3 ps
  (run 023's base layout: 216.2 ps), the feed buffer's at 128.5 ps, the south taps' at 194.9
  and 193.8 ps; ``clk`` at SS 276.9 / 312.9 / 339.0 ps (earliest, mean, latest), skew 62.1 ps,
  ``make check-clock``'s script passes at every corner and mode. Setup at SS -89.7 ps (run 023:
  -83.9).
- Final layout after the ECO stage's second round, extracted: ``clk`` at SS 277.9 / 313.6 /
  338.5 ps, skew 60.6 ps; TT 281.4 ps (58.0), FF 252.4 ps (57.4); ``clk_reg`` 354.0 ps at SS
  (20.2); SRAM clocks lead their launching registers by 18.0 to 72.2 ps at SS.
  ``make check-clock``'s script passes. The latest ``clk`` register is now behind the south-east tap
  (338.5 ps); behind the north-west tap the latest is 327.0 ps, behind the south-west tap
  335.5 ps.
- But the ECO stage did not close: setup at SS -4.3 ps after the first round (-86.6 ps before
  its threshold swaps) and -5.3 ps after the second (``scroll.pick_slot[3]``), with 22 and 24
  pins over the 320 ps slew limit. In the first round all 21 over the limit were loads of one
  net of 70 loads, ``net16183``, driven by a ``BUFx24`` (``place16184``) on
  ``scroll.vote.candidate_half``: 190 ps of slew at its loads on the base layout and 378 ps
  after the route phase, which upsized some of its loads for setup (pin capacitance 32.3 to
  43.5 fF) and then routed every net again. Its extracted wire holds 8.8 kohm in 260 resistors
  for 26.8 fF. The second round's repair buffered six nets and the new detailed route again
  left 24 pins over. Run 023's ECO stage, on the same placement with the old tree, ended at
  +10.6 ps and no pin over.
- Final cells: 66,530 (8,954 flops, 5,321 hold buffers).

The sign-off command was not run on this layout: its setup and slew misses are already known.

Decision
--------

Not adopted: the clock targets are met, but the layout misses setup and the slew limit, where
run 023 passes sign-off. The flow stays as in run 023. What the run points to: the feed and the
trunk hook bring ``clk`` within both targets with 11.5 ps of insertion and 19.4 ps of skew to
spare; the ECO stage must then close setup on the paths into the north-west quadrant, which
the earlier clock costs, without growing high-fanout nets such as ``net16183``. Splitting such
nets before the route phase (a fanout limit for the repair, or the net's loads shared among
copies of its driver) is the next step, then a run from the tree step with all three.

Also seen
---------

A sign-off run on run 023's unchanged results, at 36cc89b with 6 jobs beside this run's
12-thread detailed route, read SIGNOFF FAIL on ``rtl`` alone: its first reading of the RTL ran
46 minutes, the check then read it a second way with a lower conflict limit and reported
2,002 of 9,039 registers and one output (``m_hash_tuser[0]``) as different; run 023's own
sign-off run and its release run, with the machine otherwise quiet, passed ``rtl`` (7 of 7).
The sign-off runs of this project are given the machine alone.
