# ------------------------------------------------------------------
# config_1300.mk  Layout flow settings of the 1.3 GHz grade
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = 1300

# ------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------

export SDC_FILE   = $(PROJECT_DIR)/constraints/aludra_fpe_1300_flow.sdc
export LAYOUT_SDC = $(PROJECT_DIR)/constraints/aludra_fpe_1300_flow.sdc

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# The block's die and macro places; the grade's netlist fills 47.2% of the core
# at the floorplan, which the floorplan check holds within half a point.
START_UTILIZATION = 0.472

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The repair after global routing reads the port budgets again on its own
# estimate. The block's base keeps the route stage that its ECO and metal-only
# revisions were made on.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_budgets.tcl

# ------------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------------

# SLVT logic with at least this much setup slack (ps) goes back to LVT on the
# routed database, and the stage fails if the SLVT share (%) is left over the
# limit.
export VT_SLACK_FLOOR = 40
export VT_SHARE_LIMIT = 28.0
