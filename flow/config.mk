export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
include $(PROJECT_DIR)/tools/tools.mk

export DESIGN_NAME = saury_ttd
export DESIGN_NICKNAME = saury_ttd
export PLATFORM = asap7

# SYNTHESIS
# The netlist comes from the project's own synthesis step, so the flow only reads it.
# GRADE_BUILD is the build folder of the speed grade that make builds.
GRADE_BUILD ?= $(PROJECT_DIR)/build
SYNTH_NETLIST ?= $(GRADE_BUILD)/synth/saury_ttd.v
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/sdc/saury_ttd_flow.sdc
export ASAP7_USE_VT = RVT LVT

# LIBRARIES AND CORNERS
export MACRO_NAMES = fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# FLOORPLAN
# Core from the frozen netlist at 54% utilization of cells and macros, about twice as wide as deep, in
# steps of 2.16 um, with a 2.16 um margin (8 rows, 40 sites) for the pins.
export DIE_AREA = 0 0 228.96 118.8
export CORE_AREA = 2.16 2.16 226.8 116.64
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PRE_PDN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export FLOORPLAN_UTILIZATION = 54

# COMPACT OUTLINE
# Release 2.0 lays the 1.25 GHz grade's netlist out in the same width and 48 steps of depth, not 53: its
# cells and macros, 14,080 um2 at the floorplan (release 1.6's check_outline), fill 60.5% of that core, the
# whole step nearest 60%. The macro row, lane slots and south pins stand where they stand in release 1.6;
# the north edge moves 10.80 um south. The tracking section's three regions are sized together at one
# density, since sizing the fit and the channelizer first at 0.65 leaves the correlator too little room.
ifeq ($(OUTLINE),compact)
export DIE_AREA = 0 0 228.96 108
export CORE_AREA = 2.16 2.16 226.8 105.84
export FLOORPLAN_UTILIZATION = 60
export TRACKING_REGIONS = together
export RAM_GATES_AT_TAP = u_tracker.u_correlator.*
export CHANNEL_BLOCKAGES = soft
endif
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl

# CELLS
# Scan flops may be sized like any cell, so only cells without a scan twin and the platform's congested
# and clock-gate cells stay barred. The platform sets this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* DHLx* DLLx*

# SPEED GRADE
# The 1.25 GHz grade also loads SLVT, for flow/vt_swap.tcl alone, so the repair may not choose it. Fill takes
# every threshold voltage, since the legalizer wants fill of an SLVT cell's own implant beside it. The swap
# moves the cells of the paths that are still under its margin after the placement's repair and after the
# tree's, and the ECO gives back to RVT or LVT every SLVT cell whose paths keep their margins without it. The
# cap stops the swaps at the planned share of 15%, well inside the 25% limit.
ifeq ($(GRADE),1250)
export ASAP7_USE_VT = RVT LVT SLVT
override DONT_USE_CELLS += *_ASAP7_75t_SL
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/place_slvt.tcl
export LANE_RESET_IN_COLUMN = 1
export GRT_LOWER_RESERVE = 0.05
export SPARE_REACH_LEGALIZED = 1
export SLVT_PLACE_MARGIN = 15
export SLVT_CTS_MARGIN = 5
export SLVT_ECO_MARGIN = 0
export SLVT_CAP_PCT = 15
export VT_RECOVER_SETUP_MARGIN = 5
export VT_RECOVER_HOLD_MARGIN = 3
endif

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/global_place.tcl

# CLOCK TREE, ROUTING AND LATER STEPS
-include $(PROJECT_DIR)/flow/backend.mk
