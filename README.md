# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Final layout of run 026 (the final report's routing image as `make layout-picture` converts
it): macros in green, logic in the south and west.

## Current build: run 026

The RTL is the third freeze (a55d78c; specification, RTL freeze), in the same outline (core
245.808 x 265.68 um, die 250.128 x 270.0 um, 67,535 um2), starting at 53.5%. Against run 023
the flow adds three things (`runs/026_west_feed_split.rst`): a feed buffer that gives the
north-west tap its clock from the trunk's corner rather than from the west centre buffer
(`flow/post_cts.tcl`, WEST FEED), the trunk's wires and guides moved to M6 and M7 after global
route (`flow/trunk_route.tcl`), and, in the ECO stage, wide nets with slow slews sharing their
loads among copies of their driver before hold repair (`flow/eco.tcl`, SPREAD NETS).

- Build: run 026, stage by stage from an empty build folder with an empty home folder on 14
  pinned cores (`make place`, `make finish`, `make eco`, `make handoff`, `make feed-points`),
  then the ECO stage's apply phase, fill, GDS and final reports again at d908617 for the feed
  buffer's supply pins. No clean `make signoff` of d908617 has run to the end; the record says
  where this build differs from one.
- Sign-off command on that layout (`signoff run signoff/tenc.toml -j 12` at d908617): **SIGNOFF
  PASS**, 30 checks, record 48 of 48 (`runs/026_signoff.txt`): `rtl` 7 of 7, setup +8.6 ps at
  SS, hold +1.7 ps at FF, electrical, clocks, grid, routing, DRC, LVS, IR, power, gatesim,
  equiv, bench, coverage and mutants (93% and 95%). A first sign-off run on the layout before
  the supply fix failed `grid` on the feed buffer's VDD and VSS and was stopped.
- The project's checks on that layout all pass, and each fails its spoiled input
  (`runs/026_checks.txt`): `make check-clock` gives `clk` 338.6 ps at SS against 350 with
  61.0 ps of skew against 80 (run 023: 373.0 ps and 77.8 ps), `clk_reg` 353.3 ps; floorplan,
  scan shift, four-state reset, SLVT share and layers in the GDS and the LEF.
- Not run: a release run (`signoff run --release`) on this layout, and a clean `make signoff`
  of d908617 in one go.
- Open, each in `signoff/pending` with its figure and reason: the `clk` skew over every sink,
  SRAM clock pins included (98.4 ps at SS against 80; 61.0 ps over the registers alone), the
  starting utilization (53.5%
  against 52%, since the locked die ceiling binds), the cell count (66,960 against about
  50,000) and three surviving mutants (the bars are met).
- The bench's twelve runs took 43 s in run 026's sign-off run, against the 40 s that the
  sign-off command asks for.

Run 023 (`runs/023_clean_signoff.rst`), the clean `make signoff` at ac192f7 with the tree of
that commit, read SIGNOFF PASS (setup +10.6 ps at SS, hold +5.8 ps at FF) and its release run
at 36cc89b too (`runs/023_release.txt`), but `make check-clock` failed on `clk` insertion at SS
(373.0 ps against 350, skew 77.8 ps). Runs 024 and 025 were the clock studies that led to run
026 (`runs/024_trunk_route.rst`, `runs/025_west_feed.rst`).

## Run 022 (the third freeze's first clean build)

