# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Final layout of run 020 (the third RTL freeze, built stage by stage; the final report's routing
image as `make layout-picture` converts it): macros in green, logic in the south and west.

## Since release 1.0

The RTL is frozen a third time at a55d78c (specification, RTL freeze), for the one check that
release 1.0 failed, the register comparison of the final netlist with the RTL. Synthesis now
keeps the RTL's state encodings (`-nofsm`), and the tile queue registers only the copy-rect
command's variable fields. On this freeze's own synthesis and floorplan database the sign-off
command's `rtl` check passes 7 of 7 (run 020). The outline is unchanged and starts at 53.5%.

The first clean `make signoff` of a55d78c stopped in the tree step. Its clock balance hoisted
269 late leaf drivers onto a few upper tree nets, and the hold repair ran out of buffers. The
same placement then stopped global routing on one of the tree builder's spacing rules
(GRT-0229). Both are fixed in the flow (b87e464, f759e86). The same clone, continued stage by
stage from its placement through the ECO stage, gives a final layout on which the sign-off
command's slack (36 of 36, setup +9.4 ps at SS, hold +8.4 ps at FF), electrical, clocks,
routing, LVS, power, equiv and `rtl` (7 of 7) checks pass (`runs/020_third_freeze.rst`). `clk` insertion reads 384.8 ps at SS
(skew 60.4 ps). The design is **not signed off**: the full sign-off run on that layout and a
clean `make signoff` at the current commit are still to come, so the table below keeps run 019's
figures where run 020 has none.

## Release 1.0

The design is **not signed off**: release 1.0 is the frozen RTL's clean build with its open
items listed.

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
  lock compared, record 46 of 46). No later commit changes what the flow or the sign-off
  command reads.
- Passing: slack at every corner in both modes (setup +10.1 ps at SS, hold +4.3 ps at FF),
  electrical, clocks (clock pin slew 52.5 ps at TT, port skew), routing, DRC, LVS, IR, power,
  gatesim, equiv, bench, coverage and mutants; the project's checks of floorplan, clock skew,
  scan shift, four-state reset, SLVT share and layers in the GDS and the LEF, each also seen to
  fail on its spoiled input.
- Open, each in `signoff/pending` with its figure and reason:
  - the sign-off register comparison of the final netlist with the RTL (`rtl`): 31 registers
    differ. Synthesis re-encodes three registers that Yosys takes for state machines
    (`scroll.vote.event_op`, `prev_compare.stream_state`, `pixel_in.state`) and drops the
    copy-rect opcode's constant bit in `tile_queue.copy_command` as a constant register;
    diagnostic runs of the check trace every difference to these two, and with both fixed
    (synthesis without FSM extraction, the opcode out of the register) the check passes on a
    floorplan database. The fix is not yet in the RTL and flow nor built into a layout;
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
runs. Run 019 is the clean `make signoff` of the second freeze (76792df), and run 020 holds the
third freeze's figures so far.

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 12 of 12 runs on the RTL; 24 of 24 gate-level items | sign-off bench and gatesim, run 019 |
| sustained throughput | 4 pixels a cycle | 4.000 (workload and 3840 x 2160 runs) | sign-off bench, run 019 |
| band-stripe's first command after its last beat | at most 10 cycles | 9 | bench `test=latency`, sign-off bench, run 019 |
| agreeing band-stripes sent as copy-rects | every one, no wrong copy-rect | every one: 494 of 494 distinct, 603 of 603 text, 61 of 61 crowded, 98 of 98 pages, 53 of 53 edges, 380 of 380 around resets | sign-off bench, run 019 |
| mutants caught, all / control | 85% / 70% | 93% / 85% (28 of 30, 17 of 20) | sign-off mutants, run 019 |
| line and branch coverage | 90% | 99.4% lines, 99.2% branches (two listed exclusions) | sign-off coverage, run 019 |
| final netlist against the RTL | every register equal | every register, output and macro input equal (7 of 7; 135 of 29,119 points rest on 20,000 random cycles); the final netlist equals the synthesized one (equiv). Run 019's final layout failed it (FSM re-encoding and one dropped constant register) | sign-off rtl and equiv, run 020 |
| cells as placed | about 50,000 (ceiling 100,000) | **66,445** in the final layout: 51,283 logic, 8,943 flops, 945 clock tree and gates, 5,274 hold buffers (59,765 synthesized) | cell count of run 020's final layout |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | sign-off placement and macros, run 019 |
| setup at SS, TT and FF, both modes, extracted | slack not negative | +9.4 ps at SS, +142.0 at TT, +194.4 at FF (func); shift +495.4 at SS | sign-off slack, run 020 |
| hold at SS, TT and FF | slack not negative | +21.8, +15.3, +8.4 ps | sign-off slack, run 020 |
| slew and capacitance | Liberty's | no pin over at any corner in either mode | sign-off electrical, run 020 |
| clock pin slew | 60 ps at TT | 54.7 ps | sign-off clocks, run 020 |
| port skew | sign-off's bound | 23.2 ps, passes | sign-off clocks, run 020 |
| clock insertion, clk / clk_reg | 350 / 420 ps | **384.8** / 381.8 ps at SS (clk 312.3 at TT, 278.1 at FF) | `make check-clock` on run 020's final layout |
| clock skew per domain | 80 ps | 60.4 ps clk, 13.1 ps clk_reg at SS (clk 46.8 at TT, 42.8 at FF) | `make check-clock` on run 020's final layout |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.081 | `make check-floorplan`, run 019 |
| starting utilization | 52% | **53.6%** (the die ceiling binds), 55.9% as placed; 53.5% and 55.7% for the third freeze (run 020) | `make check-floorplan`, runs 019 and 020 |
| SLVT share | at most 25% of cells | 2.9% (1,908 of 66,445) | `make check-slvt`, run 020 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains of 8,962 flops, longest 382 | `make check-floorplan`, `make check-scan`, run 019 |
| static IR drop per rail | 3% | 11.4 mV (1.63%) | sign-off ir, run 019 |
| power, sustained workload at TT | (130 mW estimated) | 61.7 mW (46.1 mW of it the macros' views and the limits' figures, an estimate) | sign-off power, run 019 |
| no shape above M7 | none | none in the GDS or the hand-off LEF abstract; a LEF spoiled with an M8 pin shape and a V7 obstruction fails | `make check-gds`, `check-gds-bad`, run 019 |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (311,152 in the 17 rules that stock blocks break too); LVS passes | sign-off routing, drc, lvs, run 019 |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 019 |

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
| `make signoff` | rebuilds the level from a clean checkout to GDS, runs the ECO stage, writes the hand-off views and the feed points, then runs the sign-off command and the project's own checks; 4 h 45 min in run 019 with `FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12` (the defaults are 8 cores) |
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
