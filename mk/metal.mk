# ------------------------------------------------------------------
# metal.mk  Revision 02 by metal only, on the base and the ECO
# ------------------------------------------------------------------

# Each revision starts from a signed-off layout: metal from build/layout, and
# eco-metal from build/eco. The route takes M2 and M3 first and M4 only where
# those fail.
METAL_VARIANTS   := metal eco-metal
METAL_TOP_LAYERS := M3 M4
METAL_GDS        := $(foreach variant,$(METAL_VARIANTS),$(BUILD)/$(variant)/final.gds)
METAL_TECH_LEF    = $(firstword $(LAYOUT_LEFS))
METAL_CHECK_TCL  := $(PROJECT_DIR)/tools/metal_check.tcl

# Each part takes all its spares from the nearest cluster that holds them all,
# which ties up fewer clusters and so reroutes fewer tie nets. With
# --gate-by-gate each spare comes from the nearest cluster that holds its cell.
METAL_PATCH_ARGS ?=

METAL_START_metal          = $(LAYOUT_DIR)
METAL_START_eco-metal      = $(ECO_DIR)
METAL_START_SDC_metal      = $(RESULTS)/6_final.sdc
METAL_START_SDC_eco-metal  = $(ECO_RESULTS)/6_final.sdc

METAL_INPUTS := $(FINAL_INPUTS) $(METAL_CHECK_TCL) \
                $(addprefix $(PROJECT_DIR)/eco/,metal.tcl metal_load.tcl) \
                $(addprefix $(PROJECT_DIR)/scripts/,metal_patch.py def_splice.py flat_netlist.py metal_check.py spare_use.py)

METAL_SETTINGS = $(LAYOUT_SEED) $(METAL_TOP_LAYERS) $(METAL_PATCH_ARGS) $(SLOW_CELLS)

metal-dir     = $(BUILD)/$(1)
metal-results = $(BUILD)/$(1)/results/asap7/$(DESIGN)/$(1)
metal-flow    = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(call metal-dir,$(1)) FLOW_VARIANT=$(1) \
                SYNTH_NETLIST=$(NETLIST)

.PHONY: metal eco-metal check-metal check-eco-metal check-metal-bad check-metal-patch-bad
metal: $(BUILD)/metal/final.gds
eco-metal: $(BUILD)/eco-metal/final.gds

$(HASH_DIR)/metal.sha: FORCE | $(LAYOUT_DIR)/final.gds
	$(call fingerprint,$(addprefix $(LAYOUT_DIR)/,final.def final.v) $(METAL_START_SDC_metal) $(METAL_INPUTS),$(METAL_SETTINGS))

$(HASH_DIR)/eco-metal.sha: FORCE | $(ECO_DIR)/final.gds
	$(call fingerprint,$(addprefix $(ECO_DIR)/,final.def final.v) $(METAL_START_SDC_eco-metal) $(METAL_INPUTS),$(METAL_SETTINGS))

# ------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------

