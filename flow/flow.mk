FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

KIT_DIR := $(abspath build/kit/asap7)
FLOW_WORK := $(abspath build/flow)
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tenc/base
# The final layout: the main run's routed database after the ECO stage (make eco)
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/tenc/eco
HANDOFF := $(abspath build/handoff)

# Flow runs use eight threads on eight pinned cores.
FLOW_CPUS ?= 0-7
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no
# scan twin, and SDFH stays usable so that repair can size the scan flops.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*

ORFS = taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(FLOW_WORK) \
  NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_ARGS)

FLOW_SOURCES = flow/config.mk flow/synth.tcl $(wildcard rtl/*.sv) constraints/func.sdc

.PHONY: kit synth synth-units floorplan place place-report stage-report cts grt route finish flow-step flow-clean

# CUT KIT
kit: build/kit/asap7.stamp

build/kit/asap7.stamp: scripts/make_kit.py scripts/check_kit.py
	$(PYTHON) scripts/make_kit.py --dest $(KIT_DIR)
	$(PYTHON) scripts/check_kit.py --cut $(KIT_DIR)
	touch $@

# SYNTHESIS
synth: kit
	$(ORFS) synth

# Cell counts per unit, from a run that keeps the units as modules
synth-units: kit
	$(ORFS) FLOW_VARIANT=units SYNTH_KEEP_UNITS=1 synth
	$(PYTHON) scripts/unit_cells.py $(FLOW_WORK)/reports/asap7/tenc/units/synth_stat.txt

# FLOORPLAN AND PLACEMENT
floorplan: kit
	$(ORFS) floorplan

place: kit
	$(ORFS) place

# CLOCK TREE AND ROUTING
# Hold is repaired after the tree step in a run with the fast corner alone (flow/hold.tcl), which
# writes 4_cts.odb again. The stamp keeps it from running twice on one tree.
HOLD_STAMP = $(FLOW_RESULTS)/4_cts.hold

cts: kit
	$(ORFS) cts
	if [ ! -e $(HOLD_STAMP) ] || [ $(HOLD_STAMP) -ot $(FLOW_RESULTS)/4_cts.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/hold.tcl) CORNERS= CORNER=BC \
	    RUN_LOG_NAME_STEM=4_2_hold && touch $(HOLD_STAMP); \
	fi

grt: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

# Fill, the final report on extracted parasitics and the GDS on the cut kit's layer map. The
# summary of the final layout (6_final_summary.txt) is written in a session of its own. Sourced
# as a hook of the stock report, whose session has the design loaded already, it ended in a
# segmentation fault once it read the constraints again on the final tree (run 016).
FINAL_REPORT = $(ORFS) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=6_final \
  RUN_LOG_NAME_STEM=6_final_report

finish: cts
	$(ORFS) finish
	$(FINAL_REPORT)

# One stage again from the database saved before it (STEP = floorplan, place, cts, grt, route or
# finish), with no look at the RTL or at earlier stages. The tree step is followed by its hold
# repair, as in make cts. The flow's own do-route would route globally again, and its do-finish
# writes no GDS.
FLOW_STEPS_route = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
FLOW_STEPS_finish = do-finish do-gds

flow-step: kit
	$(ORFS) $(or $(FLOW_STEPS_$(STEP)),do-$(STEP))
	if [ "$(STEP)" = cts ]; then \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/hold.tcl) CORNERS= CORNER=BC \
	    RUN_LOG_NAME_STEM=4_2_hold && touch $(HOLD_STAMP); \
	fi
	if [ "$(STEP)" = finish ]; then $(FINAL_REPORT); fi

# STAGE REPORTS
# Slack per corner, the worst paths, skew, utilization, cells and SLVT share of a saved stage.
# With CORNER_ALONE = BC (or WC) the stage is timed at that corner alone, as sign-off does.
STAGE ?= 3_place
CORNER_ALONE ?=

stage-report:
	$(ORFS) run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=$(STAGE) \
	  RUN_LOG_NAME_STEM=$(STAGE)_report$(if $(CORNER_ALONE),_$(CORNER_ALONE)) \
	  $(if $(CORNER_ALONE),CORNERS= CORNER=$(CORNER_ALONE) REPORT_SUFFIX=$(CORNER_ALONE))

place-report:
	$(MAKE) --no-print-directory stage-report STAGE=3_place

flow-clean:
	rm -rf $(FLOW_WORK)

# ECO ON THE ROUTED LAYOUT
# flow/eco.tcl repairs what extraction shows on a copy of the main run's routed database, in the
# flow variant eco, which is then filled, reported and streamed as usual. The final layout is also
# reported with each corner alone, since hold read with both corners in one session is wrong
# (6_final_WC_summary.txt and 6_final_BC_summary.txt in the eco reports).
.PHONY: eco

eco: $(FINAL_RESULTS)/6_final.gds

$(FINAL_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl
	rm -rf $(FINAL_RESULTS) $(FLOW_WORK)/logs/asap7/tenc/eco $(FLOW_WORK)/reports/asap7/tenc/eco \
	  $(FLOW_WORK)/objects/asap7/tenc/eco
	mkdir -p $(FINAL_RESULTS)
	cd $(FLOW_RESULTS) && cp 5_route.odb 5_route.sdc clock_period.txt scan_chains.txt \
	  scan_chains_place.txt $(FINAL_RESULTS)/
	for corner in WC BC; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_PHASE=hold CORNERS= CORNER=$$corner \
	    RUN_LOG_NAME_STEM=5_eco_hold_$$corner || exit 1; \
	done
	for phase in route swap apply; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/eco.tcl) ECO_PHASE=$$phase \
	    RUN_LOG_NAME_STEM=5_eco_$$phase || exit 1; \
	done
	$(ORFS) FLOW_VARIANT=eco do-finish do-gds
	for corner in WC BC; do \
	  $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/stage_report.tcl) REPORT_STAGE=6_final \
	    CORNERS= CORNER=$$corner REPORT_SUFFIX=$$corner RUN_LOG_NAME_STEM=6_final_report_$$corner || exit 1; \
	done

# CHECKS ON THE FINAL LAYOUT
# These read the saved results and never start the flow, so that a changed RTL file does not
# rebuild the layout under them. make finish (or make signoff) builds what they read.

# GDS LAYERS
# No shape may lie on a layer that the stack cut removed, in the final GDS or in the hand-off LEF
# abstract. The check must also fail on the final GDS with an M8 strap and a V7 cut added
# (tests/cases/gds_bad.py), and on the abstract with an M8 pin shape and a V7 obstruction added
# (tests/cases/lef_bad.py).
PYTHON_EXE ?= python3
GDS_LAYER_CHECK = $(PYTHON_EXE) scripts/check_gds_layers.py \
  --installed $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --cut $(KIT_DIR)/KLayout/asap7.lyt
GDS_BAD := $(FLOW_WORK)/gds_bad

.PHONY: check-gds check-gds-bad

$(HANDOFF)/tenc.lef: $(FINAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff

check-gds: $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/tenc.lef
	$(GDS_LAYER_CHECK) $(FINAL_RESULTS)/6_final.gds --lef $(HANDOFF)/tenc.lef

check-gds-bad: $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/tenc.lef
	mkdir -p $(GDS_BAD)
	$(PYTHON_EXE) tests/cases/gds_bad.py $(FINAL_RESULTS)/6_final.gds $(GDS_BAD)/6_final.gds
	if $(GDS_LAYER_CHECK) $(GDS_BAD)/6_final.gds > $(GDS_BAD)/check.log 2>&1; then \
	  echo "check_gds_layers passed a GDS with M8 and V7 shapes"; exit 1; fi
	for layer in M8 V7; do \
	  grep -q "^FAIL $$layer " $(GDS_BAD)/check.log || { echo "check_gds_layers missed $$layer"; exit 1; }; \
	done
	$(PYTHON_EXE) tests/cases/lef_bad.py $(HANDOFF)/tenc.lef $(GDS_BAD)/tenc.lef
	if $(GDS_LAYER_CHECK) $(FINAL_RESULTS)/6_final.gds --lef $(GDS_BAD)/tenc.lef > $(GDS_BAD)/check_lef.log 2>&1; then \
	  echo "check_gds_layers passed a LEF with M8 and V7 shapes"; exit 1; fi
	for layer in M8 V7; do \
	  grep -q "^FAIL $$layer in " $(GDS_BAD)/check_lef.log || { echo "check_gds_layers missed $$layer in the LEF"; exit 1; }; \
	done
	@echo "check_gds_layers failed the spoiled GDS and the spoiled LEF on M8 and V7"

# CLOCK TREE ON THE FINAL LAYOUT
# Insertion and skew per domain at every corner and mode, on the extracted parasitics
.PHONY: check-clock check-clock-bad

check-clock: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef
	taskset -c $(FLOW_CPUS) tclsh scripts/check_clock.tcl -db $(FINAL_RESULTS)/6_final.odb \
	  -spef $(FINAL_RESULTS)/6_final.spef -jobs 3

# The check must fail on the final layout with six small buffers ahead of one SRAM clock pin of
# clk and four ahead of the whole register clock behind its gate (tests/cases/clock_bad.tcl):
# clk must then miss its skew and clk_reg its 420 ps at SS, both over every sink. The new
# buffers' nets have no parasitics in the SPEF.
CLOCK_BAD := $(FLOW_WORK)/clock_bad

check-clock-bad: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef
	mkdir -p $(CLOCK_BAD)
	CLOCK_GOOD=$(FINAL_RESULTS)/6_final.odb CLOCK_BAD=$(CLOCK_BAD)/6_final.odb \
	  timeout 600 openroad -no_init -threads 1 -exit tests/cases/clock_bad.tcl > $(CLOCK_BAD)/recipe.log 2>&1
	if taskset -c $(FLOW_CPUS) tclsh scripts/check_clock.tcl -db $(CLOCK_BAD)/6_final.odb \
	  -spef $(FINAL_RESULTS)/6_final.spef -jobs 3 > $(CLOCK_BAD)/check.log 2>&1; then \
	  echo "check_clock passed a spoiled tree"; exit 1; fi
	grep -q '^slow  *func  *clk_reg  *all .*FAIL insertion over 420' $(CLOCK_BAD)/check.log || \
	  { echo "check_clock missed the late register clock:"; cat $(CLOCK_BAD)/check.log; exit 1; }
	grep -q '^slow  *func  *clk  *all .*FAIL.* skew over 80' $(CLOCK_BAD)/check.log || \
	  { echo "check_clock missed the late SRAM clock:"; cat $(CLOCK_BAD)/check.log; exit 1; }
	@echo "check_clock failed the spoiled tree on clk and clk_reg as it should:"
	@grep ' all ' $(CLOCK_BAD)/check.log

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist and SPEF of the final layout, Liberty written in one session for each
# corner, both modes' constraints as written on the built tree, the pin order, the scan chains
# and the macro power figures that IR analysis counts (from the locked limits).
# ASAP7 has one set of extraction rules, so one SPEF serves every corner.
HANDOFF_RUN = $(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(abspath flow/handoff.tcl) HANDOFF_DIR=$(HANDOFF)

.PHONY: handoff layout-picture

handoff: $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.spef
	mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF)/tenc.gds
	cp $(FINAL_RESULTS)/6_final.v $(HANDOFF)/tenc.v
	cp $(FINAL_RESULTS)/6_final.spef $(HANDOFF)/tenc.spef
	cp flow/pin_order.csv $(HANDOFF)/tenc_pin_order.csv
	cp $(FINAL_RESULTS)/scan_chains.txt $(HANDOFF)/tenc_scan_chains.txt
	$(PYTHON) -c 'import tomllib, sys; power = tomllib.load(open("signoff/tenc.limits.toml", "rb"))["power"]; \
	  print("macro,mw"); [print(f"{name},{mw}") for name, mw in power["macro_mw"].items()]' \
	  > $(HANDOFF)/tenc_macro_power.csv
	for corner in slow typical fast; do \
	  $(HANDOFF_RUN) HANDOFF_CORNER=$$corner HANDOFF_MODE=func RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done
	$(HANDOFF_RUN) HANDOFF_CORNER=slow HANDOFF_MODE=shift RUN_LOG_NAME_STEM=handoff_shift
	ls -l $(HANDOFF)

# Small picture of the routed layout for the README: the final report's routing image of the
# final layout, reduced with ImageMagick
layout-picture: $(FINAL_RESULTS)/6_final.gds
	convert $(FLOW_WORK)/reports/asap7/tenc/eco/final_routing.webp.png -resize 560x560 -strip -colors 48 \
	  runs/layout.png

# SIGN-OFF
# Rebuilds the cut kit and the flow from nothing, then runs the sign-off command and the project's
# own checks. Every check runs, and the target fails if any of them did.
SIGNOFF_CHECKS = check-floorplan check-floorplan-bad check-clock check-clock-bad check-gds check-gds-bad \
  check-scan check-scan-bad check-reset-x check-reset-x-bad check-slvt check-slvt-bad

.PHONY: signoff signoff-build

signoff-build:
	rm -f build/kit/asap7.stamp
	rm -rf $(FLOW_WORK)/results/asap7/tenc/base $(FLOW_WORK)/logs/asap7/tenc/base \
	  $(FLOW_WORK)/reports/asap7/tenc/base $(FLOW_WORK)/objects/asap7/tenc/base $(HANDOFF) \
	  $(FINAL_RESULTS) $(FLOW_WORK)/logs/asap7/tenc/eco $(FLOW_WORK)/reports/asap7/tenc/eco \
	  $(FLOW_WORK)/objects/asap7/tenc/eco
	$(MAKE) --no-print-directory kit
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory feed-points FEED_ODB=$(FINAL_RESULTS)/6_final.odb

# The project's checks run beside the sign-off command, on cores of their own.
CHECK_CPUS ?= $(FLOW_CPUS)

signoff: signoff-build
	status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) FLOW_CPUS=$(CHECK_CPUS) > build/signoff_checks.log 2>&1 & \
	checks=$$!; \
	$(SIGNOFF) run signoff/tenc.toml -j $(SIGNOFF_CORES) || status=1; \
	wait $$checks || { status=1; echo "the project's checks failed (build/signoff_checks.log)"; }; \
	cat build/signoff_checks.log; \
	exit $$status

# FLOORPLAN CHECKS
# The placed database keeps the chain order of the stitch. The tree step reorders the chains and
# writes scan_chains.txt anew, so the check reads the stitch's own listing.
-include scripts/check_floorplan.mk
check-floorplan: FLOW_ARGS += CHECK_SCAN=$(FLOW_RESULTS)/scan_chains_place.txt
