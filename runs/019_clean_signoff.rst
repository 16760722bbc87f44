Clean make signoff of the retimed RTL, with the ECO stage in full
==================================================================

Run 018 built the retimed RTL (76792df) stage by stage in one work tree and never ran the ECO
stage in full. This run is ``make signoff`` from a clean clone with an empty home folder, on 12
pinned cores::

   make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12

It started at 8c6b050 (06:31). During the tree step (07:27) the clone was brought to 8b3ac8c,
whose changes are read only from the ECO stage on: the clock driver sizing in ``flow/eco.tcl``
(below), the RTL freeze text of the specification and ``scripts/port_figures.tcl``. Every file
that the flow read before the ECO stage is the same at both commits.

Times, from the flow's logs: synthesis to the routed base layout 2 h 3 min (detailed route 50
min), the base layout's fill, reports and GDS 14 min, the ECO stage with its final reports 76 min
(its route phase 52 min), hand-off views 4 min, the sign-off command 49 min, then the project's
own checks.

Flow
----

Every stage up to the routed base layout reads as in run 018, figure for figure: -198.0 ps of
setup at SS at placement with ideal clocks (TNS -10.4 ns), +0.058 ps after the tree step's
repair, -68.9 ps of hold before the fast corner's repair and 5,313 hold buffers after it, +0.070
ps after global route's repair with no overflow, and 0 markers after detailed routing.

Clock pin slew
~~~~~~~~~~~~~~

Run 018's record put its clock pin slew miss (8 pins at up to 66.5 ps at TT against 60) on
registers hanging from upper tree nets, which the ECO's route phase moves. That was wrong. Read
on run 018's base layout with the sign-off command's own parasitics (one corner a session), the
eight pins are all the registers of one clock gate, ``_107376_`` (ICGx2), and one of them,
``scroll.crowded_crc[0][29]``, sits 22 um west of the other seven::

   SLEW TT 66.498 scroll.crowded_crc[0][29]$_DFFE_PP_/CLK _107376_ ICGx2_ASAP7_75t_L
   SLEW TT 63.953 ... (the other seven, 63.95 to 64.43)
   SLEW TT 52.974 tile_queue.group_band[3][1]$_DFFE_PP_/CLK _107424_ ICGx3_ASAP7_75t_L (next worst)
   SLEW SS 97.388 scroll.crowded_crc[0][29]$_DFFE_PP_/CLK _107376_ ICGx2_ASAP7_75t_L
   SLEW SS 75.659 tile_queue.group_band[3][1]$_DFFE_PP_/CLK _107424_ ICGx3_ASAP7_75t_L

The slow corner reads these slews 1.46 times the typical one. The ECO's hold run at the slow
corner now first sizes up, a step at a time within its family and flavour, each clock gate or
clock buffer that drives a register clock pin over 80 ps at SS (about 55 ps at TT), so that
both hold runs see the new arrivals (8b3ac8c). In this run::

   ECO: clock driver _107376_ ICGx2_ASAP7_75t_L -> ICGx3_ASAP7_75t_L (scroll.crowded_crc[0][29]$_DFFE_PP_/CLK at 97.4 ps at the slow corner)
   ECO: worst register clock pin slew 75.7 ps at the slow corner

Sign-off's clock pin slew then passes at TT: worst 52.5 ps (``tile_queue.group_band[3][1]``), 0
of 8,962 pins over.

ECO stage
~~~~~~~~~

- hold, slow corner alone: no hold miss (+15.5 ps as the flow reads it), one clock gate sized.
- hold, fast corner alone: two endpoints at -2.3 ps as the flow reads them, 4 hold buffers.
- route: setup -43.1 ps at SS before repair; ``repair_timing`` resized 279 cells (241 of them
  threshold swaps), cloned 4 and swapped pins on 23, to +5.1 ps; no register hung from an upper
  tree net; every signal net routed again in detail, 0 markers. The routed arrivals of ``clk``
  read 327.5 to 394.4 ps, 66.9 ps of skew, at SS.
- swap: 474 cells to the SLVT flavour on paths short of 10 ps at SS, to +10.1 ps as the flow
  reads it; no pin over the slew limit.

The final layout has 67,426 standard cells (52,189 logic, 8,951 flops, 969 clock tree cells and
clock gates, 5,317 hold buffers), 2,033 of them SLVT (3.0%), and the 16 macros.

Sign-off
--------

The sign-off command's console output is in ``runs/019_signoff.txt``. It read SIGNOFF FAIL:

::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row tenc:electrical: remove the row
   PASS  slack        36 of 36 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row tenc:clocks: remove the row
   FAIL  rtl          3 of 6 items passed
           fail outputs: 1 of 178 outputs differ from the RTL: m_hash_tuser[0]
           fail registers: 2749 of 9046 registers' next states differ from the RTL: scroll.vote.dec_copy, ...
           fail macros: 106 of 1623 macro inputs differ from the RTL: scroll.bank.g_macro[7].memory.memory/addr_in[0], ...
   FAIL  record       8 of 18 items passed
   SIGNOFF FAIL tenc (not signed off): 25 passed; failed: rtl, clocks, electrical, record; not applicable: lock, frozen, antenna, levels, faults