# The patch is derived and proved from the start's netlist. The route runs in a
# scratch session on a DEF in which every existing net is held as special wiring
# and only the new connections are open, and only their wire is spliced into a
# copy of the start DEF. The database of that DEF is
# the filled database of a flow variant of its own, whose final report and GDS
# the stock steps then make.
$(METAL_GDS): $(BUILD)/%/final.gds: $(HASH_DIR)/%.sha
	rm -rf $(call metal-dir,$*) && mkdir -p $(call metal-results,$*)
	cp $(METAL_START_$*)/final.def $(call metal-dir,$*)/start.def
	cp $(METAL_START_$*)/final.v $(call metal-dir,$*)/start.v
	cp $(METAL_START_SDC_$*) $(call metal-results,$*)/5_route.sdc
	cd $(call metal-dir,$*) && $(PYTHON) $(PROJECT_DIR)/scripts/metal_patch.py --netlist start.v --def start.def \
	    --liberty $(SLOW_CELLS) --lef $(LAYOUT_LEFS) $(METAL_PATCH_ARGS) -o patch.json > patch.log 2>&1 || { cat patch.log; exit 1; }
	cat $(call metal-dir,$*)/patch.log
	cd $(call metal-dir,$*) && for top in $(METAL_TOP_LAYERS); do \
	    $(PYTHON) $(PROJECT_DIR)/scripts/def_splice.py hold --def start.def --patch patch.json --lef $(LAYOUT_LEFS) \
	        --top-layer $$top -o scratch_$$top.def > hold_$$top.log 2>&1 \
	    && METAL_SCRATCH_DEF=$$PWD/scratch_$$top.def METAL_ROUTED_DEF=$$PWD/routed_$$top.def METAL_TOP_LAYER=$$top \
	        $(call metal-flow,$*) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal.tcl RUN_LOG_NAME_STEM=6_metal_route_$$top \
	        > /dev/null 2>&1 \
	    && $(PYTHON) $(PROJECT_DIR)/scripts/def_splice.py splice --def start.def --routed routed_$$top.def \
	        --scratch scratch_$$top.def --patch patch.json --lef $(LAYOUT_LEFS) --top-layer $$top \
	        -o patched.def > splice_$$top.log 2>&1 \
	    && { echo $$top > top_layer.txt; echo "routed on M2 to $$top"; break; }; \
	    echo "the route on M2 to $$top failed:"; \
	    for log in hold_$$top.log logs/asap7/$(DESIGN)/$*/6_metal_route_$$top.log splice_$$top.log; do \
	        [ -f $$log ] && grep -h 'ERROR\|^Error\|\.py:' $$log | head -3; done; \
	done; test -f top_layer.txt
	cd $(call metal-dir,$*) && METAL_DEF=$$PWD/start.def METAL_CHECK_TCL=$(METAL_CHECK_TCL) \
	    METAL_CHECK_REPORT=$$PWD/start_drc.rpt \
	    $(call metal-flow,$*) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal_load.tcl RUN_LOG_NAME_STEM=6_metal_start_check > /dev/null
	cd $(call metal-dir,$*) && METAL_DEF=$$PWD/patched.def METAL_CHECK_TCL=$(METAL_CHECK_TCL) \
	    METAL_CHECK_REPORT=$$PWD/patched_drc.rpt METAL_DB=$(call metal-results,$*)/6_1_fill.odb \
	    $(call metal-flow,$*) run RUN_SCRIPT=$(PROJECT_DIR)/eco/metal_load.tcl RUN_LOG_NAME_STEM=6_metal_load > /dev/null
	cd $(call metal-dir,$*) && $(PYTHON) $(PROJECT_DIR)/scripts/metal_check.py --start start.def --final patched.def \
	    --patch patch.json --lef $(METAL_TECH_LEF) --top-layer $$(cat top_layer.txt) \
	    --drc start_drc.rpt patched_drc.rpt > splice_check.txt; status=$$?; cat splice_check.txt; exit $$status
	test -f $(call metal-results,$*)/6_1_fill.odb
	$(call metal-flow,$*) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(call metal-results,$*)/6_final.def $(call metal-dir,$*)/final.def
	cp $(call metal-results,$*)/6_final.v $(call metal-dir,$*)/final.v
	cd $(call metal-dir,$*) && $(PYTHON) $(PROJECT_DIR)/scripts/spare_use.py --def final.def --patch patch.json \
	    --start start.def > spare_use.txt
	cd $(call metal-dir,$*) && $(PYTHON) -c 'import json; patch = json.load(open("patch.json")); \
	    print("\n".join(["# nets whose wires the change adds or changes"] + patch["new_nets"] + patch["changed_nets"]))' \
	    > changed_nets.txt
	cp $(call metal-results,$*)/6_final.gds $@

# ------------------------------------------------------------------
# Checks of the change
# ------------------------------------------------------------------

# The final DEF against its start: the same cells in the same places, every net
# outside the patch byte for byte, and the layers on which the patch nets changed.
metal-check = cd $(call metal-dir,$(1)) && $(PYTHON) $(PROJECT_DIR)/scripts/metal_check.py --start start.def \
    --final $(2) --patch patch.json --lef $(METAL_TECH_LEF) --top-layer $$(cat top_layer.txt)

check-metal: $(BUILD)/metal/final.gds
	$(call metal-check,metal,final.def)

check-eco-metal: $(BUILD)/eco-metal/final.gds
	$(call metal-check,eco-metal,final.def)

# The check must refuse a copy of the final DEF in which the first spare of the
# patch stands one site to the right.
check-metal-bad: $(BUILD)/metal/final.gds
	cd $(call metal-dir,metal) && $(PYTHON) $(PROJECT_DIR)/scripts/metal_check.py --move-cell \
	    $$($(PYTHON) -c 'import json; print(json.load(open("patch.json"))["spares"][0]["instance"])') \
	    final.def moved_cell.def
	if $(call metal-check,metal,moved_cell.def) > $(call metal-dir,metal)/moved_cell.log; then \
	    echo "the moved cell passed"; exit 1; fi
	grep '^FAIL  components: .* 1 moved' $(call metal-dir,metal)/moved_cell.log

# The patch must refuse a start netlist whose status crossing has OR2 gates where
# its AND2 gates stand, so that no gate holds the counters.
check-metal-patch-bad: $(BUILD)/metal/final.gds
	cd $(call metal-dir,metal) && sed 's/^ AND2x2_ASAP7_75t_\(L\|SL\) \\u_cdc\./ OR2x2_ASAP7_75t_\1 \\u_cdc./' start.v \
	    > or_gates.v
	cd $(call metal-dir,metal) && if $(PYTHON) $(PROJECT_DIR)/scripts/metal_patch.py --netlist or_gates.v \
	        --def start.def --liberty $(SLOW_CELLS) --lef $(LAYOUT_LEFS) -o or_gates.json > or_gates.log 2>&1; then \
	    echo "the netlist without hold gates passed"; exit 1; fi
	grep 'AND2 gates hold the counter' $(call metal-dir,metal)/or_gates.log
