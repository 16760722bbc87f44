TENC_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# DESIGN
export DESIGN_NAME = tenc
export DESIGN_NICKNAME = tenc
export PLATFORM = asap7
export PLATFORM_DIR = $(TENC_ROOT)/build/kit/asap7

export VERILOG_FILES = $(sort $(wildcard $(TENC_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TENC_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# The flow times scan shift paths in the functional SDC, so it leaves scan_en and test_mode free.
export FLOW_SCAN_FREE = 1

# Sourced again after the tree, with clock_tree_built set.
export TENC_SDC = $(SDC_FILE)

# MACROS
MEMORIES = fakeram_256x64 fakeram_256x128 fakeram7_2048x39 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)

# CORNERS
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT = $(TENC_ROOT)/flow/synth.tcl
export ADDER_MAP_FILE =
# FSM extraction is off: Yosys re-encodes the registers it takes for state machines
# (scroll.vote.event_op became one-hot), and the sign-off register comparison with the RTL
# cannot pair re-encoded registers. The RTL's own encodings stand.
export SYNTH_ARGS = -noabc -nofsm
export ABC_AREA = 0
export CLOCK_GATE_MIN_FLOPS = 8

# SLVT is kept out of mapping and left to timing repair, to stay under a quarter of the cells.
export SYNTH_DONT_USE = *_ASAP7_75t_SL

# Unit boundaries kept by the size run only (make synth-units)
export TENC_UNITS = tenc_pixel_in tenc_hasher tenc_prev_compare tenc_scroll tenc_tile_queue \
  tenc_tile_cache tenc_cmd_format tenc_regs tenc_clock_reset

# FLOORPLAN
# The outline comes from the synthesized cell area (before scan), with the macros, at 52%, and
# stays within the die ceiling of the locked limits (flow/floorplan.tcl).
export TENC_CELL_AREA = 7620
export CORE_AREA := $(shell TENC_CELL_AREA=$(TENC_CELL_AREA) PLATFORM_DIR=$(PLATFORM_DIR) tclsh $(TENC_ROOT)/flow/floorplan.tcl core)
export DIE_AREA := $(shell TENC_CELL_AREA=$(TENC_CELL_AREA) PLATFORM_DIR=$(PLATFORM_DIR) tclsh $(TENC_ROOT)/flow/floorplan.tcl die)
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(TENC_ROOT)/flow/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TENC_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(TENC_ROOT)/flow/pins.tcl
export TAPCELL_TCL = $(TENC_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(TENC_ROOT)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(TENC_ROOT)/flow/post_global_place.tcl
export SCAN_CHAINS = 24
export SCAN_CHAIN_MAX = 450
export SCAN_ASYNC_INPUTS = rst_n s_axil_aresetn
export SCAN_BUFFER = BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)

# CLOCK TREE
export PRE_CTS_TCL = $(TENC_ROOT)/flow/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TENC_ROOT)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 15

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TENC_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TENC_ROOT)/flow/trunk_route.tcl
export OR_SEED = 7

# Slew grows from the global route estimate to extraction, so the repair at global route works
# to 80% of the slew and capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(TENC_ROOT)/flow/via_resistance.tcl
