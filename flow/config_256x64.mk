# ------------------------------------------------------------------
# config_256x64.mk  Layout flow settings of the 256x64 derivative
# ------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export FLOW_VARIANT = 256x64

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------

# Eight 256x64 weight banks in place of the block's four 256x128
export SRAM_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_256x32

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The repair after global routing reads the port budgets again on its own
# estimate. The block's base keeps the route stage that its ECO and metal-only
# revisions were made on.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_budgets.tcl
