# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Final layout of run 022 (the clean `make signoff` at 00c0568; the final report's routing image
as `make layout-picture` converts it, byte for byte the picture of runs 020 and 021, whose
layouts it repeats): macros in green, logic in the south and west.

## Current build: run 022

The RTL is frozen a third time at a55d78c (specification, RTL freeze), for the one check that
release 1.0 failed, the register comparison of the final netlist with the RTL. Synthesis keeps
the RTL's state encodings (`-nofsm`), and the tile queue registers only the copy-rect command's
variable fields. The outline is unchanged (core 245.808 x 265.68 um, die 250.128 x 270.0 um,
67,535 um2) and starts at 53.5%.

- Build: run 022, `make signoff` from a clean clone of 00c0568 with an empty home folder on 14
  pinned cores, nothing pulled while it ran (`runs/022_clean_signoff.rst`). The tree step's
  database and the final layout are byte for byte run 021's.
- Sign-off command in that run: **SIGNOFF PASS**, 30 checks, record 46 of 46
  (`runs/022_signoff.txt`): `rtl` 7 of 7, setup +9.4 ps at SS, hold +8.4 ps at FF, electrical,
  clocks, routing, DRC, LVS, IR, power, gatesim, equiv, bench, coverage and mutants.
- The project's checks in that run: floorplan, scan shift, four-state reset, SLVT share and
  layers in the GDS and the LEF pass, and each fails its spoiled input. `check-clock` fails on
  `clk` insertion at SS (384.8 ps against 350, skew 60.4 ps), the listed miss, so `make
  signoff` exits with an error, and its spoiled tree fails as it should.
- After the run the bench gained the ruled-lines case of `test=text` (8f53229), which catches
  two control mutants that had survived since run 017, with its two figures recorded. The
  specification's fresh-frame rule was corrected (db42e05): every frame, fresh or not, stops its
  pixels at row 14 of its last stripe until its first `s_prev` word has come in. Neither change
  is read by the flow.
- Release run: `signoff run signoff/tenc.toml --release` at d3199c2, which holds the new bench,
  on run 022's results, from a checkout beside the locked files, reads **SIGNOFF PASS**: 30
  checks, record 48 of 48, lock compared, mutants 28 of 30 and 19 of 20
  (`runs/022_release.txt`). The DRC deck ran on 141 of the die's 702 windows, the sample that
  the command draws.
- Not met for closure: `make check-clock` fails on `clk` insertion, and no `make signoff` has
  run at a commit after 00c0568; the later commits change the bench, the documents,
  `runs/` and `signoff/pending`, none of which the flow reads.
