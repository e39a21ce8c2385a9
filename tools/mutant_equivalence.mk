# ------------------------------------------------------------------
# mutant_equivalence.mk  Equivalence runs for surviving RTL mutants
# ------------------------------------------------------------------

# make -f tools/mutant_equivalence.mk mutant-eq-8     one mutant
# make -f tools/mutant_equivalence.mk mutant-eq-bad   the run must refuse a caught mutant
# MUTANT_BUILD sets the work folder, NUM_CORES the threads.

PROJECT_DIR  ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME    ?= /opt/orfs/flow
NUM_CORES    ?= 4
MUTANT_BUILD ?= $(shell readlink -f $(PROJECT_DIR)/build)/mutants
MUTANT_DIR   := $(PROJECT_DIR)/tools/mutants
MUTANT_SYNTH ?= gatesyn
MUTANT_EQUIV ?= eqcheck

MUTANT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
MUTANT_CELLS   := $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(MUTANT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
                  $(MUTANT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
MUTANT_MACROS  := $(foreach name,fakeregfile_128x64 fakeram_256x128 fakeram7_256x32,$(MUTANT_LIB_DIR)/$(name).lib)

mutant_empty :=
mutant_space := $(mutant_empty) $(mutant_empty)
mutant_comma := ,

# ------------------------------------------------------------------
# Units
# ------------------------------------------------------------------

# Each proof takes the smallest unit that holds the reason why the mutant
# cannot reach a port: its top, the RTL files that are patched, files taken
# as they are, its libraries, and the job lines for its clocks, held inputs
# and reset. A unit that reads a RAM model leaves out the RAM's library, which
# would else stand in for the model as a cell compared at its pins.
MUTANT_TOP_FILES := $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))

MUTANT_5_TOP     := aludra_fpe
MUTANT_5_FILES   := $(MUTANT_TOP_FILES)
MUTANT_5_EXTRA   :=
MUTANT_5_LIBS    := $(MUTANT_CELLS) $(MUTANT_MACROS)
MUTANT_5_CLOCKS  := "clock: ['core_clk', 'fab_clk']" "control_rule: off"
MUTANT_5_HOLD    := "constants: {scan_en: 0, scan_mode: 0}"
MUTANT_5_RESET   := "reset: {core_rst_n: 0, fab_rst_n: 0}" "reset_cycles: 8" "settle_on: each_clock"

MUTANT_8_TOP     := input_framer
MUTANT_8_FILES   := input_framer.sv stream_skid.sv clock_gate.sv
MUTANT_8_EXTRA   :=
MUTANT_8_LIBS    := $(MUTANT_CELLS)
MUTANT_8_CLOCKS  := "clock: ['clk']"
MUTANT_8_HOLD    := "constants: {scan_en: 0}"
MUTANT_8_RESET   := "reset: {rst: 1}" "reset_cycles: 2"

MUTANT_22_TOP    := write_stage
MUTANT_22_FILES  := workbank.sv
MUTANT_22_EXTRA  := $(MUTANT_DIR)/write_stage.sv $(PROJECT_DIR)/tb/models/fakeregfile_128x64.sv
MUTANT_22_LIBS   := $(MUTANT_CELLS)
MUTANT_22_CLOCKS := "clock: ['clk']"
MUTANT_22_HOLD   :=
MUTANT_22_RESET  :=

# Mutant 110 sits on the line of mutant 8 and is caught by the bench
MUTANT_110_TOP    := $(MUTANT_8_TOP)
MUTANT_110_FILES  := $(MUTANT_8_FILES)
MUTANT_110_EXTRA  := $(MUTANT_8_EXTRA)
MUTANT_110_LIBS   := $(MUTANT_8_LIBS)
MUTANT_110_CLOCKS := $(MUTANT_8_CLOCKS)
MUTANT_110_HOLD   := $(MUTANT_8_HOLD)
MUTANT_110_RESET  := $(MUTANT_8_RESET)

# ------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------

