# Kokomo-TENC tile encoder

Kokomo-TENC is the tile encoder of a zero-client host card. It takes captured desktop pixels
on a 128-bit AXI4-Stream, cuts them into 16x16 tiles and sends a downstream codec commands
only: a copy-rect for a scrolled band-stripe, a cache reference for a tile the client already
holds, and a new-tile command for anything else. It serves one client with up to four
3840x2160 displays at four pixels a cycle. The block is closed flat as level `tenc` on ASAP7
cut to M1-M7, at 1.06 GHz (943 ps) at the slow corner, with 16 fakeram macros.

![layout](runs/layout.png)

Routed layout of run 010 (`make layout-picture`, from the flow's final report; no ECO'd layout of run 012 exists): macros in green,
the scroll block's read data over its macros, logic in the south and west, fillers in grey.

The design is **not signed off**. RTL freeze is declared (below). The latest full pass is run
012: `make signoff` in a clean clone (5d4aff6) rebuilt the kit and took the new synthesis, in
which register arrays keep their RTL names (run 011), through placement, the clock tree with
its new balance step, routing and GDS of the base layout. Its ECO stage then stopped four times,
each time on a fault of the new clock balance or of where the ECO stage calls it; each fault
was diagnosed and mended (runs/012_clean_signoff.rst), the last fix (1957337) on copies of the
route session only. The sign-off command ran whole on the base layout, before any ECO
(run 012, figures below). No ECO'd layout of this netlist has been through sign-off, and the
ECO stage has not yet run through once since the last fix; the figures of the last ECO'd
layout are those of run 010, on the earlier synthesis. What stays open is listed with its
figure in `signoff/pending` and in the table below:

- setup and hold on the base layout of run 012 (before the ECO stage, which exists to mend
  them): setup -69.6 ps at SS (76 endpoints, worst on the `s_prev_tdata` port paths), hold -16.3 ps at FF
  (4 scan-in pins), and 23 slew misses at SS;
- clock insertion and skew of `clk` miss their targets (441 ps against 350, 144 ps against 80
  at SS on run 010's final layout; on run 012's routed base layout the ECO stage read 456.6 ps
  latest and 146.2 ps of skew before balancing);
- the starting utilization is 50.1%, not 52%, since the macro row and the corner keep-out set
  both sides of the outline;
- the scroll index cannot hold a tall display's rows: scrolls are found on short displays (9
  of 27 scrolled band-stripes at 256 rows) and not at 1,024 rows (0 of 62), design review SR-4.

The design is one flat level, so the flat-timing check across a hierarchy does not apply.
Figures that rest on the fakerams rest on their typical-only views and are estimates.

## RTL freeze

The RTL is frozen at 97a8ad0 (the last change to `rtl/`) with this outline, from the
specification's section RTL freeze:

| figure | value |
| --- | --- |
| die | 250.128 x 263.52 um |
| core | 245.808 x 259.2 um, at (2.16, 2.16) |
| north-south side over width | 1.054 |
| starting utilization | 50.0% (4,619 um2 of cells and 27,252 um2 of macros); both sides are at their minimum |

The first full pass called for no RTL change. A later RTL change needs a reason from a
report, a review or a failing test.

## Targets and results

Figures name the run that made them; runs/ holds the records. Run 009 is the clean-checkout
`make signoff` (flow variant base, 97a8ad0 RTL at dc3f791); run 010 is the ECO stage on its
routed database and the sign-off run on the result (979296c). Run 011 is the register
comparison on the new synthesis. Run 012 is the clean-checkout `make signoff` at 5d4aff6 with
the new synthesis and the clock balance; its sign-off ran on the base layout before any ECO,
with a copy of the configuration naming that layout, and the checks rtl, mutants, drc,
antenna, frozen, levels, goals, faults and record had not finished when the run was stopped (their figures below are from run 010).