- Electrical and clocks fail only on their pending rows, which the layout no longer needs: no
  pin is over the slew or capacitance limit at any corner in either mode (worst 292.7 ps at SS
  against 320), and the clock pin slew passes. Both rows are removed.
- Record fails because ``runs/signoff.csv`` held run 013's figures of the first index. It was
  written anew from this run's results with ``signoff run signoff/tenc.toml --only
  size,placement,routing,power,slack,constrained,exceptions,bench --record``.
- ``lock`` is N/A because the clone lay outside the folder that holds the locked files; the
  release run, in a checkout beside them, compares it.
- rtl is a real miss, below.

Every other check passes: slack at every corner in both modes, LVS, DRC (0 judged markers on
141 of 702 windows), routing, IR, power, gatesim (24 of 24), equiv, bench, coverage and mutants.

.. list-table:: Sign-off figures of the final layout
   :header-rows: 1
   :widths: 40 60

   * - figure
     - run 019
   * - setup, func, SS / TT / FF
     - +10.1 / +137.5 / +196.8 ps
   * - setup, shift, SS
     - +477.4 ps
   * - hold, SS / TT / FF (both modes)
     - +25.0 / +14.8 / +4.3 ps
   * - worst slew, capacitance
     - 292.7 ps at SS (limit 320), 16.9 fF at FF (limit 23.0)
   * - clock pin slew at TT
     - 52.5 ps (limit 60)
   * - port skew, clk / clk_reg, SS
     - 30.3 ps (limit 47.2) / 4.1 ps (limit 94.3)
   * - static IR drop
     - 11.4 mV, 1.63% (limit 3%)
   * - power, sustained workload at TT
     - 61.7 mW, 46.1 mW of it the macros' estimate
   * - wire length, vias
     - 608,172 um, 790,852
   * - DRC, router markers
     - 0 judged (311,152 in the 17 rules that stock blocks break too), 0

The register comparison with the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This is the check's first run on the new scroll index's RTL; run 013's first index passed it.
Its list of points not proved (``build/signoff/tenc/rtl/points.txt``) holds 31 registers whose
next states differ (``scroll.vote.dec_copy``, ``dec_offset``, ``event_op``, ``load_candidate``,
``low_candidate``, ``load_valid``, ``initial_open`` and ``pending``, and ``m_hash_tuser``), 2,718
unmatched registers, 287 undecided ones, the output ``m_hash_tuser[0]`` and 106 address and
enable inputs of the scroll bank's macros. In the same run the final netlist equals the
synthesized one (equiv, 6 of 6) and the bench passes on the final netlist (gatesim, 24 of 24).
The difference therefore lies between the RTL as the check reads it and the synthesis, not in
the layout.

Two diagnostic runs of the check (``signoff run`` with a copy of the configuration naming a
floorplan database and its synthesis, ``--only rtl``, in a scratch work tree with the same RTL):

- the run's own synthesis (FSM extraction on, as in the flow): fails as above (2,748 registers,
  ``m_hash_tuser[0]``, the same 106 macro inputs), so the floorplan database stands in for the
  final one;
- the same synthesis with ``SYNTH_ARGS = -noabc -nofsm``: outputs and macro inputs pass, and 432
  registers still differ, all through one RTL register without a partner::

     FAIL  rtl          5 of 6 items passed, 536 s
             fail registers: 432 of 9173 registers' next states differ from the RTL: cmd_format.command_fifo.out_data[0], ...
             note: 1 registers of the RTL have no partner: tile_queue.copy_command[34]
             note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

A Yosys run of the flow's frontend with ``fsm_detect`` names the state registers that synthesis
re-encodes: ``scroll.vote.event_op`` (new in the retimed vote), ``prev_compare.stream_state`` and
``pixel_in.state``. In the flow's synthesis ``event_op`` comes out one-hot (``event_op[1]`` to
``event_op[4]``, against the RTL's three bits), and so does ``stream_state``; the comparison
pairs none of them. ``tile_queue.copy_command[36:34]`` holds the copy-rect opcode, the constant
3'd1, loaded with the command; with no reset, synthesis replaces the register bit that is always
loaded with 1 by the constant, and from the check's random start states the RTL's bit may hold 0.
The register is read only after a load, so the difference is not reachable.

A third diagnostic run, with both changes in the scratch tree (synthesis with ``-nofsm``, and
the tile queue holding only the copy-rect command's 25 variable bits, the opcode and zero fields
joined as constants after the register), passes the check on its floorplan database::

   PASS  rtl          7 of 7 items passed, 524 s
           note: not a full proof: 137 of 29116 compare points rest on 20000 random cycles (hasher.chain[13], hasher.chain[16], hasher.chain[36] and 134 more)

