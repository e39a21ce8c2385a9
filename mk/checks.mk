# ------------------------------------------------------------------
# checks.mk  Scan, four-state, clock, SLVT and pin checks of the layout
# ------------------------------------------------------------------

include $(PROJECT_DIR)/tools/sim.mk

.PHONY: checks checks-bad check-layout-files check-scan check-scan-bad check-four-state check-four-state-bad \
        check-clock check-clock-bad check-slvt check-slvt-bad check-floorplan-final check-floorplan-final-bad

checks: check-scan check-four-state check-clock check-slvt check-floorplan-final
checks-bad: check-scan-bad check-four-state-bad check-clock-bad check-slvt-bad check-floorplan-final-bad

# ------------------------------------------------------------------
# Revision
# ------------------------------------------------------------------

# VARIANT names the routed layout that the checks judge. Every revision shares the
# shift constraints; the ECO and its metal-only change have functional
# constraints of their own.
VARIANT  ?= base
VARIANTS := base eco metal eco-metal 1300 256x64 tall 2lane
ifeq ($(filter $(VARIANT),$(VARIANTS)),)
$(error VARIANT is '$(VARIANT)', not one of $(VARIANTS))
endif

CHECK_LAYOUT_base      := $(LAYOUT_DIR)
CHECK_LAYOUT_eco       := $(BUILD)/eco
CHECK_LAYOUT_metal     := $(BUILD)/metal
CHECK_LAYOUT_eco-metal := $(BUILD)/eco-metal
FUNC_SDC_base          := $(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc
FUNC_SDC_eco           := $(PROJECT_DIR)/eco/$(DESIGN)_eco_func.sdc
FUNC_SDC_metal         := $(FUNC_SDC_base)
FUNC_SDC_eco-metal     := $(FUNC_SDC_eco)
CHECK_LAYOUT_1300      := $(BUILD)/vt_1300
FUNC_SDC_1300          := $(PROJECT_DIR)/constraints/$(DESIGN)_1300_func.sdc
CHECK_LAYOUT_256x64    := $(BUILD)/layout_256x64
FUNC_SDC_256x64        := $(FUNC_SDC_base)
CHECK_LAYOUT_tall      := $(BUILD)/layout_tall
FUNC_SDC_tall          := $(FUNC_SDC_base)
CHECK_LAYOUT_2lane     := $(BUILD)/layout_2lane
FUNC_SDC_2lane         := $(FUNC_SDC_base)

CHECK_NETLIST   := $(CHECK_LAYOUT_$(VARIANT))/final.v
CHECK_DEF       := $(CHECK_LAYOUT_$(VARIANT))/final.def
CHECK_SDC_func  := $(FUNC_SDC_$(VARIANT))
CHECK_SDC_shift := $(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc
CHECK_DIR       := $(BUILD)/checks/$(VARIANT)
CHECK_TIMEOUT   := timeout 1800

# The layout files are inputs, never targets, so that no check starts a layout
# stage; a missing one stops the check.
check-layout-files:
	@for file in $(CHECK_DEF) $(CHECK_NETLIST) $(CHECK_SDC_func) $(CHECK_SDC_shift); do \
	    test -s $$file || { echo "FAIL  $(VARIANT) revision: $$file is missing or empty"; exit 1; }; done
	@mkdir -p $(CHECK_DIR)
	@echo "$(VARIANT) revision: $(CHECK_DEF)"

# ------------------------------------------------------------------
# Simulation models
# ------------------------------------------------------------------

MODEL_LIBS   = $(foreach vt,LVT SLVT RVT,$(foreach group,$(CELL_GROUPS),\
                   $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))))
MACRO_MODELS = $(foreach name,$(SRAM_NAMES),$(PROJECT_DIR)/tb/models/$(name).sv)
CELL_MODELS := $(CHECK_DIR)/cells_final.v

# Written for every run, since the netlist is not a target here.
$(CELL_MODELS): FORCE | check-layout-files
	$(PYTHON) $(PROJECT_DIR)/scripts/cell_models.py --out $@ --liberty $(MODEL_LIBS) \
	    --netlist $(CHECK_NETLIST) --macro-models $(MACRO_MODELS)

# $(call file-list,LIST,NETLIST,TESTBENCH)
define file-list
printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(2) $(3) > $(1)
endef

# ------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------

SCAN_DIR   := $(CHECK_DIR)/scan
SCAN_SHIFT  = $(PYTHON) $(PROJECT_DIR)/scripts/scan_shift.py

