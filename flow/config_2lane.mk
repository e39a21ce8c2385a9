# ------------------------------------------------------------------
# config_2lane.mk  Layout flow settings of the two-lane grade
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = 2lane

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Core 4320 sites by 576 rows (233.280 x 155.520 um) at 47% of the grade's own
# synthesis, with the block's margins of 45 sites and 6 rows, 3:2 core and die.
export CORE_AREA = 2.430 1.620 235.710 157.140
export DIE_AREA  = 0 0 238.140 158.760

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The repair after global routing reads the port budgets again on its own
# estimate, as in the other variants.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_budgets.tcl
