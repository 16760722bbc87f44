# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Routed base layout of run 018 (the retimed RTL, before the ECO stage; the final report's routing
image as `make layout-picture` converts it): macros in green, logic in the south and west.

## Status

The design is **not signed off**, and no release is made yet.

- RTL: the scroll index is rebuilt (design review RV-1, RV-2; specification, Scroll detector).
  Last frame's row CRCs now come back from the host on `s_prev`, and the index holds a window
  of them. On this RTL the sign-off command's bench passes every run and finds every agreeing
  band-stripe it offers, on 64 x 2160 displays, text pages and a 3840-wide pair (runs 017 and
  018). After its retiming (run 018) it synthesizes to 60,569 cells and 7,764 um2 of standard
  cells, over the 6,707 um2 that the locked die ceiling leaves at 52% starting utilization, so
  the outline keeps the die within the ceiling and starts at 53.6%. Placed, it misses setup by
  198.0 ps with ideal clocks; the tree step's own repair meets setup (+0.06 ps) and so does
  global route's (+0.07 ps). The RTL is not frozen.
- Layout of the retimed RTL (run 018, one work tree, not a clean `make signoff`): the routed base
  layout passes sign-off hold, electrical, routing and port skew, and misses setup by 36.0 ps at
  SS; with the ECO stage's threshold swaps alone it passes setup (+10.2 ps) and hold (+3.3 ps) at
  every corner in both modes. `clk` meets its skew (74.2 ps at SS) and misses its insertion at
  SS (401.7 ps against 350); 8 clock pins are over 60 ps of slew at TT.
- Earlier layouts are of the first scroll index. Run 013 is the last clean
  `make signoff` (SIGNOFF OPEN, slack and electrical open). Run 014, a flow run from run 013's
  placement, passes sign-off slack at every corner. The clock tree misses its insertion and skew
  targets in every run so far (runs 014 to 016).
- Open items, each with its figure and reason, are in `signoff/pending`.

The design is one flat level, so the flat-timing check across a hierarchy does not apply.
Figures that rest on the fakerams rest on their typical-only views and are estimates.

## Targets and results