# $(call mutant-job,NAME,GOLDEN,JOB LINES) writes NAME.yaml in the work folder. An x
# in the golden may take any value only where its findings name one.
define mutant-job
golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(MUTANT_BUILD)/$*/$(2:in/%.v=in/%_findings.txt) && golden_x=dont_care; \
printf '%s\n' \
    "input_paths:" \
    "  - ['$(2)', '$(2).boxes']" \
    "  - ['in/net.v', '$(2).boxes']" \
    "verilog_design1_top: '$(MUTANT_$*_TOP)'" \
    "verilog_design2_top: '$(MUTANT_$*_TOP)'" \
    "liberty_files: [$(subst $(mutant_space),$(mutant_comma) ,$(foreach lib,$(MUTANT_$*_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: $$golden_x" \
    "coarse_cells: true" \
    $(3) \
    "hints: ['in/stages']" \
    "threads: $(NUM_CORES)" \
    "budget_wall_s: 1200" \
    "report_json: $(1).json" \
    "log_file: $(1).log" > $(MUTANT_BUILD)/$*/$(1).yaml
endef

# The golden is the RTL as it stands. The mutated copy is built twice: as a
# reference, against which its netlist must pass, and as that netlist, which is
# then proved against the golden after the unit's reset. A unit with the RAM
# model in place of the macro has no reset and is compared from power-up.
mutant-eq-%:
	@test -f $(MUTANT_DIR)/mutant_$*.patch || { echo "no patch for mutant $*"; exit 1; }
	rm -rf $(MUTANT_BUILD)/$* && mkdir -p $(MUTANT_BUILD)/$*/rtl $(MUTANT_BUILD)/$*/in
	cp $(PROJECT_DIR)/rtl/*.sv $(MUTANT_BUILD)/$*/rtl/
	patch -s -p1 -d $(MUTANT_BUILD)/$*/rtl < $(MUTANT_DIR)/mutant_$*.patch
	cd $(MUTANT_BUILD)/$* && $(MUTANT_SYNTH) ref --top $(MUTANT_$*_TOP) $(addprefix --lib ,$(MUTANT_$*_LIBS)) \
	    --findings in/ref_findings.txt -o in/ref.v $(MUTANT_$*_EXTRA) $(addprefix $(PROJECT_DIR)/rtl/,$(MUTANT_$*_FILES)) > ref.log 2>&1
	cd $(MUTANT_BUILD)/$* && $(MUTANT_SYNTH) ref --top $(MUTANT_$*_TOP) $(addprefix --lib ,$(MUTANT_$*_LIBS)) \
	    --findings in/mutant_findings.txt -o in/mutant.v $(MUTANT_$*_EXTRA) $(addprefix rtl/,$(MUTANT_$*_FILES)) > mutant_ref.log 2>&1
	cd $(MUTANT_BUILD)/$* && $(MUTANT_SYNTH) --top $(MUTANT_$*_TOP) $(addprefix --lib ,$(MUTANT_$*_LIBS)) \
	    --period 833 --same-polarity --registers keep --mem-max-bits 100000 --threads $(NUM_CORES) \
	    --stages in/stages -o in/net.v $(MUTANT_$*_EXTRA) $(addprefix rtl/,$(MUTANT_$*_FILES)) > synth.log 2>&1
	@$(call mutant-job,link,in/mutant.v,$(MUTANT_$*_CLOCKS) $(MUTANT_$*_HOLD))
	@$(call mutant-job,proof,in/ref.v,$(MUTANT_$*_CLOCKS) $(MUTANT_$*_HOLD) $(MUTANT_$*_RESET))
	cd $(MUTANT_BUILD)/$* && $(MUTANT_EQUIV) --config link.yaml > link.out 2>&1 || { tail -3 link.out; exit 1; }
	cd $(MUTANT_BUILD)/$* && $(MUTANT_EQUIV) --config proof.yaml > proof.out 2>&1; code=$$?; \
	    grep -h 'Verdict' proof.log | cut -c1-400; exit $$code

# The proof must find the difference of a mutant that the bench catches
mutant-eq-bad:
	-@$(MAKE) --no-print-directory -f $(PROJECT_DIR)/tools/mutant_equivalence.mk mutant-eq-110
	@grep -q '"verdict":"NOT-EQUIVALENT"' $(MUTANT_BUILD)/110/proof.json \
	    && echo "mutant 110 was refused, as it must be" \
	    || { echo "mutant 110 was not refused"; exit 1; }

.PHONY: mutant-eq-bad