Run 022, `make signoff` from a clean clone of 00c0568 (`runs/022_clean_signoff.rst`), read
SIGNOFF PASS (30 checks, record 46 of 46), and `check-clock` failed on `clk` insertion at SS
(384.8 ps, skew 60.4 ps). The release run at d3199c2 on its results, with the ruled-lines case
of the bench, read SIGNOFF PASS: record 48 of 48, lock compared, mutants 28 of 30 and 19 of 20
(`runs/022_release.txt`).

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
runs. Run 026 is the current build of the third freeze (a55d78c), stage by stage at d908617
with the west feed, the trunk hook and the ECO stage's split of wide nets; rows that still
name run 023 (the clean `make signoff` at ac192f7) are that run's figures, which run 026's
sign-off run did not replace in this table; run 022 was the freeze's first, at 00c0568.

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 12 of 12 runs on the RTL; 24 of 24 gate-level items | sign-off bench and gatesim, run 023 |
| sustained throughput | 4 pixels a cycle | 4.000 (workload and 3840 x 2160 runs) | sign-off bench, run 023 |
| band-stripe's first command after its last beat | at most 10 cycles | 9 | bench `test=latency`, sign-off bench, run 023 |
| agreeing band-stripes sent as copy-rects | every one, no wrong copy-rect | every one: 494 of 494 distinct, 603 of 603 text, 61 of 61 crowded, 98 of 98 pages, 53 of 53 edges, 380 of 380 around resets, 22 of 22 at 3840 x 2160, 13 of 13 ruled lines | sign-off bench, run 023 |
| mutants caught, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) | sign-off mutants, run 023 |
| line and branch coverage | 90% | 99.5% lines, 99.3% branches (two listed exclusions) | sign-off coverage, run 023 |
| final netlist against the RTL | every register equal | every register, output and macro input equal (7 of 7; 143 of 29,119 points rest on 20,000 random cycles); the final netlist equals the synthesized one (equiv). Run 019's final layout failed it (FSM re-encoding and one dropped constant register) | sign-off rtl and equiv, run 023 |
| cells as placed | about 50,000 (ceiling 100,000) | **66,960** in the final layout, 8,954 flops and 5,321 hold buffers among them (59,765 synthesized) | the flow's final summary, run 026 |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | sign-off placement and macros, run 023 |
| setup at SS, TT and FF, both modes, extracted | slack not negative | +8.6 ps at SS, +140.4 at TT, +180.5 at FF (func); shift +536.8 at SS | sign-off slack, run 026 |
| hold at SS, TT and FF | slack not negative | +18.3, +6.6, +1.7 ps | sign-off slack, run 026 |
| slew and capacitance | Liberty's | no pin over at any corner in either mode | sign-off electrical, run 026 |
| clock pin slew | 60 ps at TT | 52.4 ps | sign-off clocks, run 026 |
| port skew | sign-off's bound | 23.2 ps, passes | sign-off clocks, run 026 |
| clock insertion, clk / clk_reg | 350 / 420 ps | 338.6 / 353.3 ps at SS (clk 281.5 at TT, 252.5 at FF); run 023: 373.0 / 358.5 | `make check-clock`, run 026 |
| clock skew per domain | 80 ps | over the registers, which `make check-clock` judges: 61.0 ps clk, 20.1 ps clk_reg at SS (clk 58.4 at TT, 57.8 at FF). Over every sink of `clk`, its 16 SRAM clock pins included (240.2 to 295.0 ps at SS, printed by the check and not judged): **98.4** ps at SS, 87.1 at TT, 82.0 at FF, not met and listed | `make check-clock`, run 026 |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.081 | `make check-floorplan`, run 023 |
| starting utilization | 52% | **53.5%** (the die ceiling binds), 55.7% as placed | `make check-floorplan`, run 023 |
| SLVT share | at most 25% of cells | 3.8% (2,522 of 66,960) | `make check-slvt`, run 026 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains of 8,954 flops, longest 382 | `make check-floorplan`, `make check-scan`, run 023 |
| static IR drop per rail | 3% | 11.4 mV (1.63%) on the worse rail | sign-off ir, run 026 |
| power, sustained workload at TT | (130 mW estimated) | 61.6 mW (the macros' part rests on their views and the limits' figures, an estimate) | sign-off power, run 026 |
| no shape above M7 | none | none in the GDS or the hand-off LEF abstract; a LEF spoiled with an M8 pin shape and a V7 obstruction fails | `make check-gds`, `check-gds-bad`, run 023 |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (311,282 in the 16 rules that stock blocks break too, 141 of 702 windows); LVS passes | sign-off routing, drc, lvs, run 026 |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 023 |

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
| `make signoff` | rebuilds the level from a clean checkout to GDS, runs the ECO stage, writes the hand-off views and the feed points, then runs the sign-off command and the project's own checks; 4 h 46 min in run 022 and 5 h 4 min in run 023 (beside other work) with `FLOW_CPUS=0-13 FLOW_THREADS=14 SIGNOFF_CORES=14` (the defaults are 8 cores) |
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