Both changes alter the netlist, so they wait for the next clean ``make signoff``, with the bench
on the changed RTL, its timing and a new RTL freeze; they are not in this release. The check
stays open (``tenc:rtl`` in ``signoff/pending``).

Project checks
--------------

``make check-floorplan``: 13 of 13 (53.6% at the start, 55.9% as placed, 24 chains of 8,962
flops, longest 382), and it fails its spoiled database on every spoiled item.

``make check-clock`` on the final layout:

::

   corner   mode   domain   pins       count      min     mean      max     skew
   slow     func   clk      register    8773    327.4    362.6    399.1     71.7 FAIL insertion over 350
   slow     func   clk_reg  register     189    378.2    383.1    385.8      7.6
   typical  func   clk      register    8773    269.9    298.3    329.6     59.7
   typical  func   clk_reg  register     189    306.1    314.0    317.3     11.2
   fast     func   clk      register    8773    240.3    264.9    293.7     53.4
   fast     func   clk_reg  register     189    267.4    277.3    281.1     13.7
   slow     func   clk      macro         16    303.4    336.5    356.3     52.9
   note: slow func SRAM clocks lead their launching registers by 3.6 to 46.1 ps

The shift mode reads the same. ``clk`` meets its 80 ps of skew at every corner and misses its
350 ps of insertion at SS by 49.1 ps; ``clk_reg`` meets both.

``make check-clock-bad``: with four small buffers ahead of one leaf net of ``clk`` and ahead of
the register clock behind its gate, ``clk_reg`` reads 504.7 ps at SS and fails, as it should.

The other project checks in ``make signoff``, each with its spoiled input:

::

   GDS PASS: nothing on M8, M9, V7, V8, V9 in the GDS and 1 LEF
   check_gds_layers failed the spoiled GDS and the spoiled LEF on M8 and V7
   SCAN PASS 24 chains, 8962 flops, 446 shifts, each chain inverting once per flop, 6_final.v
   SCAN FAIL chain 3: scan_out known (0) after 380 edges, before the 381 flops are loaded; ... (the broken chain)
   RESETX PASS rtl, unknown inputs: 14 outputs known from cycle 4 (core) and 3 (register) ...
   RESETX FAIL rtl, unknown run: ... s_axil_bvalid unknown in cycle 3 (reset acted in cycle 3) ... (the unreset bvalid)
   SLVT PASS 2033 of 67426 standard cells SLVT (3.02%, limit 25%) in 6_final.odb
   SLVT FAIL 21660 of 67426 standard cells SLVT (32.12%, limit 25%) in 6_final.odb (the spoiled database)

``make signoff`` exits with an error, since the sign-off command read FAIL and ``check-clock``
failed.

Port timing
~~~~~~~~~~~

``scripts/port_figures.tcl`` reads the final layout with the sign-off command's parasitics of
each corner and gives each port group's worst setup and hold slack against its budget
(``runs/019_ports.txt``, generated by that script). The narrowest are the ``m_hash_tready``
input (+20.6 ps of setup at SS) and the ``s_pix_*`` inputs (+23.7 ps); the narrowest hold is on
the ``s_axil_*`` inputs at FF (+16.0 ps). The script first read the constraints before the
parasitics; the budgets are set from the mean clock arrival at the registers, which the
constraints read as they are sourced, so that order gave other reference registers than
sign-off's (-2.3 against +5.3 ps of hold on run 018's ``scan_in`` paths). It reads the
parasitics first now and agrees with sign-off on the paths compared (+5.3, +43.4 and +194.0 ps on
run 018's base layout).

Release run
-----------

After the record was renewed and the pending rows brought up to date (fed6aab), the sign-off
command ran with its release bars on run 019's results, from a checkout beside the locked files
(``signoff run signoff/tenc.toml -j 14 --release``, 44 minutes; console output in
``runs/019_release.txt``)::

   PASS  lock         2 of 2 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   FAIL  rtl          3 of 6 items passed
   PASS  record       46 of 46 items passed
   SIGNOFF FAIL tenc (not signed off): 29 passed; failed: rtl; not applicable: frozen, antenna, levels, faults

The bench's runs took 47 s in all in that run, against the 40 s that the sign-off command asks for.

Not met or not checked
----------------------

- The register comparison with the RTL fails (above); its cause is found, and the fix passes the
  check on a floorplan database but is not built into a layout.
- ``clk`` insertion at SS, 399.1 ps against 350.
- The starting utilization (53.6% against 52%) and the cell count (67,426 against about 50,000),
  as in run 018.
- The same five mutants survive (28 of 30 and 17 of 20 caught).
- The bench runs took 45 s in all in the sign-off run and 52 s in the record run beside it,
  against the 40 s that the sign-off command asks for.
- The flow's ECO phases read hold with both corners loaded in the route and swap phases
  (-13.7 ps slow, -33.4 ps fast), a misreading known since run 013; hold is repaired in the
  single-corner hold runs, and sign-off, one corner at a time, passes it.