- Open, each in `signoff/pending` with its figure and reason: `clk` insertion at SS (384.8 ps
  against 350; `runs/022_tree_whatif.rst` measures what the tree's own stages cost), the
  starting utilization (53.5% against 52%, since the locked die ceiling binds), the cell count
  (66,445 against about 50,000) and three surviving mutants (the bars are met).
- The bench's twelve runs took 46 s in run 022's sign-off run, against the 40 s that the
  sign-off command asks for.

## Release 1.0 (second freeze, run 019)

Release 1.0 was not signed off: it was the second freeze's clean build with its open items
listed, as they stood then. The third freeze (above) replaces it.

- RTL frozen at 76792df (specification, RTL freeze): core 245.808 x 265.68 um, die 250.128 x
  270.0 um (67,535 um2 within the 67,600 um2 ceiling).
- Build: run 019, `make signoff` from a clean clone on 12 cores (`runs/019_clean_signoff.rst`).
  It started at 8c6b050 and was brought to 8b3ac8c during the tree step; every file that the
  flow reads before the ECO stage is the same at both, and the ECO stage and everything after
  it ran at 8b3ac8c. It wrote the final layout, the hand-off views and the sign-off report.
- Sign-off command in that run: SIGNOFF FAIL (`runs/019_signoff.txt`) on `rtl`, on `record`
  (whose file held run 013's figures and was then written from run 019's results with
  `--record`), and on the pending rows for electrical and clocks, which the layout no longer
  needs and which are removed.
- Release run: `signoff run signoff/tenc.toml --release` at fed6aab on run 019's results reads
  **SIGNOFF FAIL**: 29 checks pass and `rtl` fails, as listed below (`runs/019_release.txt`;
  lock compared, record 46 of 46). No commit before the third freeze changed what the flow or
  the sign-off command reads.
- Passing: slack at every corner in both modes (setup +10.1 ps at SS, hold +4.3 ps at FF),
  electrical, clocks (clock pin slew 52.5 ps at TT, port skew), routing, DRC, LVS, IR, power,
  gatesim, equiv, bench, coverage and mutants; the project's checks of floorplan, clock skew,
  scan shift, four-state reset, SLVT share and layers in the GDS and the LEF, each also seen to
  fail on its spoiled input.
- Open at release 1.0:
  - the sign-off register comparison of the final netlist with the RTL (`rtl`): 31 registers
    differ. Synthesis re-encodes three registers that Yosys takes for state machines
    (`scroll.vote.event_op`, `prev_compare.stream_state`, `pixel_in.state`) and drops the
    copy-rect opcode's constant bit in `tile_queue.copy_command` as a constant register;
    diagnostic runs of the check trace every difference to these two, and with both fixed
    (synthesis without FSM extraction, the opcode out of the register) the check passes on a
    floorplan database. The fix is the third freeze;
  - `clk` insertion at SS, 399.1 ps against 350 (skew meets);
  - starting utilization 53.6% against 52%, since the locked die ceiling binds;
  - 67,426 cells against about 50,000;
  - five surviving mutants (the bars are met).
- The bench's twelve runs took 45 s in run 019's sign-off run and 47 s in the release run, against the 40 s that the
  sign-off command asks for.

The design is one flat level, so the flat-timing check across a hierarchy does not apply.
Figures that rest on the fakerams rest on their typical-only views and are estimates.

## Targets and results

Figures name the run that made them; runs/ holds the records and runs/runs.csv the table of
runs. Run 022 is the clean `make signoff` of the third freeze (a55d78c, built at 00c0568), whose
figures repeat run 021's.

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 12 of 12 runs on the RTL; 24 of 24 gate-level items | sign-off bench and gatesim, run 022 |
| sustained throughput | 4 pixels a cycle | 4.000 (workload and 3840 x 2160 runs) | sign-off bench, run 022 |
| band-stripe's first command after its last beat | at most 10 cycles | 9 | bench `test=latency`, sign-off bench, run 022 |
| agreeing band-stripes sent as copy-rects | every one, no wrong copy-rect | every one: 494 of 494 distinct, 603 of 603 text, 61 of 61 crowded, 98 of 98 pages, 53 of 53 edges, 380 of 380 around resets, 22 of 22 at 3840 x 2160; 13 of 13 ruled lines | sign-off bench, run 022; ruled lines, release run at d3199c2 |
| mutants caught, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) with the ruled-lines case; 93% / 85% (17 of 20) before it | sign-off mutants, release run at d3199c2 on run 022's results; run 022 |
| line and branch coverage | 90% | 99.4% lines, 99.2% branches (two listed exclusions) | sign-off coverage, run 022 |
| final netlist against the RTL | every register equal | every register, output and macro input equal (7 of 7; 135 of 29,119 points rest on 20,000 random cycles); the final netlist equals the synthesized one (equiv). Run 019's final layout failed it (FSM re-encoding and one dropped constant register) | sign-off rtl and equiv, run 022 |
| cells as placed | about 50,000 (ceiling 100,000) | **66,445** in the final layout: 51,283 logic, 8,943 flops, 945 clock tree and gates, 5,274 hold buffers (59,765 synthesized) | cell count of run 022's final layout |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | sign-off placement and macros, run 022 |
| setup at SS, TT and FF, both modes, extracted | slack not negative | +9.4 ps at SS, +142.0 at TT, +194.4 at FF (func); shift +495.4 at SS | sign-off slack, run 022 |
| hold at SS, TT and FF | slack not negative | +21.8, +15.3, +8.4 ps | sign-off slack, run 022 |
| slew and capacitance | Liberty's | no pin over at any corner in either mode | sign-off electrical, run 022 |
| clock pin slew | 60 ps at TT | 54.7 ps | sign-off clocks, run 022 |
| port skew | sign-off's bound | 23.2 ps, passes | sign-off clocks, run 022 |
| clock insertion, clk / clk_reg | 350 / 420 ps | **384.8** / 381.8 ps at SS (clk 312.3 at TT, 278.1 at FF) | `make check-clock`, run 022 |
| clock skew per domain | 80 ps | 60.4 ps clk, 13.1 ps clk_reg at SS (clk 46.8 at TT, 42.8 at FF) | `make check-clock`, run 022 |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.081 | `make check-floorplan`, run 022 |
| starting utilization | 52% | **53.5%** (the die ceiling binds), 55.7% as placed | `make check-floorplan`, run 022 |
| SLVT share | at most 25% of cells | 2.9% (1,908 of 66,445) | `make check-slvt`, run 022 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains of 8,954 flops, longest 382 | `make check-floorplan`, `make check-scan`, run 022 |
| static IR drop per rail | 3% | 11.3 mV (1.61%) on VDD, 11.2 mV (1.60%) on VSS | sign-off ir, run 022 |
| power, sustained workload at TT | (130 mW estimated) | 61.5 mW (46.1 mW of it the macros' views and the limits' figures, an estimate) | sign-off power, run 022 |
| no shape above M7 | none | none in the GDS or the hand-off LEF abstract; a LEF spoiled with an M8 pin shape and a V7 obstruction fails | `make check-gds`, `check-gds-bad`, run 022 |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (310,550 in the 16 rules that stock blocks break too, 141 of 702 windows); LVS passes | sign-off routing, drc, lvs, run 022 |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 022 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the sign-off command on the bench (`signoff run signoff/tenc.toml --only
lock,design,bench,coverage,mutants`), takes the flow through global and detailed placement, runs
`signoff run --early` on the placed database and holds the placed design to the floorplan
and scan targets (`make check-floorplan`).

