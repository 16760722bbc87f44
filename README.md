# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Final layout of runs 027 and 029, byte-identical (run 027's final report's routing image as `make layout-picture` converts
it): macros in green, logic in the south and west.

## Current build: run 030

The RTL is the third freeze with three mends at the ports (9027084; specification, RTL
freeze): the output valids fall with the readies at a core reset, a preload stops only at a
failing word, and a row word that arrives at the hold point gets its background precompute.
The outline is unchanged (core 245.808 x 265.68 um, die 250.128 x 270.0 um, 67,535 um2). Against
run 026 the constraints time `test_mode` and `scan_en` in shift mode, and the flow brings the
16 SRAM clock pins of `clk` up to the registers after the tree, so that the skew is judged
over every sink (`runs/027_clean_signoff.rst`).

- Build: run 030 (`runs/030_clean_signoff.rst`), `make signoff` from a clean clone of 4a136a3
  with an empty home folder on 12 pinned cores, 4 h 26 min to the sign-off verdict. Against run
  029 (1be2dce), 4a136a3 adds one case to the bench's `test=resets`: a core reset that rises in
  the edge that takes a mid-frame beat, with the rest of that frame never sent, must leave
  `ERR_SYNC` at 0 (specification, bench table). It catches the fault of a missing reset of
  `err_valid` in `tenc_pixel_in`, which passed every earlier test. The RTL and the flow are run
  029's, the final summaries give its figures, and the 46 recorded figures of
  `runs/signoff.csv` are equal in run 030's report; table rows that cite run 029 hold for run
  030 too. The commits after 4a136a3 change only records and documents.
- Sign-off command: **SIGNOFF PASS** (`runs/030_signoff.txt`), 30 checks passed (frozen,
  antenna, levels and faults do not apply): `gatesim` 24 of 24, `rtl` 7 of 7, setup +10.3 ps
  at SS, hold +7.8 ps at FF, crossings in both modes, clocks, electrical, routing, DRC, LVS, IR,
  power, equiv, bench, coverage, mutants (93% and 95%) and record 48 of 48.
- The project's checks all pass, and each fails its spoiled input (`runs/030_checks.txt`).
- Run 028 (`runs/028_clean_signoff.rst`), the same layout with the testbench before 1be2dce,
  read SIGNOFF FAIL on `gatesim` and `rtl`. The `gatesim` failure was the bench's: a frame's
  record of its commands was not cleared, and the gate-level runs' random initial values showed
  it (1be2dce). The `rtl` check failed there once (2,003 registers and `m_hash_tuser[0]`) and
  has passed four times since on the same RTL and netlist (run 030 among them); the cause of that one verdict is
  not known.
- Open, each in `signoff/pending` with its figure and reason: copy-rect losses by design
  (12 of 11,262 agreeing band-stripes of random rows, `make check-copy-every`), the starting utilization (53.5% against 52%, since the locked die ceiling binds),
  the cell count (69,991 against about 50,000) and three surviving mutants (the bars are met).
- The bench's twelve runs took 48 s in run 030 (52 s in run 029), beside the other checks, against the 40 s that the sign-off command asks for.

Earlier builds and their records are in runs/ (run 026, `runs/026_west_feed_split.rst`; run
023, the clean build that first met setup and hold with the third freeze; release 1.0, run 019,
which was not signed off).

The design is one flat level, so the flat-timing check across a hierarchy does not apply.
Figures that rest on the fakerams rest on their typical-only views and are estimates.

## Targets and results

