# ------------------------------------------------------------------
# tools.mk  Synthesis, layout and equivalence tool commands
# ------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
SIM_TOOL    := poppy
EQUIV_TOOL  := eqcheck

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

# Reads SYNTH_* from the environment and writes into SYNTH_OUT.
SYNTHESIZE = $(SYNTH_TOOL) $(PROJECT_DIR)/tools/synth.tcl

# The 1.3 GHz grade's netlist is built at the tool's high effort.
SYNTH_EFFORT_GRADE := high

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

# The stock flow on the layout tool; its placer takes the seed from PNR_SEED. The
# trunk's layer range and the clean-up after detailed routing are its own commands.
LAYOUT_FLOW = env PNR_SEED=$(LAYOUT_SEED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) \
    TRUNK_ROUTING_TCL=$(PROJECT_DIR)/tools/trunk_routing.tcl \
    POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/tools/route_finish.tcl

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

# The reference is the RTL in word-level cells, without the scan outputs, which the
# chains drive only in the layout. The checker refuses paths through symbolic links
# and inputs in its working folder, so it runs in the real folder above them.
define run-equivalence
rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
$(SYNTH_TOOL) ref --top $(DESIGN) -G LANES=$(LANES) $(addprefix -D,$(SYNTH_DEFINES)) $(addprefix --lib ,$(EQ_LIBS)) \
    --remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL)
cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case)\b' $(EQ_DIR)/in/findings.txt && golden_x=dont_care; \
printf '%s\n' \
    "input_paths:" \
    "  - ['in/ref.v', 'in/ref.v.boxes']" \
    "  - ['in/net.v', 'in/ref.v.boxes']" \
    "verilog_design1_top: '$(DESIGN)'" \
    "verilog_design2_top: '$(DESIGN)'" \
    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
    "mode: replace" \
    "golden_x: $$golden_x" \
    "coarse_cells: true" \
    "clock: ['core_clk', 'fab_clk']" \
    "control_rule: off" \
    "constants: {scan_en: 0}" \
    "hints: ['in/stages']" \
    "threads: $(NUM_CORES)" \
    "budget_wall_s: 1800" \
    "report_json: report.json" \
    "log_file: eqcheck.log" > $(EQ_DIR)/job.yaml
cd $(EQ_DIR) && $(EQUIV_TOOL) --config job.yaml
endef

# The ECO's routed netlist against the base's, register by register from the first
# frame, with the SRAMs compared at their pins. Both netlists hold the same scan
# chains, so nothing is held or left out. The verdict lines are kept as the
# committed excerpt.
define run-eco-equivalence
rm -rf $(ECO_EQ_DIR) && mkdir -p $(ECO_EQ_DIR)/in
cp $(LAYOUT_DIR)/final.v $(ECO_EQ_DIR)/in/base.v
cp $(ECO_EQ_CANDIDATE) $(ECO_EQ_DIR)/in/eco.v
cd $(ECO_EQ_DIR) && $(EQUIV_TOOL) in/base.v in/eco.v --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) \
    --paired --clock core_clk --clock fab_clk --threads $(NUM_CORES) --wall 1800 \
    --report report.json --log eqcheck.log > verdict.txt 2>&1; \
    status=$$?; cat verdict.txt; \
    { echo "# Written by make eco-equivalence: the ECO's routed netlist (golden: base)"; \
      grep -v '^ *[0-9.]* s, ' verdict.txt; echo "exit $$status"; } > $(ECO_EQ_LOG); \
    exit $$status
endef
