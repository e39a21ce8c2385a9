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
