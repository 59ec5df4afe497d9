export DESIGN_NAME = dem
export DESIGN_NICKNAME = dem
export PLATFORM = asap7

DEM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DEM_FLOW = $(DEM_ROOT)/flow/scripts
export WORK_HOME ?= $(DEM_ROOT)/build/flow
export NUM_CORES ?= 8

# sources
RTL_FILES ?= $(sort $(wildcard $(DEM_ROOT)/rtl/*.sv)) $(sort $(wildcard $(DEM_ROOT)/rtl/macros/*.sv))
export VERILOG_FILES = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(DEM_ROOT)/constraints/dem.sdc
# the flow reads the constraints in their own mode (see the head of dem.sdc)
export DEM_MODE ?= flow
# synthesis maps for clk_core's period; the flow would take the first -period in the SDC's text,
# which is the shift mode's 10 ns
export ABC_CLOCK_PERIOD_IN_PS = 1176.47

# macros, taken from the kit as they are
DEM_MACROS = fakeregfile_128x64 fakeregfile_32x46 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(DEM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(DEM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan: a 4:1 strip at 53% utilization. The first placement, on 302.4 x 75.6 um, held
# 9,063 um2 of cells and taps beside 4,882 um2 of macros, which asks for 26,311 um2 of core.
# The edges sit on multiples of 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so that
# macros flush with an edge keep their pins on track.
export CORE_WIDTH ?= 328.32
export CORE_HEIGHT ?= 79.92
export CORE_MARGIN_X = 2.16
export CORE_MARGIN_Y = 2.16
export DIE_AREA = 0 0 $(shell echo "$(CORE_WIDTH) + 2 * $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + 2 * $(CORE_MARGIN_Y)" | bc)
export CORE_AREA = $(CORE_MARGIN_X) $(CORE_MARGIN_Y) $(shell echo "$(CORE_WIDTH) + $(CORE_MARGIN_X)" | bc) $(shell echo "$(CORE_HEIGHT) + $(CORE_MARGIN_Y)" | bc)
export MACRO_HALO = 2.0
export MACRO_PLACEMENT_TCL = $(DEM_FLOW)/macro_placement.tcl
export POST_FLOORPLAN_TCL = $(DEM_FLOW)/scan_replace.tcl
export TAPCELL_TCL = $(DEM_FLOW)/tapcell.tcl
export PDN_TCL = $(DEM_FLOW)/pdn.tcl

# placement: chains are stitched once the cells have locations
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(DEM_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(DEM_FLOW)/pin_placement.tcl
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(DEM_FLOW)/connect_supplies.tcl
export POST_RESIZE_TCL = $(DEM_FLOW)/connect_supplies.tcl
export POST_DETAIL_PLACE_TCL = $(DEM_FLOW)/report_placed.tcl

# repair_design keeps slew 20% under the Liberty limit: with none, 22 high-fanout pins ended
# within 4 ps over 320 ps once extracted
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree: timing is repaired in the hook, once the port budgets are read against the tree
export DEM_FLOW
export DEM_SDC = $(SDC_FILE)
# SLVT BUFx16f builds the register tree one level shallower than BUFx12, for about 20 ps less
# insertion at SS; the macro branches use RVT cells of their own
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_SL
export PRE_CTS_TCL = $(DEM_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(DEM_FLOW)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# margins, from the flow's slack against sign-off's at the same endpoints (doc/plan.rst, Timing
# margins): setup is repaired to 50 ps at SS, and hold to 17 ps at FF, 3 ps over the worst
# shortfall of 14.1 ps that run 4aa6625-a showed outside the macros
export SETUP_SLACK_MARGIN = 50
export HOLD_SLACK_MARGIN = 17

# routing: signals on M2 to M7, M8 and M9 carry only power
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(DEM_FLOW)/grt_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(DEM_FLOW)/grt_finish.tcl

# final report: SLVT cells with at least the margin (ps) of setup slack at SS go back to LVT until
# at most the goal (% of cells) is SLVT. The margin is the setup repair's, and the goal 0, so
# that every SLVT cell that the repair left with slack to spare returns to LVT. The Makefile's
# final target chooses them (slvt_recovery.tcl) ahead of the final report, which swaps them.
export PRE_FINAL_REPORT_TCL = $(DEM_FLOW)/slvt_apply.tcl
export SLVT_RECOVERY_MARGIN = 50
export SLVT_RECOVERY_GOAL = 0
export POST_FINAL_REPORT_TCL = $(DEM_FLOW)/final_timing.tcl
export SKIP_REPORT_METRICS = 1
