Run 027: clean make signoff with the port mends, shift-mode scan timing and SRAM clock delay
==========================================================================================

Run 027 is the first layout of the RTL with three mends at the ports: the output valids of
the command and hash FIFOs fall with the readies at a core reset, a preload stops only at a
failing word, and a row word that arrives at the hold point gets its background precompute
(commit 9027084). The same run takes two constraint and flow changes: ``test_mode`` and
``scan_en`` are left free in shift mode, and the SRAM clock pins of ``clk`` are brought up to
the registers after the tree, so that the skew of the domain can be judged over every sink
(20b73ca).

The run was made from a commit whose tree did not reach main; the machine's checkout was laid
anew before it landed. 9027084 and 20b73ca rebuild that tree. The RTL files and both SDC files
are byte-identical to the run's inputs, as the SHA-256 digests in its sign-off report show. The
SRAM step of ``flow/clock_balance.tcl`` was written again and replayed on the run's tree
database with the 20 buffers taken out: it printed the run's arrivals at every pass (295.7 to
392.6 ps from the tree, then 343.9, 359.5 and 373.4 to 415.2 ps) and put 19 of the 20 buffers
on the run's sites. ``sram_clock_delay_8`` legalized three sites to the east, probably because
the later setup repair had moved cells beside it in the replayed database. Run 028 is the clean
build of the rebuilt tree.

Flow and constraint changes
---------------------------

- ``constraints/shift.sdc``: no case analysis on ``test_mode`` and ``scan_en``. Their paths to
  every SE pin, every clock gate's test enable and the register clock gate are timed at the
  shift clock (10 ns) with the scan ports' 3000 ps budget.
- ``flow/clock_balance.tcl``, SRAM CLOCKS, called after the west feed in ``flow/post_cts.tcl``:
  a ``BUFx2_ASAP7_75t_SL`` goes between an SRAM's access gate and its clock pin while the pin
  arrives more than 30 ps before the registers' median. One buffer is added per pass, for at
  most four passes.
- ``scripts/check_clock.tcl`` judges insertion and skew on the row ``all`` of each domain.
  ``tests/cases/clock_bad.tcl`` delays one SRAM clock by six buffers and the register clock by
  four.

How it ran
----------

``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12 CHECK_CPUS=12-13`` ran from a
clean clone with an empty build folder and an empty home folder. During the ECO stage the
clone was brought forward by two commits that changed only the documents and the testbench,
which the flow does not read. The sign-off command's bench therefore ran the later testbench.

Afterwards the final layout was lost and built again. In the rebuilt checkout ``make
layout-picture`` ran the ECO stage, because ``flow/eco.tcl`` was newer than the final GDS, and
it was stopped after it had cleared the eco results. ``make eco FLOW_CPUS=8-14 FLOW_THREADS=7``
at 01b0a41 made them again from the run's routed database. The per-corner final summaries
match the run's to the printed digit: setup +10.3 ps at SS, hold +7.8 ps at FF, 69,991 cells,
6,838 hold buffers, 57.2%. The layout picture and the figures recorded in ``runs/signoff.csv``
come from this rebuilt layout, and the sign-off summary and the project's checks come from the
run itself.

======================  ==========  =======================================================
stage                   ended       figures
======================  ==========  =======================================================
synthesis               04:42       54,246 cells (sign-off size)
placement               05:11       53.5% at the start, 55.9% as placed
tree and setup repair   05:37       SRAM clocks 12 + 5 + 3 buffers
hold repair (FF alone)  05:41
global route            05:58       0 overflow, setup repair to -0.0 ps
detailed route          06:51       0 violations
base layout             07:05       setup -43.1 ps at SS, hold -42.0 ps at FF, 69,144 cells
ECO stage               08:13
final reports, handoff  08:31
sign-off command        09:18
======================  ==========  =======================================================

Results
-------

Final layout from the flow's summaries with each corner alone: setup +10.3 ps at SS, hold
+7.8 ps at FF (+28.3 ps at SS). The layout has 69,991 cells (8,955 flops, 6,838 hold buffers,
SLVT 4.3%) at 57.2% utilization.

The sign-off command read **SIGNOFF FAIL** (``runs/027_signoff.txt``), on two checks:

- ``crossings``: in shift mode the two reset inputs now reach their synchronizers, since
  ``test_mode`` is no longer held at 1, and the ``[[crossing]]`` entry named the func mode
  alone. The entry now names both modes (``signoff/tenc.toml``).
- ``record``: cell area, wire length, timed endpoints and exceptions moved from run 026's
  figures. Timed endpoints rose from 40,434 to 49,919 because the SE pins are now timed in
  shift mode. The figures of the placement, routing, constrained, exceptions, slack, power and
  size checks were recorded afresh from this layout with ``--record``.

Every other check passed, among them slack at every corner in both modes (setup +10.3 ps at SS
in func mode, shift mode's worst setup +526.9 ps at SS on ``rst_n``), ``rtl`` 7 of 7, DRC,
LVS, IR and mutants.

The project's checks all passed and each failed its spoiled input (``runs/027_checks.txt``).
``make check-clock`` reported the following, over every sink:

======  ======  ==================  =========  ======================
corner  domain  all sinks (ps)      skew (ps)  registers alone (ps)
======  ======  ==================  =========  ======================
SS      clk     262.9 to 336.7      73.8       276.3 to 336.7 (60.4)
TT      clk     217.7 to 279.7      62.0       225.4 to 279.7 (54.3)
FF      clk     194.6 to 252.2      57.6       199.4 to 252.2 (52.8)
SS      clk_reg 339.7 to 361.4      21.7
======  ======  ==================  =========  ======================

The SRAM clock pins arrive from 262.9 to 321.1 ps at SS and lead the registers that launch into
them by -12.6 to 49.8 ps. Run 026's layout, read with the same script, gave 98.4 ps over every
sink of ``clk`` at SS.

Not checked
-----------

- This run was not a ``make signoff`` at a single commit, and its tree is rebuilt as described
  above.
- The cell count grew by 3,031 over run 026's final layout, 1,517 of them hold buffers (6,838 against 5,321).
  The cause was not traced.