Figures name the run that made them; runs/ holds the records and runs/runs.csv the table of
runs.

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 12 of 12 runs on the RTL; 24 of 24 gate-level items (both netlists, four start states) | sign-off bench and gatesim, run 030 |
| sustained throughput | 4 pixels a cycle | 4.000 (workload and 3840 x 2160 runs) | sign-off bench, run 029 |
| frame-start stalls | as the specification gives them | 94 cycles for 64 x 2160 after a 64-wide frame (116 on a text page), 0 for 3840 x 64 after small frames | sign-off bench, run 029 |
| band-stripe's first command after its last beat | at most 10 cycles | 9 | bench `test=latency`, sign-off bench, run 029 |
| agreeing band-stripes sent as copy-rects | every one, no wrong copy-rect | **not met**: 12 of 11,262 agreeing band-stripes of random rows (1.07 x 10^-3) got tile commands instead of a copy-rect, each a row that found its index bucket full, as the reference model also drops it. The sign-off bench's cases find every one they offer: 494 of 494 distinct, 603 of 603 text, 61 of 61 crowded, 98 of 98 pages, 53 of 53 edges, 380 of 380 around resets, 22 of 22 at 3840 wide, 13 of 13 ruled lines, and the same copy-rects with `s_prev` at 0.85 of the pixel rate or held to the hold point | `make check-copy-every` (seeds 1 to 6) at 9aa6b3d; sign-off bench, run 027 |
| mutants caught, all / control | 85% / 70% | 93% / 95% (28 of 30, 19 of 20) | sign-off mutants, run 030 |
| line and branch coverage | 90% | 99.5% lines, 99.4% branches (two listed exclusions) | sign-off coverage, run 030 |
| final netlist against the RTL | every register equal | 7 of 7: 178 of 178 outputs, 1,623 macro inputs and all but 142 compare points proved, those 142 over 64 random runs of 20,000 cycles; the final netlist equals the synthesized one (equiv). Run 028 failed this check once on the same RTL and netlist, cause unknown | sign-off rtl and equiv, run 029 |
| cells as placed | about 50,000 (ceiling 100,000) | **69,991** in the final layout, 8,955 flops and 6,838 hold buffers among them (60,471 synthesized) | the flow's final summary, run 029 |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | sign-off placement and macros, run 029 |
| setup at SS, TT and FF, both modes, extracted | slack not negative | +10.3 ps at SS, +150.7 at TT, +180.5 at FF (func); shift +526.9 at SS | sign-off slack, run 029 |
| hold at SS, TT and FF | slack not negative | +28.3, +16.7, +7.8 ps | sign-off slack, run 029 |
| `test_mode` and `scan_en` | timed in a sign-off mode | timed in shift mode at 10 ns with 3 ns of budget; the mode's worst setup is +526.9 ps at SS (on `rst_n`) | sign-off slack, run 029 |
| slew and capacitance | Liberty's | no pin over at any corner in either mode | sign-off electrical, run 029 |
| clock pin slew | 60 ps at TT | 55.1 ps | sign-off clocks, run 029 |
| port skew | sign-off's bound | 22.7 ps, passes | sign-off clocks, run 029 |
| clock insertion, clk / clk_reg | 350 / 420 ps | 336.7 / 361.4 ps at SS (clk 279.7 at TT, 252.2 at FF) | `make check-clock`, run 029 |
| clock skew per domain, every sink | 80 ps | `clk` 73.8 ps at SS over its 8,766 registers and 16 SRAM clock pins (62.0 at TT, 57.6 at FF; 60.4 over the registers alone), `clk_reg` 21.7 ps | `make check-clock`, run 029 |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.081 | `make check-floorplan`, run 029 |
| starting utilization | 52% | **53.5%** (the die ceiling binds), 55.9% as placed | `make check-floorplan`, run 029 |
| SLVT share | at most 25% of cells | 4.3% (2,977 of 69,991) | `make check-slvt`, run 029 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains of 8,955 flops, longest 382 | `make check-floorplan`, `make check-scan`, run 029 |
| static IR drop per rail | 3% | 11.3 mV (1.61%) on the worse rail | sign-off ir, run 029 |
| power, sustained workload at TT | (130 mW estimated) | 61.8 mW (the macros' part rests on their views and the limits' figures, an estimate) | sign-off power, run 029 |
| no shape above M7 | none | none in the GDS or the hand-off LEF abstract; a GDS and a LEF spoiled with M8 and V7 shapes fail | `make check-gds`, `check-gds-bad`, run 029 |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (311,314 in the rules that stock blocks break too); LVS passes | sign-off routing, drc, lvs, run 029 |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 029 |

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
| `make signoff` | rebuilds the level from a clean checkout to GDS, runs the ECO stage, writes the hand-off views and the feed points, then runs the sign-off command and, beside it on `CHECK_CPUS`, the project's own checks; 4 h 42 min in run 029 with `FLOW_CPUS=0-11 FLOW_THREADS=12 SIGNOFF_CORES=12 CHECK_CPUS=12-13` (the defaults are 8 cores) |
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF, both modes' SDC, pin order, scan chains and macro power figures of the final layout under build/handoff |
| `make check-clock`, `check-scan`, `check-slvt`, `check-gds`, `check-reset-x`, `check-floorplan` | the project's own checks, each with a `-bad` target that must see it fail on a spoiled input. `make signoff` runs them all |
| `make check-copy-every` | the bench's `copy_every` run on six seeds, built with Verilator outside the sign-off command; it fails while any agreeing band-stripe of random rows loses its copy-rect, as it does now (a listed miss, outside `make test` and `make signoff`) |
| `make layout-picture` | runs/layout.png from the final report's routing image (ImageMagick) |
| `make model` | the three Murphi models: command protocol, lookup pipeline, stream pacing (outside CI, needs the Debian package rumur) |

Tools: the machine's `signoff` command (the project's sign-off), OpenROAD-flow-scripts with
OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog, KLayout, Tcl and, for the layout
picture, ImageMagick. `make model` also needs rumur and a C compiler.

`scripts/port_figures.tcl` (tclsh, with `-db`, `-spef` and `-mode func` or `shift`) reports each
port group's worst setup and hold slack against its budget on the final layout; it judges
nothing and gives the port table of the integration notes (`runs/019_ports.txt`).

`scripts/signoff_summary.py` prints the verdict, each check's status and every item that did
not pass from a sign-off `report.json`.

Targets whose prerequisite is the final layout (`make eco`, `check-clock`, `check-gds`,
`layout-picture`, `handoff`) run the ECO stage again when `flow/eco.tcl` is newer than the final
GDS, as it is in a fresh checkout beside an older build folder.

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
