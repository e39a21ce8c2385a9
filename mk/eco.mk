# ------------------------------------------------------------------
# eco.mk  ECO revision on the signed-off base database
# ------------------------------------------------------------------

ECO_DIR     := $(BUILD)/eco
ECO_RESULTS := $(ECO_DIR)/results/asap7/$(DESIGN)/eco
ECO_FLOW     = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(ECO_DIR) FLOW_VARIANT=eco SYNTH_NETLIST=$(NETLIST)
ECO_INPUTS  := $(CONFIG) $(FINAL_INPUTS) $(SDC_SOURCES) \
               $(addprefix $(PROJECT_DIR)/eco/,eco.tcl aludra_fpe_eco_flow.sdc) $(PROJECT_DIR)/tools/route_finish.tcl

.PHONY: eco eco-equivalence
eco: $(ECO_DIR)/final.gds

$(HASH_DIR)/eco.sha: FORCE | $(LAYOUT_DIR)/final.gds
	$(call fingerprint,$(RESULTS)/6_final.odb $(ECO_INPUTS),$(LAYOUT_SEED))

# The script edits a copy of the base's final database and writes the filled
# database of a flow variant of its own, whose final report and GDS the stock
# steps then make.
$(ECO_DIR)/final.gds: $(HASH_DIR)/eco.sha
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_start.sdc
	$(ECO_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/final.v
	cp $(ECO_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------
# Equivalence of the two routed netlists
# ------------------------------------------------------------------

ECO_EQ_DIR       = $(shell readlink -f $(BUILD))/eco_equivalence
ECO_EQ_LOG       = $(PROJECT_DIR)/tools/logs/eco_equivalence.log
ECO_EQ_CANDIDATE = $(ECO_DIR)/final.v

eco-equivalence: $(ECO_DIR)/final.gds
	$(run-eco-equivalence)

# The proof must refuse a copy of the ECO netlist whose m_wt_tready buffer is an
# inverter.
.PHONY: eco-equivalence-bad
eco-equivalence-bad: $(ECO_DIR)/final.gds
	rm -rf $(BUILD)/eco_equivalence_bad && mkdir -p $(BUILD)/eco_equivalence_bad
	sed 's/^ *BUFx6f_ASAP7_75t_SL input702 (/ INVx3_ASAP7_75t_L input702 (/' $(ECO_DIR)/final.v \
	    > $(BUILD)/eco_equivalence_bad/eco_inverted.v
	grep -q 'INVx3_ASAP7_75t_L input702 (' $(BUILD)/eco_equivalence_bad/eco_inverted.v
	if $(MAKE) --no-print-directory eco-equivalence ECO_EQ_DIR=$(shell readlink -f $(BUILD))/eco_equivalence_bad/run \
	        ECO_EQ_LOG=$(BUILD)/eco_equivalence_bad/excerpt.log \
	        ECO_EQ_CANDIDATE=$(BUILD)/eco_equivalence_bad/eco_inverted.v > $(BUILD)/eco_equivalence_bad/make.log 2>&1; then \
	    echo "the inverted buffer passed"; exit 1; fi
	grep -E '^NOT EQUIVALENT|^exit 1$$' $(BUILD)/eco_equivalence_bad/excerpt.log

# ------------------------------------------------------------------
# Room for the ECO in the base layout
# ------------------------------------------------------------------

# Sites along the east edge above W3 and between the output stage and that edge
.PHONY: eco-room
eco-room: $(LAYOUT_DIR)/final.gds
	ROOM_LEFS="$(LAYOUT_LEFS)" ROOM_DEF=$(LAYOUT_DIR)/final.def ROOM_STRIP_UM=10 \
	    openroad -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/eco_room.tcl \
	    | grep -v '^\[INFO'
