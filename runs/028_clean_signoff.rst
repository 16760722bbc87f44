Run 028: clean make signoff of the rebuilt tree
===============================================

Run 028 repeats run 027 (``runs/027_clean_signoff.rst``) from the tree as it was rebuilt in
9027084 and 20b73ca. It confirms that committed files give the same layout, and it takes the
reset crossing listed for both modes.

How it ran
----------

``make signoff FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12 CHECK_CPUS=12-13`` ran from a
clean clone of 20b73ca, with an empty build folder and an empty home folder, from 15:18. During
the ECO stage (18:50) the clone was brought forward to 3cce74b. The commits between changed the
testbench, the documents, the pending list, the sign-off configuration's crossing entry, and
scripts outside the flow (``check-copy-every``, ``port_figures.tcl``, ``signoff_summary.py``).
None of them changes a file that the flow reads. ``constraints/func.sdc`` was changed and then
restored, so it is byte-identical at both commits. At 19:18, when the sign-off command had just
started, the clone was brought forward again to fbe47e4, which adds only ``runs/signoff.csv``,
recorded from run 027's final layout.

======================  ==========  =======================================================
stage                   ended       figures
======================  ==========  =======================================================
synthesis               15:25
placement               15:56
tree and setup repair   16:24       SRAM clocks 12 + 5 + 3 buffers, the same arrivals as run 027
hold repair (FF alone)  16:28
global route            16:48       0 overflow
detailed route          17:41       0 violations
base layout             17:53       setup -43.1 ps at SS, hold -42.0 ps at FF, 69,144 cells
ECO stage, reports      19:12       setup +10.3 ps at SS, hold +7.8 ps at FF, 69,991 cells
handoff, feed points    19:17
sign-off command        20:33
======================  ==========  =======================================================

The base and final databases are byte-identical to run 027's (``6_final.odb`` of both
variants, and the final netlist). Run 027's final layout was the one rebuilt with 7 threads.

Results
-------

The sign-off command read **SIGNOFF FAIL** (``runs/028_signoff.txt``). It failed two checks,
and 28 passed, among them crossings (now in both modes), slack, clocks, DRC, LVS, IR, mutants
and record, 48 of 48 against the figures recorded from run 027's identical layout.

- ``gatesim``: the ``scroll`` run fails on the synthesized and on the final netlist, from every
  start state. The check that frames sent again after a core reset get the same commands
  (``preload_with_gaps``, new in this tree) sees ``stripe 0 tile 0 of display 0 frame 0
  (128x288) got NEW_TILE slot 6376, and CACHE_REF slot 7621 when the same frame was sent
  before``. The same run passes on the RTL in the sign-off bench.
- ``rtl``: 1 of 178 outputs (``m_hash_tuser[0]``), 2,003 registers and 102 macro inputs differ
  from the RTL. Run 027 passed this check 7 of 7 on byte-identical RTL and a byte-identical final
  netlist. The inputs that changed between the two runs are the testbench and the documents.

``signoff run signoff/tenc.toml -j 12 --only rtl,gatesim`` was run again on the same build at
fbe47e4, and ``rtl`` then passed 7 of 7 in 529 s, with the notes of run 027. So the check gave
two verdicts on identical inputs. In the failed run it had left 146 registers of the RTL and 18
of the netlist without a partner, and it took 2,731 s beside the other checks. The cause is
not known. Neither failure was traced before this record was written. The first step is to learn which
inputs of the ``rtl`` check the testbench reaches, and to read the gate-level ``scroll`` log
against the RTL run at the cycle of the failure.

The project's checks all pass, and each fails its spoiled input (``runs/028_checks.txt``), with
the same figures as run 027 (``clk`` 73.8 ps of skew over every sink at SS, 336.7 ps
insertion).

The ``gatesim`` failure is traced in ``runs/029_clean_signoff.rst``: it was the bench's, a record of
commands that was not cleared.