| target | what it does |
| --- | --- |
| `make kit` | rebuilds the ASAP7 kit cut to M1-M7 under build/kit from the installed platform |
| `make synth`, `make place` | synthesis with clock gates, scan flops and placement on the designed floorplan |
| `make finish` | the flow to the routed, filled and streamed layout (flow variant base) |
| `make eco` | the ECO stage on that routed layout (flow variant eco), which gives the final layout |
| `make signoff` | rebuilds the level from a clean checkout to GDS, runs the ECO stage, writes the hand-off views and the feed points, then runs the sign-off command and the project's own checks; 4 h 11 min in run 021 and 4 h 46 min in run 022 (beside other work) with `FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14` (the defaults are 8 cores) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, both modes' SDC, pin order, scan chains and macro power figures of the final layout under build/handoff |
| `make check-clock`, `check-scan`, `check-slvt`, `check-gds`, `check-reset-x`, `check-floorplan` | the project's own checks, each with a `-bad` target that must see it fail on a spoiled input. `make signoff` runs them all |
| `make layout-picture` | runs/layout.png from the final report's routing image (ImageMagick) |
| `make model` | the three Murphi models: command protocol, lookup pipeline, stream pacing (outside CI, needs the Debian package rumur) |

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Tcl and, for the layout
picture, ImageMagick. `make model` also needs rumur and a C compiler.

`scripts/port_figures.tcl` (tclsh, with `-db` and `-spef`) reports each port group's worst setup
and hold slack against its budget on the final layout; it judges nothing and gives the port
table of the integration notes (`runs/019_ports.txt`).

No target writes or wraps a check of the sign-off command. The clock tree's insertion and skew,
the scan shift, the four-state reset, the SLVT share, the floorplan and the GDS layers are the
project's own scripts, since the command does not measure them. The SDC sets no limit on
clock-path slew, so no clock slew script of the project's own is needed; sign-off judges the
clock pin slew.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; SRAMs, clock gates and synchronizers behind wrappers |
| tb/ | the top-level testbench (tb/tenc_tb.sv) and unit benches (tb/unit) |
| model/ | the reference model (tenc_model_pkg.sv), the fakeram7_128x64 model and the Murphi models |
| constraints/ | SDC by mode: func.sdc and shift.sdc |
| flow/ | flow configuration and hooks: synthesis, scan, floorplan, macros, pins, grid, clock tree, repair |
| scripts/ | set-up script for the cut kit and the project's own checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | table of runs, run records, the layout picture and report excerpts |
| tests/cases/ | inputs that the project's checks must fail on |