check-scan: $(CELL_MODELS)
	rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	$(SCAN_SHIFT) bench --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) --out $(SCAN_DIR)
	$(call file-list,$(SCAN_DIR)/files.f,$(CHECK_NETLIST),$(SCAN_DIR)/scan_shift_tb.sv)
	cd $(SCAN_DIR) && $(CHECK_TIMEOUT) $(call SIMULATE,files.f,scan_shift_tb) > sim.log 2>&1; \
	    echo "simulation exit $$?" >> sim.log
	$(SCAN_SHIFT) judge --chains $(SCAN_DIR)/chains.txt --log $(SCAN_DIR)/sim.log
	grep -q '^simulation exit 0$$' $(SCAN_DIR)/sim.log

# The testbench of the intact netlist must find chain 5 broken in a copy whose
# scan input halfway along that chain is left open.
check-scan-bad: check-scan
	$(SCAN_SHIFT) break --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --chain 5 --out $(SCAN_DIR)/broken.v
	$(call file-list,$(SCAN_DIR)/broken.f,$(SCAN_DIR)/broken.v,$(SCAN_DIR)/scan_shift_tb.sv)
	cd $(SCAN_DIR) && $(CHECK_TIMEOUT) $(call SIMULATE,broken.f,scan_shift_tb) > broken.log 2>&1; \
	    echo "simulation exit $$?" >> broken.log
	if $(SCAN_SHIFT) judge --chains $(SCAN_DIR)/chains.txt --log $(SCAN_DIR)/broken.log > $(SCAN_DIR)/broken.txt; then \
	    cat $(SCAN_DIR)/broken.txt; echo "the broken chain passed"; exit 1; fi
	grep 'chain 5 does not shift' $(SCAN_DIR)/broken.txt
	grep -q '^simulation exit 1$$' $(SCAN_DIR)/broken.log

# ------------------------------------------------------------------
# Four-state outputs after reset
# ------------------------------------------------------------------

FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_TB  := $(PROJECT_DIR)/scripts/four_state_tb.sv
FOUR_STATE      = $(PYTHON) $(PROJECT_DIR)/scripts/four_state.py

check-four-state: $(CELL_MODELS)
	rm -rf $(FOUR_STATE_DIR) && mkdir -p $(FOUR_STATE_DIR)
	$(call file-list,$(FOUR_STATE_DIR)/files.f,$(CHECK_NETLIST),$(FOUR_STATE_TB))
	cd $(FOUR_STATE_DIR) && $(CHECK_TIMEOUT) $(call SIMULATE,files.f,four_state_tb) > sim.log 2>&1; \
	    echo "simulation exit $$?" >> sim.log
	$(FOUR_STATE) judge --log $(FOUR_STATE_DIR)/sim.log
	grep -q '^simulation exit 0$$' $(FOUR_STATE_DIR)/sim.log

# The register behind s_fwd_tready loses its data input, so the port stays unknown.
check-four-state-bad: $(CELL_MODELS)
	mkdir -p $(FOUR_STATE_DIR)
	$(FOUR_STATE) break --netlist $(CHECK_NETLIST) --models $(CELL_MODELS) $(MACRO_MODELS) \
	    --port s_fwd_tready --out $(FOUR_STATE_DIR)/broken.v
	$(call file-list,$(FOUR_STATE_DIR)/broken.f,$(FOUR_STATE_DIR)/broken.v,$(FOUR_STATE_TB))
	cd $(FOUR_STATE_DIR) && $(CHECK_TIMEOUT) $(call SIMULATE,broken.f,four_state_tb) > broken.log 2>&1; \
	    echo "simulation exit $$?" >> broken.log
	if $(FOUR_STATE) judge --log $(FOUR_STATE_DIR)/broken.log > $(FOUR_STATE_DIR)/broken.txt; then \
	    cat $(FOUR_STATE_DIR)/broken.txt; echo "the unknown output passed"; exit 1; fi
	grep 'FAIL.*s_fwd_tready unknown' $(FOUR_STATE_DIR)/broken.txt
	grep -q '^simulation exit 1$$' $(FOUR_STATE_DIR)/broken.log

# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

# One extraction of the judged DEF serves every corner, as the rules hold a single
# process corner. Its fingerprint holds the sha256 of the DEF, the rules, the RC
# settings and the SPEF, and the clock check reads no SPEF whose fingerprint
# disagrees with the files it is given.
RC_RULES    = $(PLATFORM_DIR)/rcx_patterns.rules
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
PARASITICS := $(CHECK_DIR)/parasitics/$(DESIGN).spef

