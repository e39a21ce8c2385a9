# ------------------------------------------------------------------
# diagnosis.mk  Hold buffer, power, gating and hold margin diagnosis
# ------------------------------------------------------------------

# A routed layout and the sign-off run that read it. Every input is a file, never a
# target, so that the diagnosis starts no layout stage or sign-off run.
DIAG_NETLIST ?= $(CHECK_LAYOUT_$(VARIANT))/final.v
DIAG_DEF     ?= $(CHECK_LAYOUT_$(VARIANT))/final.def
DIAG_RUN     ?= $(PROJECT_DIR)/$(call signoff-dir,$(VARIANT))
DIAG_DIR     ?= $(BUILD)/diagnosis/$(VARIANT)
DIAG_SDC     ?= $(FUNC_SDC_$(VARIANT))
DIAG_LIMITS  ?= $(PROJECT_DIR)/signoff/$(DESIGN)$(if $(FLOW_KIND),_$(FLOW_KIND)).limits.toml

DIAG_STA      = $(DIAG_RUN)/timing/func/FF/sta.tcl
DIAG_ENDS     = $(DIAG_RUN)/timing/func/FF/sta.tsv
DIAG_SPEF     = $(DIAG_RUN)/parasitics/FF.spef
DIAG_THREADS := 4
DIAG_TIMEOUT := timeout 1800
DIAG_SCRIPTS  = $(PROJECT_DIR)/scripts

.PHONY: diagnose diagnose-bad diagnose-inputs

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

DIAG_INPUTS = $(DIAG_NETLIST) $(DIAG_DEF) $(DIAG_SDC) $(DIAG_LIMITS) $(DIAG_RUN)/report.json \
              $(DIAG_RUN)/power/instances.tsv $(DIAG_RUN)/activity/activity.tcl $(DIAG_STA) $(DIAG_ENDS) $(DIAG_SPEF)

# The SPEF is compared with the DEF only when the run's report lists the DEF's sha256.
diagnose-inputs:
	@for file in $(DIAG_INPUTS); do \
	    test -s $$file || { echo "FAIL  $$file is missing or empty"; exit 1; }; done
	@digest=$$(sha256sum < $(DIAG_DEF) | cut -d' ' -f1); \
	    grep -q "\"$$digest\"" $(DIAG_RUN)/report.json || \
	    { echo "FAIL  $(DIAG_DEF) is not a layout that $(DIAG_RUN) read"; exit 1; }
	@echo "diagnosis of $(DIAG_DEF) with $(DIAG_RUN)"

# ------------------------------------------------------------------
# Hold estimate sessions
# ------------------------------------------------------------------

# The Liberty list of the run's own FF session, whose Liberty copies moved with the run.
define diag-libs
libs=$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(DIAG_STA) | tr -d '"'); \
origin=$$(sed -n 's|^set ::so::here "\(.*\)/timing/func/FF"$$|\1|p' $(DIAG_STA)); \
test -n "$$libs" -a -n "$$origin" || { echo "FAIL  no Liberty list in $(DIAG_STA)"; exit 1; }; \
libs=$$(echo $$libs | sed "s|$$origin|$(DIAG_RUN)|g"); \
for lib in $$libs; do test -s $$lib || { echo "FAIL  $$lib is missing"; exit 1; }; done
endef

# Clock wire layer and routing layers as the flow sets them
DIAG_CLOCK_LAYER = $(shell sed -n 's/^set_wire_rc -clock -layer \([A-Za-z0-9]*\)$$/\1/p' $(PROJECT_DIR)/flow/clock_trunk.tcl)
# A flow variant's settings include the block's, so its own file is read first.
diag-setting     = $(firstword $(shell sed -n 's/^export $(1) *= *//p' $(CONFIG) $(PROJECT_DIR)/flow/config.mk))

DIAG_HOLD_ENV = LEFS="$(LAYOUT_LEFS)" DEF=$(DIAG_DEF) SDC=$(DIAG_SDC) SPEF=$(DIAG_SPEF) \
    SET_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_WIRE_LAYER=$(DIAG_CLOCK_LAYER) \
    ROUTING_TCL=$(PROJECT_DIR)/flow/fastroute.tcl MIN_ROUTING_LAYER=$(call diag-setting,MIN_ROUTING_LAYER) \
    MAX_ROUTING_LAYER=$(call diag-setting,MAX_ROUTING_LAYER) MIN_CLK_ROUTING_LAYER=$(call diag-setting,MIN_CLK_ROUTING_LAYER)

# ------------------------------------------------------------------
# Diagnosis
# ------------------------------------------------------------------

