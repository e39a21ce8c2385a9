# ------------------------------------------------------------------
# config_tall.mk  Layout flow settings of the tall derivative
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = tall

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The block's core of 3945 sites by 526 rows turned by a quarter: 2630 sites by 789
# rows (142.020 x 213.030 um), with the block's margins swapped, 2:3 core and die.
export CORE_AREA = 1.620 2.430 143.640 215.460
export DIE_AREA  = 0 0 145.260 217.890
export FLOORPLAN_ASPECT = 2:3

export FLOORPLAN_FLOW = south-to-north

# Streams on the south edge, the weight stream on the north edge west of the weight
# banks, AHB-Lite, fabric and scan pins on the west edge north of the working row,
# each at least 2 um from the corners
export PINS_STREAMS = bottom 0 0.97
export PINS_WEIGHTS = top 0.014 0.32
export PINS_CONTROL = left 0.25 0.975

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# The register leaves nearest W3's clock pin lie at the east end of the working row,
# so the nearest leaf hung W3 on the row's net. Each SRAM clock buffer takes the net
# two levels above the leaves whose driver lies nearest its pin instead.
export SRAM_CLOCK_TAP = driver

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The repair after global routing reads the port budgets again on its own
# estimate. The block's base keeps the route stage that its ECO and metal-only
# revisions were made on.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_budgets.tcl