# $(call extract,DEF,SPEF)
define extract
mkdir -p $(dir $(2)); \
EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) EXTRACT_RULES=$(RC_RULES) EXTRACT_RC=$(RC_SETTINGS) \
EXTRACT_LEFS="$(LAYOUT_LEFS)" EXTRACT_LIBS="$(call corner-libs,TT)" \
$(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/extract_parasitics.tcl \
    > $(basename $(2)).log 2>&1
endef

$(PARASITICS): FORCE | check-layout-files
	$(call extract,$(CHECK_DEF),$@) || { tail -20 $(basename $@).log; echo "no parasitics from $(CHECK_DEF)"; exit 1; }
	cat $@.sha256

# ------------------------------------------------------------------
# Clock insertion, skew and slew
# ------------------------------------------------------------------

CLOCK_DIR     := $(CHECK_DIR)/clock
CLOCK_CORNERS := SS TT FF
CLOCK_MODES   := func shift
CLOCK_RESULTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(CLOCK_DIR)/$(corner)_$(mode).txt))

# Liberty of one corner; the SRAM views are typical only.
corner-libs = $(foreach vt,RVT LVT SLVT,$(foreach group,$(CELL_GROUPS),\
                  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*))))) $(SRAM_LIBS)

# $(call clock-run,DEF,SPEF,SDC,CORNER,MODE,RESULT): one session, which must end with a verdict
define clock-run
rm -f $(6); \
CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_SDC=$(3) CLOCK_CORNER=$(4) CLOCK_MODE=$(5) CLOCK_RESULT=$(6) \
CLOCK_LEFS="$(LAYOUT_LEFS)" CLOCK_LIBS="$(call corner-libs,$(4))" CLOCK_RULES=$(RC_RULES) CLOCK_RC=$(RC_SETTINGS) \
$(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/check_clock.tcl \
    > $(basename $(6)).log 2>&1; \
grep -q '^RESULT ' $(6) || { tail -20 $(basename $(6)).log; echo "clock check did not finish"; exit 1; }
endef

$(CLOCK_DIR)/%.txt: FORCE
	mkdir -p $(@D)
	$(call clock-run,$(CHECK_DEF),$(PARASITICS),$(CHECK_SDC_$(word 2,$(subst _, ,$*))),$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$@)

# Six sessions, NUM_CORES at a time, after the extraction; every verdict must pass.
check-clock: $(PARASITICS)
	$(MAKE) --no-print-directory -f $(abspath $(firstword $(MAKEFILE_LIST))) -j$(NUM_CORES) $(CLOCK_RESULTS)
	@echo "clock check of $(CHECK_DEF)"
	@cat $(CLOCK_RESULTS)
	@test $$(grep -l '^RESULT PASS' $(CLOCK_RESULTS) | wc -l) -eq $(words $(CLOCK_RESULTS))

# Three layouts that must fail at SS in func mode:
#   unrouted  the placed layout, which has no wires to extract and no clock tree,
#             under a 1 ps clock slew limit that every pin breaks
#   foreign   a copy of the routed DEF with one pin moved, read with the SPEF of
#             the original
#   partial   the routed DEF with a SPEF that lacks the clock tree nets, under a
#             fingerprint made for it
CLOCK_BAD_DIR := $(CLOCK_DIR)/bad
CLOCK_BAD_FOREIGN_PIN := s_fwd_tvalid

check-clock-bad: $(PARASITICS)
	rm -rf $(CLOCK_BAD_DIR) && mkdir -p $(CLOCK_BAD_DIR)
	printf '%s\n' 'source $(CHECK_SDC_func)' \
	    'set_max_transition -clock_path 1 [get_clocks core_clk]' > $(CLOCK_BAD_DIR)/slew_limit.sdc
	if $(call extract,$(LAYOUT_DIR)/placed.def,$(CLOCK_BAD_DIR)/unrouted.spef); then \
	    echo "parasitics came out of a layout without wires"; exit 1; fi
	grep 'no parasitics were extracted' $(CLOCK_BAD_DIR)/unrouted.log
	$(call clock-run,$(LAYOUT_DIR)/placed.def,$(CLOCK_BAD_DIR)/unrouted.spef,$(CLOCK_BAD_DIR)/slew_limit.sdc,SS,func,$(CLOCK_BAD_DIR)/unrouted.txt)
	cat $(CLOCK_BAD_DIR)/unrouted.txt
	grep -q '^RESULT FAIL SS func no parasitics of this layout: unrouted.spef is missing;.*no clock tree.*core_clk slew over' \
	    $(CLOCK_BAD_DIR)/unrouted.txt

	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --move-pin $(CLOCK_BAD_FOREIGN_PIN) top $(CHECK_DEF) $(CLOCK_BAD_DIR)/foreign.def
	$(call clock-run,$(CLOCK_BAD_DIR)/foreign.def,$(PARASITICS),$(CHECK_SDC_func),SS,func,$(CLOCK_BAD_DIR)/foreign.txt)
	cat $(CLOCK_BAD_DIR)/foreign.txt
	grep -q '^RESULT FAIL SS func no parasitics of this layout: $(notdir $(PARASITICS)) belongs to another layout' \
	    $(CLOCK_BAD_DIR)/foreign.txt

	awk '/^\*NAME_MAP/ { names = 1 } /^\*(PORTS|D_NET)/ { names = 0 } \
	     names && /^\*[0-9]+ / { name[$$1] = $$2 } \
	     /^\*D_NET/ { skip = (name[$$2] ~ /^clknet_/); dropped += skip } \
	     !skip { print } /^\*END/ { skip = 0 } \
	     END { print dropped " clock nets left out" > "/dev/stderr" }' \
	    $(PARASITICS) > $(CLOCK_BAD_DIR)/partial.spef
	{ grep -v '^spef ' $(PARASITICS).sha256; \
	  echo "spef   $$(sha256sum < $(CLOCK_BAD_DIR)/partial.spef | cut -d' ' -f1)  $(CLOCK_BAD_DIR)/partial.spef"; } \
	    > $(CLOCK_BAD_DIR)/partial.spef.sha256
	$(call clock-run,$(CHECK_DEF),$(CLOCK_BAD_DIR)/partial.spef,$(CHECK_SDC_func),SS,func,$(CLOCK_BAD_DIR)/partial.txt)
	cat $(CLOCK_BAD_DIR)/partial.txt
	grep -q '^RESULT FAIL SS func [0-9]* loaded nets have no parasitics.*the SPEF has no parasitics for [0-9]* clock-tree drivers' \
	    $(CLOCK_BAD_DIR)/partial.txt
	@echo "The clock check refused the unrouted, foreign and partial parasitics, as it must."

# ------------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------------

SLVT_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_slvt.py --lef $(LAYOUT_LEFS) --def

check-slvt: check-layout-files
	@echo "SLVT share of $(CHECK_DEF)"
	$(SLVT_CHECK) $(CHECK_DEF)

check-slvt-bad: check-layout-files
	$(PYTHON) $(PROJECT_DIR)/scripts/check_slvt.py --all-slvt $(CHECK_DEF) $(CHECK_DIR)/all_slvt.def
	if $(SLVT_CHECK) $(CHECK_DIR)/all_slvt.def; then echo "the SLVT layout passed"; exit 1; fi

# ------------------------------------------------------------------
# Pin sides and floorplan of the routed layout
# ------------------------------------------------------------------

# The ECO moves the weight stream from the north edge to the east edge, north of
# W3; the floorplan stage is shared, so both revisions take the base floorplan.
FINAL_FLOORPLAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(CONFIG) \
    --floorplan $(LAYOUT_DIR)/floorplan.def --lef $(LAYOUT_LEFS) --revision $(VARIANT)
FLOORPLAN_BAD_PIN_base      := m_wt_tvalid right
FLOORPLAN_BAD_PIN_eco       := m_wt_tvalid top
FLOORPLAN_BAD_PIN_metal     := m_wt_tvalid right
FLOORPLAN_BAD_PIN_eco-metal := m_wt_tvalid top
FLOORPLAN_BAD_PIN_1300      := m_wt_tvalid right
FLOORPLAN_BAD_PIN_256x64    := m_wt_tvalid right
FLOORPLAN_BAD_PIN_tall      := m_wt_tvalid right
FLOORPLAN_BAD_PIN_2lane     := m_wt_tvalid right

check-floorplan-final: check-layout-files
	$(FINAL_FLOORPLAN_CHECK) --placed $(CHECK_DEF) > $(CHECK_DIR)/floorplan.txt; \
	    status=$$?; cat $(CHECK_DIR)/floorplan.txt; exit $$status

# Each revision must refuse the weight-stream pin where the other one puts it.
check-floorplan-final-bad: check-floorplan-final
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --move-pin $(FLOORPLAN_BAD_PIN_$(VARIANT)) \
	    $(CHECK_DEF) $(CHECK_DIR)/bad_pin.def
	if $(FINAL_FLOORPLAN_CHECK) --placed $(CHECK_DIR)/bad_pin.def > $(CHECK_DIR)/bad_pin.txt; then \
	    cat $(CHECK_DIR)/bad_pin.txt; echo "the moved pin passed"; exit 1; fi
	grep '^FAIL  pin sides .*m_wt_tvalid' $(CHECK_DIR)/bad_pin.txt
	grep -q '^1 of the checks failed' $(CHECK_DIR)/bad_pin.txt