# The hold estimate runs twice: in the sign-off timer and in the layout flow's own
# tool, whose estimates the flow's hold repair used. The flow's session pipes its
# output, so only the result file tells that it finished.
diagnose: diagnose-inputs
	test -n "$(DIAG_CLOCK_LAYER)" || { echo "FAIL  no clock wire layer in flow/clock_trunk.tcl"; exit 1; }
	rm -rf $(DIAG_DIR) && mkdir -p $(DIAG_DIR)
	$(PYTHON) $(DIAG_SCRIPTS)/hold_buffers.py $(DIAG_NETLIST) > $(DIAG_DIR)/hold_buffers.txt
	$(PYTHON) $(DIAG_SCRIPTS)/gated_registers.py $(DIAG_NETLIST) > $(DIAG_DIR)/gated_registers.txt
	$(PYTHON) $(DIAG_SCRIPTS)/power_units.py $(DIAG_RUN)/power/instances.tsv $(DIAG_RUN)/report.json \
	    --macro-mw $(DIAG_LIMITS) > $(DIAG_DIR)/power_units.txt || { cat $(DIAG_DIR)/power_units.txt; exit 1; }
	$(PYTHON) $(DIAG_SCRIPTS)/busy_cycles.py $(DIAG_RUN)/activity/activity.tcl $(DIAG_RUN)/report.json \
	    > $(DIAG_DIR)/busy_cycles.txt
	@$(diag-libs); \
	$(DIAG_HOLD_ENV) LIBS="$$libs" RESULT=$(DIAG_DIR)/hold_estimate.tsv \
	$(DIAG_TIMEOUT) openroad -no_init -no_splash -threads $(DIAG_THREADS) -exit $(DIAG_SCRIPTS)/hold_estimate.tcl \
	    > $(DIAG_DIR)/hold_estimate.log 2>&1 || { tail -20 $(DIAG_DIR)/hold_estimate.log; exit 1; }
	@$(diag-libs); \
	$(DIAG_HOLD_ENV) LIBS="$$libs" RESULT=$(DIAG_DIR)/hold_estimate_flow.tsv \
	$(DIAG_TIMEOUT) $(LAYOUT_FLOW) NUM_CORES=$(DIAG_THREADS) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(DIAG_DIR)/flow \
	    run RUN_SCRIPT=$(DIAG_SCRIPTS)/hold_estimate.tcl RUN_LOG_NAME_STEM=hold_estimate \
	    > $(DIAG_DIR)/hold_estimate_flow.log 2>&1; \
	test -s $(DIAG_DIR)/hold_estimate_flow.tsv || { tail -20 $(DIAG_DIR)/hold_estimate_flow.log; exit 1; }
	$(PYTHON) $(DIAG_SCRIPTS)/hold_margin.py $(DIAG_DIR)/hold_estimate.tsv --signoff $(DIAG_ENDS) \
	    --flow $(DIAG_DIR)/hold_estimate_flow.tsv > $(DIAG_DIR)/hold_margin.txt
	@for report in hold_buffers gated_registers power_units busy_cycles hold_margin; do \
	    echo "== $$report"; cat $(DIAG_DIR)/$$report.txt; echo; done

# ------------------------------------------------------------------
# Refusals
# ------------------------------------------------------------------

# The hold buffer count must refuse a netlist in which a hold buffer drives no
# load, and one with a line that is not Verilog.
DIAG_BAD_DIR = $(DIAG_DIR)/bad

diagnose-bad:
	@test -s $(DIAG_NETLIST) || { echo "FAIL  $(DIAG_NETLIST) is missing or empty"; exit 1; }
	rm -rf $(DIAG_BAD_DIR) && mkdir -p $(DIAG_BAD_DIR)
	$(PYTHON) $(DIAG_SCRIPTS)/hold_buffers.py $(DIAG_NETLIST) --cut-load $(DIAG_BAD_DIR)/cut_load.v
	if $(PYTHON) $(DIAG_SCRIPTS)/hold_buffers.py $(DIAG_BAD_DIR)/cut_load.v > $(DIAG_BAD_DIR)/cut_load.txt 2>&1; then \
	    cat $(DIAG_BAD_DIR)/cut_load.txt; echo "the hold buffer without a load passed"; exit 1; fi
	grep '^FAIL  hold buffer .* which has no load' $(DIAG_BAD_DIR)/cut_load.txt
	sed '0,/^ *wire /s/^\( *\)wire /\1wire ? /' $(DIAG_NETLIST) > $(DIAG_BAD_DIR)/garbled.v
	! cmp -s $(DIAG_NETLIST) $(DIAG_BAD_DIR)/garbled.v
	if $(PYTHON) $(DIAG_SCRIPTS)/hold_buffers.py $(DIAG_BAD_DIR)/garbled.v > $(DIAG_BAD_DIR)/garbled.txt 2>&1; then \
	    cat $(DIAG_BAD_DIR)/garbled.txt; echo "the garbled netlist passed"; exit 1; fi
	grep '^FAIL  .*garbled.v:[0-9]*: unreadable text' $(DIAG_BAD_DIR)/garbled.txt
	@echo "The hold buffer count refused both netlists, as it must."
