# ------------------------------------------------------------------
# config.mk  Layout flow settings for aludra_fpe on asap7
# ------------------------------------------------------------------

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME     = aludra_fpe
export DESIGN_NICKNAME = aludra_fpe
export PLATFORM        = asap7
export FLOW_VARIANT    = base

# ------------------------------------------------------------------
# Cells and corners
# ------------------------------------------------------------------

# LVT for registers and logic, SLVT logic where timing needs it. The clock tree is built
# of SLVT buffers (CTS_BUF_LIST below, the trunk and the SRAM taps), and the
# instantiated clock gates are RVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The clock-gate wrapper instantiates the RVT ICG, so the RVT sequential view comes along.
RVT_SEQ_SLOW = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RVT_SEQ_FAST = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib

export SRAM_NAMES = fakeregfile_128x64 fakeram_256x128 fakeram7_256x32
SRAM_LIBS  = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(RVT_SEQ_SLOW) $(SRAM_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(RVT_SEQ_FAST) $(SRAM_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                         $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_GDS  = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds

# The SRAMs have no GDS of their own.
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and RVT cells serve only the instantiated clock gates.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SDC_FILE            = $(PROJECT_DIR)/constraints/aludra_fpe_flow.sdc
export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core 3945 sites by 526 rows (213.030 x 142.020 um), derived in README.rst; the
# margins of 45 sites and 6 rows keep the die at 3:2.
export CORE_AREA = 2.430 1.620 215.460 143.640
export DIE_AREA  = 0 0 217.890 145.260
export FLOORPLAN_ASPECT = 3:2

# Data from the west edge to the east, which sets the macro arrangement
export FLOORPLAN_FLOW = west-to-east

# Pin sides: an edge and the part of it, from and to, as fractions of its length
export PINS_STREAMS = left 0 1
export PINS_WEIGHTS = top 0.5 1
export PINS_CONTROL = bottom 0 0.5

export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export PLACE_DENSITY                 = 0.55
export PRE_DETAIL_PLACE_TCL          = $(FLOW_DIR)/spares.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/place_repair.tcl
export IO_PLACER_H                   = M4
export IO_PLACER_V                   = M5
export OR_SEED                       = 17

# ------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The trunk runs from the corner pin to a tap at the sink centroid; the builder balances
# the tree below the tap, behind the clock gates and at fab_clk.
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/clock_repair.tcl
export SCAN_RESTITCH_TCL      = $(FLOW_DIR)/scan_restitch.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC             = $(PROJECT_DIR)/constraints/aludra_fpe_flow.sdc

export CTS_BUF_LIST = BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                      BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 50

# The largest error of the flow's hold estimate at a flip-flop, measured against
# sign-off at FF; the SRAM inputs get 1 ps more in the flow's constraints.
export HOLD_SLACK_MARGIN = 14

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

export FASTROUTE_TCL                 = $(FLOW_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL         = $(FLOW_DIR)/port_release.tcl
export DETAILED_ROUTE_END_ITERATION = 64

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

# Each threshold needs fillers of its own implant, RVT too for the two clock gates.
FILL_KINDS = FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
export FILL_CELLS = $(foreach vt,L SL R,$(addsuffix _ASAP7_75t_$(vt),$(FILL_KINDS)))

# ------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
