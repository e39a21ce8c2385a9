# ------------------------------------------------------------------
# counters.mk  Status counter testbench of both revisions
# ------------------------------------------------------------------

.PHONY: check-counters check-counters-bad

COUNTERS_DIR     := $(BUILD)/counters
COUNTERS_TIMEOUT := timeout 300
COUNTERS_SOURCES  = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                    $(addprefix $(PROJECT_DIR)/rtl/,sync_2ff.sv clock_gate.sv reset_sync.sv cfg_status_cdc.sv) \
                    $(PROJECT_DIR)/tb/unit/status_counters_tb.sv

# $(call run-counters,RUN,DEFINES,EXPECTATION)
define run-counters
rm -rf $(COUNTERS_DIR)/$(1) && mkdir -p $(COUNTERS_DIR)/$(1)
printf '%s\n' $(2) $(COUNTERS_SOURCES) > $(COUNTERS_DIR)/$(1)/files.f
cd $(COUNTERS_DIR)/$(1) && $(COUNTERS_TIMEOUT) $(call SIMULATE,files.f,status_counters_tb) +counters=$(3) \
    > sim.log 2>&1; echo "simulation exit $$?" >> sim.log
endef

# ------------------------------------------------------------------
# Both revisions
# ------------------------------------------------------------------

# Revision 01 wraps the counters and revision 02 saturates them.
check-counters:
	$(call run-counters,rev01_wrap,,wrap)
	$(call run-counters,rev02_saturate,+define+FPE_REV_02,saturate)
	@for run in rev01_wrap rev02_saturate; do \
	    log=$(COUNTERS_DIR)/$$run/sim.log; \
	    if grep -q '^COUNTERS PASS' $$log && grep -q '^simulation exit 0$$' $$log; then \
	        echo "$$run: $$(grep '^COUNTERS PASS' $$log)"; \
	    else \
	        tail -20 $$log; echo "$$run failed"; exit 1; \
	    fi; \
	done

# The saturating expectation must refuse the default RTL, at the top of both
# counters, and the run must end on that verdict rather than on a fault of its own.
check-counters-bad:
	$(call run-counters,rev01_saturate,,saturate)
	@log=$(COUNTERS_DIR)/rev01_saturate/sim.log; \
	if grep -q '^simulation exit 0$$' $$log; then echo "the wrapping counters passed as saturating"; exit 1; fi; \
	grep -q '^simulation exit 1$$' $$log && grep '^COUNTERS FAIL' $$log \
	    || { tail -20 $$log; echo "the bad run did not reach its verdict"; exit 1; }; \
	grep -m 1 'UPDATES copy left 0xFFFF' $$log && grep -m 1 'DROPS copy left 0xFFFF' $$log \
	    || { echo "the bad run failed elsewhere only"; exit 1; }
	@echo "The testbench refused the wrapping counters, as it must."
