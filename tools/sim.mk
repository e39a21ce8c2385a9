# ------------------------------------------------------------------
# sim.mk  Simulator command of the project's own checks
# ------------------------------------------------------------------

SIM_TOOL ?= poppy

# $(call SIMULATE,FILE_LIST,TOP) runs a file list in four states with the cells'
# timing off, and exits non-zero on $error. Files without a timescale get 1ps/1ps.
SIMULATE = $(SIM_TOOL) sim -f $(1) --top $(2) --timescale 1ps/1ps -nospecify --threads $(NUM_CORES)

# $(call SIM_PARAMETER,NAME=VALUE) overrides a parameter of the top module.
SIM_PARAMETER = -G $(1)