| target (the specification's) | limit | measured | run |
| --- | --- | --- | --- |
| bench on the RTL and the final netlist | every run passes | 9 of 9 runs on the RTL, 18 of 18 gate-level items | sign-off bench and gatesim, run 012 (base layout) |
| sustained throughput | 4 pixels a cycle | 4.000 | bench `test=workload`, run 010 |
| band-stripe's first command after its last beat | at most 10 cycles | 10 | bench `test=latency`, run 010 |
| mutants caught, all / control | 85% / 70% | 90% / 90% | sign-off mutants, run 010 |
| line and branch coverage | 90% | 100% / 100% of the points counted (two listed exclusions) | sign-off coverage, run 010 |
| cells as placed | about 50,000 (ceiling 100,000) | 40,456 (30,799 logic cells by sign-off's count) | run 010 |
| macros placed | 16, at least 27,200 um2 | 16, 27,252 um2 | run 010 |
| setup at SS and FF, both modes, extracted | slack not negative | -69.6 ps at SS on run 012's base layout, before the ECO stage (76 endpoints); +6.2 ps at SS on run 010's ECO'd layout of the earlier synthesis | runs 012 and 010 (open) |
| hold at SS and FF | slack not negative | -16.3 ps at FF on run 012's base layout (4 scan-in pins); +6.0 ps at FF on run 010's ECO'd layout | runs 012 and 010 (open) |
| slew, capacitance, clock pin slew | Liberty's and 60 ps at TT | 23 slew misses at SS on run 012's base layout (clock pin slew passes); all pass on run 010's ECO'd layout | sign-off electrical and clocks, runs 012 and 010 |
| outline aspect (north-south / width) | 1.0 to 1.25 | 1.054 (245.808 x 259.2 um core) | RTL freeze, run 009 |
| starting utilization | 52% | 50.1% at the start (open), 53.3% as routed | `make check-floorplan` on the new synthesis (CI dry run at 7500dc3), run 012 |
| SLVT share | at most 25% of cells | 1.82% | `make check-slvt`, run 010 |
| scan chains | at most 500 flops each, shift through every chain | 24 chains, longest 307; all 24 shift | `make check-floorplan` (run 009), `make check-scan` (run 010) |
| clock insertion, clk / clk_reg | 350 / 420 ps | 441.0 / 383.2 ps at SS (clk open) | `make check-clock`, run 010 |
| clock skew per domain | 80 ps | 144.4 ps clk (open), 12.2 ps clk_reg at SS | `make check-clock`, run 010 |
| static IR drop per rail | 3% | 16.1 mV (2.30%) VDD, 10.2 mV (1.46%) VSS at the M7 feed points | sign-off ir, run 012 (base layout) |
| power, sustained workload at TT | (130 mW estimated) | 70.7 mW (the macros' part is their views' and the limits' figures, an estimate) | sign-off power, run 012 (base layout) |
| no shape above M7 | none | none on M8, M9, V7, V8, V9 | `make check-gds`, run 010 |
| routing, DRC, LVS | no marker; no class beyond a stock block's | 0 router markers; 0 DRC markers judged (294,780 in the 16 rules that stock blocks break too); LVS passes | sign-off routing, drc, lvs, run 010 |
| final netlist against the RTL | every register equal | passes on the new synthesis's netlist (7 of 7 items, 133 of 23,697 points on random cycles); on run 012's final netlist not finished; failed in runs 009 and 010 (688 registers) on the earlier synthesis | sign-off rtl, run 011 |
| four-state reset | no control output unknown after reset | pass | `make check-reset-x`, run 009 |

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
| `make handoff` | GDS, LEF, Liberty for each corner, netlist, SPEF and both modes' SDC of the final layout under build/handoff |
| `make check-clock`, `check-scan`, `check-slvt`, `check-gds`, `check-reset-x`, `check-floorplan` | the project's own checks, each with a `-bad` target that must see it fail on a spoiled input |
| `make layout-picture` | runs/layout.png from the final report's routing image (ImageMagick) |
| `make model` | the two Murphi models (outside CI, needs the Debian package rumur) |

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
