Run 029: clean make signoff with the bench's command records cleared
====================================================================

Run 029 is ``make signoff`` from a clean clone of 1be2dce, the tree of run 028 with one change
to the testbench: a frame's record of the commands it got (``copy_command`` and
``tile_command`` in ``bench_frame``) starts at zero.

Cause of run 028's gate-level failure
-------------------------------------

The two records were allocated with ``new[]`` and never cleared. They are four-state, so their
elements start unknown, and the gate-level runs start Verilator with random initial values
(``+verilator+rand+reset+1`` and ``+2``). A band-stripe that got no ``COPY_RECT`` then held
random bits in ``copy_command``, and the check that a frame sent again after a core reset gets
the same commands (``repeat_problem`` in ``preload_with_gaps``) took them for the earlier
frame's copy command. The bench was rebuilt with a line that prints every command, on the RTL
and on run 028's synthesized netlist, both with ``+verilator+rand+reset+2``:

- both failed at cycle 418997 with run 028's message, so the failure was not the netlist's;
- both passes sent the same command for stripe 0 tile 0 of frame 0, ``30000000000018e8``
  (NEW_TILE slot 6376); the "CACHE_REF slot 7621" of the message was the random record;
- the RTL bench without random initial values, as the sign-off bench runs it, passed, since
  Verilator then starts the records at zero.

With the records cleared, ``test=scroll`` passed on the RTL with and without random initial
values and on run 028's synthesized netlist with them; on its final netlist, three runs from
different start states passed (a fourth run's log was overwritten by a second run and is not
counted).

Before run 029 reached its sign-off command, the sign-off command was run at 1be2dce on run
028's build (identical layout), pinned to three cores that the flow did not use:
``--only gatesim`` passed 24 of 24 items in 3,952 s, and ``--only rtl`` passed 7 of 7 in 588 s.

How it ran
----------

``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12 CHECK_CPUS=12-13`` ran from a
clean clone of 1be2dce, with an empty build folder and an empty home folder, from 21:58. The
clone was not changed during the run.

======================  ==========  =======================================================
stage                   ended       figures
======================  ==========  =======================================================
synthesis               22:03
placement               22:32
tree and setup repair   23:02
hold repair (FF alone)  23:06
global route            23:25       0 overflow
detailed route          00:14
base layout             00:26       setup -43.1 ps at SS, hold -42.0 ps at FF, 69,144 cells
ECO stage, reports      01:36       setup +10.3 ps at SS, hold +7.8 ps at FF, 69,991 cells
handoff, feed points    01:41
sign-off command        02:40
======================  ==========  =======================================================

The databases after placement, the tree step and global route, the base ``6_final.odb`` and the
final ``6_final.odb`` and netlist are byte-identical (MD5) to run 028's, and so to run 027's.
The final summaries at SS and FF are identical to run 028's. Run 029 took 4 h 42 min to the
sign-off verdict.

Results
-------

The sign-off command read **SIGNOFF PASS** (``runs/029_signoff.txt``): 30 checks passed, and
frozen, antenna, levels and faults do not apply. ``gatesim`` passed 24 of 24 items, ``rtl`` 7 of
7 (2,140 s beside the other checks, against 2,731 s for its failed verdict in run 028), and
record 48 of 48 against the figures recorded from run 027's identical layout. The cause of
``rtl``'s failed verdict in run 028 stays unknown: the check passed three times since on the
same RTL and netlist (run 028's rerun, the run at 1be2dce on run 028's build, and run 029).

The project's checks all pass, and each fails its spoiled input (``runs/029_checks.txt``), with
the figures of runs 027 and 028 (``clk`` 73.8 ps of skew over every sink at SS, 336.7 ps
insertion; ``clk_reg`` 361.4 ps).