Figures name the run that made them; runs/ holds the records and runs/runs.csv the table of
runs. Rows whose run ends in "first index" are of the layouts of runs 013 and 014, before the scroll index
was rebuilt.

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 12 of 12 runs on the RTL (run 018); 18 of 18 gate-level items on the first index (run 013) | sign-off bench, run 018; gatesim, run 013 |
| sustained throughput | 4 pixels a cycle | 4.000 (workload and 3840 x 2160 runs) | sign-off bench, run 018 |
| band-stripe's first command after its last beat | at most 10 cycles | 9 | bench `test=latency`, sign-off bench, run 018 |
| agreeing band-stripes sent as copy-rects | every one, no wrong copy-rect | every one: 494 of 494 distinct, 603 of 603 text, 61 of 61 crowded, 98 of 98 pages, 53 of 53 edges, 380 of 380 around resets, 22 of 22 at 3840 x 2160 | sign-off bench, run 018 |
| mutants caught, all / control | 85% / 70% | 93% / 85% (28 of 30, 17 of 20) | sign-off mutants, run 018 |
| line and branch coverage | 90% | passes, 12 of 12 items (two listed exclusions) | sign-off coverage, run 018 |
| cells as placed | about 50,000 (ceiling 100,000) | 67,418 after the tree, hold repair and global route, 5,313 of them hold buffers (60,950 placed before the tree, 60,569 synthesized, run 018); 42,393 on the first index (run 013) | global route, run 018; sign-off size, run 013 |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | sign-off placement and macros, run 013, first index |
| setup at SS and FF, both modes, extracted | slack not negative | run 018 base layout: -36.0 ps at SS, func mode (54 endpoints, the written-flag read into stage A's matches), +194.0 ps at FF, shift +479.6 ps; with the ECO stage's threshold swaps alone +10.2 ps at SS, +135.8 at TT, +193.7 at FF. First index: -25.6 ps at SS (run 013), +6.8 ps (run 014) | sign-off slack, run 018; runs 013 and 014, first index |
| hold at SS and FF | slack not negative | run 018: +15.5 ps at SS, +5.3 ps at FF on the base layout, +3.3 ps at FF with the swaps. First index: +1.2 ps at FF (run 013), +5.1 ps (run 014) | sign-off slack, run 018; runs 013 and 014 |
| slew, capacitance, clock pin slew | Liberty's and 60 ps at TT | run 018: no pin over the slew or capacitance limit (worst 294.6 ps at SS against 320); 8 clock pins at up to 66.5 ps at TT (open). First index: 18 slew misses (run 013), 9 (run 014) | sign-off electrical and clocks, run 018; runs 013 and 014 |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.081 (245.808 x 265.68 um core, die 250.128 x 270.0 um, 67,535 um2 within the 67,600 ceiling) | `make check-floorplan`, run 018 |
| starting utilization | 52% | 53.6% at the start (open: the die ceiling binds), 55.9% as placed | `make check-floorplan`, run 018 |
| SLVT share | at most 25% of cells | 3.1% (2,078 of 67,418) with the swaps of run 018; 1.77% on the first index | cell count of run 018's layout; `make check-slvt`, run 013 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains of 8,962 flops, longest 382 at placement (run 018); all 24 shift on the first index (run 013) | `make check-floorplan`, run 018; `make check-scan`, run 013 |
| clock insertion, clk / clk_reg | 350 / 420 ps | 401.7 / 387.4 ps at SS on run 018's base layout (clk open; 323.6 and 287.6 ps at TT and FF). First index: 465.1 / 398.9 ps (run 013) | `scripts/check_clock.tcl`, run 018 base layout; `make check-clock`, run 013 |
| clock skew per domain | 80 ps | 74.2 ps clk, 8.8 ps clk_reg at SS on run 018's base layout (52.9 and 46.1 ps clk at TT and FF). First index: 154.0 ps clk (run 013), 145.6 ps (run 014) | `scripts/check_clock.tcl`, run 018 base layout; `make check-clock`, runs 013 and 014 |
| static IR drop per rail | 3% | 16.4 mV (2.34%) VDD, 10.4 mV (1.48%) VSS at the M7 feed points | sign-off ir, run 013, first index |
| power, sustained workload at TT | (130 mW estimated) | 70.8 mW (the macros' part is their views' and the limits' figures, an estimate) | sign-off power, run 013, first index |
| no shape above M7 | none | none on M8, M9, V7, V8, V9 in the GDS; none in the hand-off LEF abstract either (the LEF joined the check after run 013 and was run on its results; a LEF spoiled with an M8 pin shape and a V7 obstruction fails it) | `make check-gds`, `check-gds-bad`, run 013, first index |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (297,638 in the 16 rules that stock blocks break too); LVS passes | sign-off routing, drc, lvs, run 013, first index |
| final netlist against the RTL | every register equal | passes (7 of 7 items, 140 of 23,697 points on random cycles) | sign-off rtl, run 013, first index |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 013, first index |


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
| `make signoff` | rebuilds the level from a clean checkout to GDS, runs the ECO stage, writes the hand-off views and the feed points, then runs the sign-off command and the project's own checks |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, both modes' SDC, pin order, scan chains and macro power figures of the final layout under build/handoff |
| `make check-clock`, `check-scan`, `check-slvt`, `check-gds`, `check-reset-x`, `check-floorplan` | the project's own checks, each with a `-bad` target that must see it fail on a spoiled input. `check-clock-bad` joined `make signoff` after run 013; it was run by hand on run 013's final layout (clk_reg 398.9 to 518.5 ps at SS with the spoil, FAIL insertion over 420) |
| `make layout-picture` | runs/layout.png from the final report's routing image (ImageMagick) |
| `make model` | the three Murphi models: command protocol, lookup pipeline, stream pacing (outside CI, needs the Debian package rumur) |

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Tcl and, for the layout
picture, ImageMagick. `make model` also needs rumur and a C compiler.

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
