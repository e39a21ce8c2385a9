# ------------------------------------------------------------------
# Makefile  Build targets of aludra_fpe
# ------------------------------------------------------------------

DESIGN      := aludra_fpe
NUM_CORES   ?= 4
LAYOUT_SEED := 17
PROJECT_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD       := $(PROJECT_DIR)/build
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON      ?= python3
RTL         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

include $(PROJECT_DIR)/tools/tools.mk

# The 1.3 GHz grade (GRADE=1300) runs the same stages on revision 02 at the grade's
# clock, the 256x64 derivative (DERIVATIVE=256x64) on revision 02 with its weight
# store on eight 256x64 banks, and the tall derivative (DERIVATIVE=tall) on revision
# 02 on a 2:3 outline. The two-lane grade (DERIVATIVE=2lane) builds revision 02 with
# two bin lanes at the block's clock, so it takes the block's constraints as the
# derivatives do. Each is a flow variant with settings and folders of its own, named
# by FLOW_KIND.
GRADE ?= $(filter 1300,$(VARIANT))
ifneq ($(filter-out 1300,$(GRADE)),)
$(error GRADE is '$(GRADE)', not empty or 1300)
endif
DERIVATIVE ?= $(filter 256x64 tall 2lane,$(VARIANT))
ifneq ($(filter-out 256x64 tall 2lane,$(DERIVATIVE)),)
$(error DERIVATIVE is '$(DERIVATIVE)', not empty, 256x64, tall or 2lane)
endif
ifneq ($(and $(GRADE),$(DERIVATIVE)),)
$(error GRADE and DERIVATIVE are both set)
endif
FLOW_KIND := $(strip $(GRADE)$(DERIVATIVE))
LANES     ?= $(if $(filter 2lane,$(DERIVATIVE)),2,1)

empty :=
space := $(empty) $(empty)
comma := ,

.PHONY: all synth synth-rev02 floorplan place cts grt route final signoff eq image layout-image early check-floorplan check-floorplan-bad check-floorplan-tall-bad check-floorplan-2lane-bad check-bumps check-bumps-bad check-bumps-2lane-bad \
        check-spares-bad check-utilization-bad flow-ci clean FORCE
all: place

# The layout part of the landing checks
flow-ci: check-floorplan check-floorplan-bad check-spares-bad check-utilization-bad check-floorplan-tall-bad \
         check-floorplan-2lane-bad check-bumps check-bumps-bad check-bumps-2lane-bad eq early flow-ci-variants

# The grades and both derivatives have folders of their own, so their flows run
# side by side; each log is shown when it ends, and any failure fails the target.
FLOW_CI_VARIANTS := flow-ci-grade flow-ci-derivative flow-ci-tall flow-ci-2lane

.PHONY: flow-ci-variants
flow-ci-variants:
	@mkdir -p $(BUILD)
	@for target in $(FLOW_CI_VARIANTS); do \
	    $(MAKE) --no-print-directory $$target > $(BUILD)/$$target.log 2>&1 & echo $$! > $(BUILD)/$$target.pid; \
	done; \
	failed=0; \
	for target in $(FLOW_CI_VARIANTS); do \
	    wait $$(cat $(BUILD)/$$target.pid); status=$$?; \
	    echo "=== $$target (exit $$status)"; tail -40 $(BUILD)/$$target.log; \
	    [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# ------------------------------------------------------------------
# Content fingerprints
# ------------------------------------------------------------------

# A stage reruns when the content of its inputs changes, whatever their dates: its
# fingerprint file is rewritten only when the hashes differ.
define fingerprint
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@) changed"; fi
endef

HASH_DIR := $(BUILD)/hash$(if $(FLOW_KIND),/$(FLOW_KIND))

# ------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------

LIB_DIR     = $(PLATFORM_DIR)/lib/NLDM
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ
SLOW_CELLS   = $(foreach vt,LVT SLVT,$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
               $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
SRAM_NAMES  := fakeregfile_128x64 $(if $(filter 256x64,$(DERIVATIVE)),fakeram_256x64,fakeram_256x128) fakeram7_256x32
SRAM_LIBS    = $(foreach name,$(SRAM_NAMES),$(LIB_DIR)/$(name).lib)
LAYOUT_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
DONT_USE    := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_DIR     := $(BUILD)/synth$(if $(FLOW_KIND),_$(FLOW_KIND))
NETLIST       := $(SYNTH_DIR)/$(DESIGN).v
FLOW_SDC      := $(PROJECT_DIR)/constraints/$(DESIGN)$(if $(GRADE),_$(GRADE))_flow.sdc
FUNC_SDC      := $(PROJECT_DIR)/constraints/$(DESIGN)$(if $(GRADE),_$(GRADE))_func.sdc
SYNTH_DEFINES := $(strip $(if $(FLOW_KIND),FPE_REV_02) $(if $(filter 256x64,$(DERIVATIVE)),FPE_WEIGHT_256X64) \
                     $(if $(filter 2lane,$(DERIVATIVE)),FPE_LANES_2))
SYNTH_EFFORT  ?= $(if $(GRADE),$(SYNTH_EFFORT_GRADE))
SDC_SOURCES   := $(sort $(wildcard $(PROJECT_DIR)/constraints/*.sdc))

synth: $(NETLIST)

$(HASH_DIR)/synth.sha: FORCE
	$(call fingerprint,$(RTL) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(SDC_SOURCES),LANES=$(LANES) $(SLOW_CELLS) $(DONT_USE) $(SYNTH_DEFINES) $(SYNTH_EFFORT))

# $(call synthesize,OUTPUT_DIR,DEFINES)
define synthesize
rm -rf $(1) && mkdir -p $(1)
@echo "synthesis of $(DESIGN) $(2), log in $(1)/synth.log"
@NUM_CORES=$(NUM_CORES) DESIGN_NAME=$(DESIGN) LANES=$(LANES) SYNTH_OUT=$(1) SYNTH_DEFINES="$(2)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FLOW_SDC) SYNTH_CELL_LIBS="$(SLOW_CELLS)" SYNTH_MACRO_LIBS="$(SRAM_LIBS)" \
SYNTH_LEFS="$(LAYOUT_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
$(SYNTHESIZE) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
@$(PYTHON) $(PROJECT_DIR)/scripts/unit_counts.py $(1)/$(DESIGN).v $(SLOW_CELLS) $(SRAM_LIBS) > $(1)/units.txt
@cat $(1)/units.txt
endef

$(NETLIST): $(HASH_DIR)/synth.sha
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DEFINES))

# Revision 02, the reference of the metal-only change
REV02_DEFINES    := FPE_REV_02
SYNTH_REV02_DIR  := $(BUILD)/synth_rev02
NETLIST_REV02    := $(SYNTH_REV02_DIR)/$(DESIGN).v

synth-rev02: $(NETLIST_REV02)

$(HASH_DIR)/synth_rev02.sha: FORCE
	$(call fingerprint,$(RTL) $(PROJECT_DIR)/tools/synth.tcl $(PROJECT_DIR)/tools/tools.mk $(SDC_SOURCES),LANES=$(LANES) $(SLOW_CELLS) $(DONT_USE) $(REV02_DEFINES))

$(NETLIST_REV02): $(HASH_DIR)/synth_rev02.sha
	$(call synthesize,$(SYNTH_REV02_DIR),$(REV02_DEFINES))

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

LAYOUT_DIR := $(BUILD)/layout$(if $(FLOW_KIND),_$(FLOW_KIND))
RESULTS    := $(LAYOUT_DIR)/results/asap7/$(DESIGN)/$(or $(FLOW_KIND),base)
REPORTS    := $(LAYOUT_DIR)/reports/asap7/$(DESIGN)/$(or $(FLOW_KIND),base)
CONFIG     := $(PROJECT_DIR)/flow/config$(if $(FLOW_KIND),_$(FLOW_KIND)).mk
# A variant's settings include the block's, so both are inputs of every stage.
SETTINGS   := $(sort $(CONFIG) $(PROJECT_DIR)/flow/config.mk)
FLOW       = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(LAYOUT_DIR) SYNTH_NETLIST=$(NETLIST)

FLOORPLAN_INPUTS := $(SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,macros.tcl pins.tcl scan_swap.tcl pdn.tcl check_layout.tcl)
PLACE_INPUTS     := $(SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,scan_stitch.tcl spares.tcl place_repair.tcl fastroute.tcl export.tcl report_timing.tcl path_classes.tcl)

floorplan: $(RESULTS)/2_floorplan.odb
place: $(LAYOUT_DIR)/placed.def

$(HASH_DIR)/floorplan.sha: FORCE | $(NETLIST)
	$(call fingerprint,$(NETLIST) $(SDC_SOURCES) $(FLOORPLAN_INPUTS),$(LAYOUT_SEED))

# A stage that reruns also drops the fingerprints of the stages after it, so
# that they rerun even when its result comes out unchanged.
$(RESULTS)/2_floorplan.odb: $(HASH_DIR)/floorplan.sha
	rm -rf $(LAYOUT_DIR)
	rm -f $(HASH_DIR)/place.sha $(HASH_DIR)/cts.sha $(HASH_DIR)/grt.sha $(HASH_DIR)/route.sha $(HASH_DIR)/final.sha
	mkdir -p $(RESULTS) $(REPORTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(FLOW_SDC)' > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=2_check \
	    CHECK_ODB=2_floorplan.odb CHECK_PLACED=0 CHECK_REPORT_DIR=$(REPORTS)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/export.tcl RUN_LOG_NAME_STEM=2_export \
	    EXPORT_ODB=2_floorplan.odb EXPORT_SDC=2_floorplan.sdc EXPORT_PREFIX=$(LAYOUT_DIR)/floorplan

$(HASH_DIR)/place.sha: FORCE | $(RESULTS)/2_floorplan.odb
	$(call fingerprint,$(RESULTS)/2_floorplan.odb $(PLACE_INPUTS),$(LAYOUT_SEED))

$(LAYOUT_DIR)/placed.def: $(HASH_DIR)/place.sha
	rm -f $(RESULTS)/3_* $(LAYOUT_DIR)/placed*
	rm -f $(HASH_DIR)/cts.sha $(HASH_DIR)/grt.sha $(HASH_DIR)/route.sha $(HASH_DIR)/final.sha
	$(FLOW) do-place
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=3_check \
	    CHECK_ODB=3_place.odb CHECK_PLACED=1 CHECK_REPORT_DIR=$(REPORTS)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_timing_func \
	    REPORT_ODB=3_place.odb REPORT_SDC=$(FUNC_SDC)
	$(FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/export.tcl RUN_LOG_NAME_STEM=3_export \
	    EXPORT_ODB=3_place.odb EXPORT_SDC=3_place.sdc EXPORT_PREFIX=$(LAYOUT_DIR)/placed EXPORT_EQUIVALENCE=1

CTS_INPUTS   := $(SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,clock_trunk.tcl clock_repair.tcl scan_restitch.tcl) \
                $(PROJECT_DIR)/tools/trunk_routing.tcl
FINAL_INPUTS := $(SETTINGS) $(addprefix $(PROJECT_DIR)/flow/,final_rc.tcl export.tcl)

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(LAYOUT_DIR)/final.gds

$(HASH_DIR)/cts.sha: FORCE | $(LAYOUT_DIR)/placed.def
	$(call fingerprint,$(RESULTS)/3_place.odb $(SDC_SOURCES) $(CTS_INPUTS),$(LAYOUT_SEED))

$(RESULTS)/4_cts.odb: $(HASH_DIR)/cts.sha
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_* $(LAYOUT_DIR)/final*
	rm -f $(HASH_DIR)/grt.sha $(HASH_DIR)/route.sha $(HASH_DIR)/final.sha
	$(FLOW) do-cts

$(HASH_DIR)/grt.sha: FORCE | $(RESULTS)/4_cts.odb
	$(call fingerprint,$(RESULTS)/4_cts.odb $(SETTINGS) $(PROJECT_DIR)/flow/fastroute.tcl $(PROJECT_DIR)/flow/port_release.tcl \
	    $(PROJECT_DIR)/flow/route_budgets.tcl,$(LAYOUT_SEED))

$(RESULTS)/5_1_grt.odb: $(HASH_DIR)/grt.sha
	rm -f $(RESULTS)/5_* $(RESULTS)/6_* $(LAYOUT_DIR)/final*
	rm -f $(HASH_DIR)/route.sha $(HASH_DIR)/final.sha
	$(FLOW) do-5_1_grt

$(HASH_DIR)/route.sha: FORCE | $(RESULTS)/5_1_grt.odb
	$(call fingerprint,$(RESULTS)/5_1_grt.odb $(SETTINGS) $(PROJECT_DIR)/tools/route_finish.tcl,$(LAYOUT_SEED))

$(RESULTS)/5_route.odb: $(HASH_DIR)/route.sha
	rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_route* $(RESULTS)/6_* $(LAYOUT_DIR)/final*
	rm -f $(HASH_DIR)/final.sha
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Fill, the final report, the merged GDS and the files that sign-off reads
$(HASH_DIR)/final.sha: FORCE | $(RESULTS)/5_route.odb
	$(call fingerprint,$(RESULTS)/5_route.odb $(FINAL_INPUTS),$(LAYOUT_SEED))

$(LAYOUT_DIR)/final.gds: $(HASH_DIR)/final.sha
	rm -f $(RESULTS)/6_* $(LAYOUT_DIR)/final*
	$(FLOW) do-finish do-gds
	cp $(RESULTS)/6_final.def $(LAYOUT_DIR)/final.def
	cp $(RESULTS)/6_final.v $(LAYOUT_DIR)/final.v
	cp $(RESULTS)/6_final.gds $@

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

FLOORPLAN_CHECK = $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(CONFIG) \
    --floorplan $(LAYOUT_DIR)/floorplan.def --lef $(LAYOUT_LEFS) $(if $(FLOW_KIND),--revision $(FLOW_KIND))

check-floorplan: $(LAYOUT_DIR)/placed.def
	@$(FLOORPLAN_CHECK) --placed $<

# The check must refuse a placement whose stream pin has moved to the north edge.
check-floorplan-bad: $(LAYOUT_DIR)/placed.def
	@$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --move-pin s_fwd_tvalid top $< $(LAYOUT_DIR)/bad_pin.def
	@if $(FLOORPLAN_CHECK) --placed $(LAYOUT_DIR)/bad_pin.def; then echo "the bad placement passed"; exit 1; fi
	@echo "The check refused the bad placement, as it must."

# The check must refuse a placement that lacks the framer's spare cluster.
check-spares-bad: $(LAYOUT_DIR)/placed.def
	@$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --drop-spares framer $< $(LAYOUT_DIR)/no_spares.def
	@if $(FLOORPLAN_CHECK) --placed $(LAYOUT_DIR)/no_spares.def > $(LAYOUT_DIR)/no_spares.log; then \
	    echo "the placement without spares passed"; exit 1; fi
	@grep '^FAIL  spare clusters .*framer missing' $(LAYOUT_DIR)/no_spares.log

# The bump feeds of sign-off, written by scripts/bump_sources.py, must be those that
# the outline's grid gives, each point with room for a via of its pad and strap.
# The grades and the 256x64 derivative share the block's outline and file.
BUMP_SOURCES  = $(PYTHON) $(PROJECT_DIR)/scripts/bump_sources.py --config $(CONFIG) --tech-lef $(firstword $(LAYOUT_LEFS))
BUMP_FILE     = $(PROJECT_DIR)/signoff/bumps$(if $(filter tall 2lane,$(FLOW_KIND)),_$(FLOW_KIND)).toml
BUMP_LATTICE  = $(if $(filter tall,$(FLOW_KIND)),--lattice alternating)$(if $(filter 2lane,$(FLOW_KIND)),--inside-die --check-die)

check-bumps: $(LAYOUT_DIR)/placed.def
	@$(BUMP_SOURCES) $< $(BUMP_LATTICE) --check $(BUMP_FILE)

# The check must refuse the block's feeds with one VDD point moved onto the
# strap that only touches its pad (0.015 um of overlap), as release 1.7 fed it.
check-bumps-bad: $(LAYOUT_DIR)/placed.def
	@sed 's/\["M9", 7.930, 14.657\]/["M9", 17.930, 14.657]/' $(BUMP_FILE) > $(LAYOUT_DIR)/bumps_bad.toml
	@if $(BUMP_SOURCES) $< $(BUMP_LATTICE) --check $(LAYOUT_DIR)/bumps_bad.toml > $(LAYOUT_DIR)/bumps_bad.log 2>&1; then \
	    echo "the feeds with a point off its pad passed"; exit 1; fi
	@grep '^FAIL  VDD point M9 17.930 14.657 lies off' $(LAYOUT_DIR)/bumps_bad.log
	@echo "The check refused the point off its pad, as it must."

# The block's placed layout held to the tall derivative's settings must fail its
# outline, pin sides, macro orientations and arrangement.
TALL_BAD_CHECKS := outline|pin sides|macro orientation|macro arrangement

check-floorplan-tall-bad: $(LAYOUT_DIR)/placed.def
	@if $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(PROJECT_DIR)/flow/config_tall.mk \
	        --floorplan $(LAYOUT_DIR)/floorplan.def --lef $(LAYOUT_LEFS) --placed $< --revision tall \
	        > $(LAYOUT_DIR)/tall_settings_check.log; then \
	    echo "the block's layout passed the tall derivative's check"; exit 1; fi
	@test $$(grep -cE '^FAIL  ($(TALL_BAD_CHECKS)) ' $(LAYOUT_DIR)/tall_settings_check.log) -eq 4 || \
	    { cat $(LAYOUT_DIR)/tall_settings_check.log; echo "the check missed a fault of the block's layout"; exit 1; }
	@grep -E '^FAIL' $(LAYOUT_DIR)/tall_settings_check.log
	@echo "The check refused the block's layout under the tall derivative's settings, as it must."

# The block's placed layout held to the two-lane grade's settings must fail its
# outline and starting utilization, since the grade keeps the block's arrangement
# and pin sides on a larger die.
TWOLANE_BAD_CHECKS := outline|start utilization

check-floorplan-2lane-bad: $(LAYOUT_DIR)/placed.def
	@if $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(PROJECT_DIR)/flow/config_2lane.mk \
	        --floorplan $(LAYOUT_DIR)/floorplan.def --lef $(LAYOUT_LEFS) --placed $< --revision 2lane \
	        > $(LAYOUT_DIR)/2lane_settings_check.log; then \
	    echo "the block's layout passed the two-lane grade's check"; exit 1; fi
	@test $$(grep -cE '^FAIL  ($(TWOLANE_BAD_CHECKS)) ' $(LAYOUT_DIR)/2lane_settings_check.log) -eq 2 || \
	    { cat $(LAYOUT_DIR)/2lane_settings_check.log; echo "the check missed a fault of the block's layout"; exit 1; }
	@grep -E '^FAIL' $(LAYOUT_DIR)/2lane_settings_check.log
	@echo "The check refused the block's layout under the two-lane grade's settings, as it must."

# The lattice centred on the two-lane grade's core puts pads past its die, which
# the sources script must refuse.
check-bumps-2lane-bad: $(LAYOUT_DIR)/placed.def
	@if $(PYTHON) $(PROJECT_DIR)/scripts/bump_sources.py $< --config $(PROJECT_DIR)/flow/config_2lane.mk --check-die \
	        --tech-lef $(firstword $(LAYOUT_LEFS)) \
	        > $(LAYOUT_DIR)/bumps_2lane_bad.log 2>&1; then \
	    echo "the core-centred lattice passed"; exit 1; fi
	@grep 'pads reach past the die' $(LAYOUT_DIR)/bumps_2lane_bad.log
	@echo "The sources script refused the core-centred lattice, as it must."

# The same cells in the core of release 1.1 (46.0 %) and in a core 1.5 % smaller
# each way, 3 % in area (about 48.5 %), must fail the starting utilization.
SPARSE_CORE := 2.430 1.620 217.890 145.260
DENSE_CORE  := 2.430 1.620 212.220 141.480

check-utilization-bad: $(LAYOUT_DIR)/placed.def
	@for outline in sparse dense; do \
	    core="$(SPARSE_CORE)"; [ $$outline = dense ] && core="$(DENSE_CORE)"; \
	    $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --resize-core $$core $(CONFIG) $(LAYOUT_DIR)/$${outline}_config.mk || exit 1; \
	    if $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py --config $(LAYOUT_DIR)/$${outline}_config.mk \
	            --floorplan $(LAYOUT_DIR)/floorplan.def --lef $(LAYOUT_LEFS) --placed $< > $(LAYOUT_DIR)/$${outline}_check.log; then \
	        echo "the $$outline core passed"; exit 1; fi; \
	    grep '^FAIL  start utilization' $(LAYOUT_DIR)/$${outline}_check.log || { echo "the $$outline core failed elsewhere only"; exit 1; }; \
	done
	@echo "The check refused both cores, as it must."

EQ_DIR     := $(shell readlink -f $(BUILD))/equivalence$(if $(FLOW_KIND),_$(FLOW_KIND))
EQ_NETLIST := $(LAYOUT_DIR)/placed_equivalence.v
EQ_LIBS     = $(SLOW_CELLS) $(SRAM_LIBS)

eq: $(LAYOUT_DIR)/placed.def
	$(run-equivalence)

# Constraints and taps of the placed design in every mode and corner
early: $(LAYOUT_DIR)/placed.def
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN)$(if $(FLOW_KIND),_$(FLOW_KIND)).toml --early $(patsubst $(PROJECT_DIR)/%,%,$(LAYOUT_DIR))/placed.def

# ------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------

IMAGE ?= $(BUILD)/$(DESIGN)_placed.png

image: $(LAYOUT_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$(IMAGE) IMAGE_LEFS="$(LAYOUT_LEFS)" \
	    openroad -gui -no_init -no_splash $(PROJECT_DIR)/flow/image.tcl

include $(PROJECT_DIR)/mk/picture.mk

# The routed layout with its wires, for the documents
layout-image: $(LAYOUT_DIR)/final.gds
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(LAYOUT_DIR)/final.def IMAGE_PNG=$(PROJECT_DIR)/doc/layout.png IMAGE_WIRES=1 IMAGE_RESOLUTION=0.45 \
	    IMAGE_LEFS="$(LAYOUT_LEFS)" openroad -gui -no_init -no_splash $(PROJECT_DIR)/flow/image.tcl

# ------------------------------------------------------------------
# ECO revision
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/eco.mk

# ------------------------------------------------------------------
# Revision 02 by metal only
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/metal.mk

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/handoff.mk

clean:
	rm -rf $(BUILD)/*

# ------------------------------------------------------------------
# Landing checks
# ------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/$(DESIGN).toml

.PHONY: ci ci-model ci-function
ci: ci-model ci-function flow-ci

ci-model:
	cd $(PROJECT_DIR) && $(PYTHON) -m pytest -q model

# Lock, design, bench, coverage and mutants need only the sources, and run for
# both designs, the default and revision 02. The configurations of the ECO and
# its metal-only change are read too, for their lock and design. Where no locked copy lies
# beside the checkout, lock has nothing to judge, and design keeps the run from
# judging nothing.
ci-function: check-counters check-counters-bad check-units check-units-bad
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(NUM_CORES) --out build/signoff/ci-function
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -D variant=eco --only lock,design \
	    -j $(NUM_CORES) --out build/signoff/ci-eco-lock
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -D variant=metal --only lock,design,bench,coverage,mutants \
	    -j $(NUM_CORES) --out build/signoff/ci-rev02
	cd $(PROJECT_DIR) && signoff run $(SIGNOFF_CONFIG) -D variant=eco-metal --only lock,design \
	    -j $(NUM_CORES) --out build/signoff/ci-eco-metal-lock
	cd $(PROJECT_DIR) && signoff run $(GRADE_SIGNOFF_CONFIG) --only lock,design \
	    -j $(NUM_CORES) --out build/signoff/ci-1300-lock
	cd $(PROJECT_DIR) && signoff run $(DERIVATIVE_SIGNOFF_CONFIG) --only lock,design \
	    -j $(NUM_CORES) --out build/signoff/ci-256x64-lock
	cd $(PROJECT_DIR) && signoff run $(TALL_SIGNOFF_CONFIG) --only lock,design \
	    -j $(NUM_CORES) --out build/signoff/ci-tall-lock
	cd $(PROJECT_DIR) && signoff run $(TWOLANE_SIGNOFF_CONFIG) --only lock,design,bench \
	    -j $(NUM_CORES) --out build/signoff/ci-2lane

# ------------------------------------------------------------------
# 1.3 GHz grade
# ------------------------------------------------------------------

# The grade's stages run in a make of their own, so that GRADE switches every
# folder, setting and fingerprint at once.
GRADE_SIGNOFF_CONFIG := signoff/$(DESIGN)_1300.toml

.PHONY: grade grade-place flow-ci-grade vt
grade:
	$(MAKE) --no-print-directory GRADE=1300 vt

# The routed grade holds more SLVT cells than the share allows. A script on a
# copy of its final database swaps SLVT logic with setup slack to spare back to
# LVT, which changes only the implant layers, and the stock steps then make the
# final report and GDS of a flow variant of its own.
VT_DIR     := $(BUILD)/vt_1300
VT_RESULTS := $(VT_DIR)/results/asap7/$(DESIGN)/1300_vt
VT_FLOW     = $(LAYOUT_FLOW) DESIGN_CONFIG=$(CONFIG) WORK_HOME=$(VT_DIR) FLOW_VARIANT=1300_vt SYNTH_NETLIST=$(NETLIST)

ifeq ($(GRADE),1300)
vt: $(VT_DIR)/final.gds

$(HASH_DIR)/vt.sha: FORCE | $(LAYOUT_DIR)/final.gds
	$(call fingerprint,$(RESULTS)/6_final.odb $(CONFIG) $(FINAL_INPUTS) $(SDC_SOURCES) $(PROJECT_DIR)/flow/vt_recovery.tcl,$(LAYOUT_SEED))

$(VT_DIR)/final.gds: $(HASH_DIR)/vt.sha
	rm -rf $(VT_DIR) && mkdir -p $(VT_RESULTS)
	cp $(RESULTS)/6_final.odb $(VT_RESULTS)/vt_start.odb
	cp $(RESULTS)/6_final.sdc $(VT_RESULTS)/vt_start.sdc
	$(VT_FLOW) run RUN_SCRIPT=$(PROJECT_DIR)/flow/vt_recovery.tcl RUN_LOG_NAME_STEM=6_vt
	test -f $(VT_RESULTS)/6_1_fill.odb
	$(VT_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(VT_RESULTS)/6_final.def $(VT_DIR)/final.def
	cp $(VT_RESULTS)/6_final.v $(VT_DIR)/final.v
	cp $(VT_RESULTS)/6_final.gds $@
endif

grade-place:
	$(MAKE) --no-print-directory GRADE=1300 place

# Synthesis, placement, the floorplan check, the equivalence proof and the early
# sign-off run of the grade, as for the block
flow-ci-grade:
	$(MAKE) --no-print-directory GRADE=1300 check-floorplan check-bumps eq early

# ------------------------------------------------------------------
# 256x64 derivative
# ------------------------------------------------------------------

# The derivative's stages run in a make of their own as well.
DERIVATIVE_SIGNOFF_CONFIG := signoff/$(DESIGN)_256x64.toml

.PHONY: derivative derivative-place flow-ci-derivative
derivative:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 final

derivative-place:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 place

# Synthesis, placement, the floorplan check, the equivalence proof and the early
# sign-off run of the derivative, as for the block
flow-ci-derivative:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 check-floorplan check-bumps eq early

# ------------------------------------------------------------------
# Tall derivative
# ------------------------------------------------------------------

TALL_SIGNOFF_CONFIG := signoff/$(DESIGN)_tall.toml

.PHONY: tall tall-place flow-ci-tall
tall:
	$(MAKE) --no-print-directory DERIVATIVE=tall final

tall-place:
	$(MAKE) --no-print-directory DERIVATIVE=tall place

flow-ci-tall:
	$(MAKE) --no-print-directory DERIVATIVE=tall check-floorplan check-bumps eq early

# ------------------------------------------------------------------
# Two-lane grade
# ------------------------------------------------------------------

TWOLANE_SIGNOFF_CONFIG := signoff/$(DESIGN)_2lane.toml

.PHONY: 2lane 2lane-place flow-ci-2lane
2lane:
	$(MAKE) --no-print-directory DERIVATIVE=2lane final

2lane-place:
	$(MAKE) --no-print-directory DERIVATIVE=2lane place

flow-ci-2lane:
	$(MAKE) --no-print-directory DERIVATIVE=2lane check-floorplan check-bumps eq early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# All four revisions are built to GDS first, with revision 02's netlist, the
# reference of the metal-only revisions. Each gets the whole sign-off with the
# release bars (SIGNOFF_FLAGS), the project's own checks (which extract their own
# parasitics) and the path report; the ECO also gets the equivalence proof
# against the base, and each metal-only revision the comparison of its layout
# with its start. Every step runs to the end, the verdicts are kept in one
# excerpt, and the target fails unless every one passed.
REVISIONS       := base eco metal eco-metal 1300 256x64 tall 2lane
METAL_REVISIONS := metal eco-metal
SIGNOFF_FLAGS   ?= --release
SIGNOFF_EXCERPT := $(BUILD)/signoff_excerpt.txt
signoff-dir      = build/signoff/$(DESIGN)-$(1)

signoff: $(LAYOUT_DIR)/final.gds $(ECO_DIR)/final.gds $(METAL_GDS) $(NETLIST_REV02) grade derivative tall 2lane
	rm -f $(SIGNOFF_EXCERPT)
	for revision in $(REVISIONS); do \
	    config="$(SIGNOFF_CONFIG) -D variant=$$revision"; \
	    [ $$revision = 1300 ] && config=$(GRADE_SIGNOFF_CONFIG); \
	    [ $$revision = 256x64 ] && config=$(DERIVATIVE_SIGNOFF_CONFIG); \
	    [ $$revision = tall ] && config=$(TALL_SIGNOFF_CONFIG); \
	    [ $$revision = 2lane ] && config=$(TWOLANE_SIGNOFF_CONFIG); \
	    cd $(PROJECT_DIR) && signoff run $$config $(SIGNOFF_FLAGS) -j $(NUM_CORES) \
	        --out $(call signoff-dir,$$revision) > $(BUILD)/signoff_$$revision.log 2>&1; \
	    echo "signoff exit $$?" >> $(BUILD)/signoff_$$revision.log; \
	    $(MAKE) --no-print-directory checks VARIANT=$$revision > $(BUILD)/checks_$$revision.log 2>&1; \
	    echo "checks exit $$?" >> $(BUILD)/checks_$$revision.log; \
	    $(MAKE) --no-print-directory report-paths VARIANT=$$revision > $(BUILD)/paths_$$revision.log 2>&1; \
	    echo "paths exit $$?" >> $(BUILD)/paths_$$revision.log; \
	    { echo "== $$revision"; grep -E '^(FAIL|OPEN|ERROR|SIGNOFF)|^signoff exit' $(BUILD)/signoff_$$revision.log; \
	      grep -E '^(RESULT|SLVT share|PASS|FAIL)|^checks exit' $(BUILD)/checks_$$revision.log; \
	      grep -E '^paths exit' $(BUILD)/paths_$$revision.log; } >> $(SIGNOFF_EXCERPT); \
	done
	$(MAKE) --no-print-directory eco-equivalence > $(BUILD)/eco_equivalence.log 2>&1; \
	    echo "equivalence exit $$?" >> $(BUILD)/eco_equivalence.log
	{ echo "== eco equivalence"; grep -E '^(EQUIVALENT|NOT|NO ANSWER)|^equivalence exit' $(BUILD)/eco_equivalence.log; } >> $(SIGNOFF_EXCERPT)
	for revision in $(METAL_REVISIONS); do \
	    $(MAKE) --no-print-directory check-$$revision > $(BUILD)/check_$$revision.log 2>&1; \
	    echo "metal check exit $$?" >> $(BUILD)/check_$$revision.log; \
	    { echo "== $$revision against its start"; grep -E '^(PASS|FAIL|RESULT)|^metal check exit' $(BUILD)/check_$$revision.log; } \
	        >> $(SIGNOFF_EXCERPT); \
	done
	cat $(SIGNOFF_EXCERPT)
	test $$(grep -c '^SIGNOFF PASS' $(SIGNOFF_EXCERPT)) -eq $(words $(REVISIONS))
	test $$(grep -cE '^(checks|paths) exit 0$$' $(SIGNOFF_EXCERPT)) -eq $$((2 * $(words $(REVISIONS))))
	grep -q '^equivalence exit 0$$' $(SIGNOFF_EXCERPT)
	test $$(grep -c '^metal check exit 0$$' $(SIGNOFF_EXCERPT)) -eq $(words $(METAL_REVISIONS))

# ------------------------------------------------------------------
# Worst paths and stream port paths
# ------------------------------------------------------------------

# Read with the extracted parasitics of the sign-off run that read this very
# layout. Each revision is timed at both stream budgets, and in shift for the clock
# gate enables.
VARIANT       ?= base
PATHS_DIR      = $(BUILD)/paths/$(VARIANT)
PATHS_LAYOUT   = $(CHECK_LAYOUT_$(VARIANT))/final.def
PATHS_SDC_330  = $(FUNC_SDC)
PATHS_SDC_417  = $(PROJECT_DIR)/eco/$(DESIGN)_eco_func.sdc
PATHS_RUN     ?= $(PROJECT_DIR)/$(call signoff-dir,$(VARIANT))
PATHS_SDC_SHIFT = $(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc
PATHS_JOBS     = SS:setup:330 $(if $(FLOW_KIND),,SS:setup:417) SS:setup:shift FF:hold:$(if $(filter eco%,$(VARIANT)),417,330)

.PHONY: report-paths
report-paths:
	rm -rf $(PATHS_DIR) && mkdir -p $(PATHS_DIR)
	$(PYTHON) $(PROJECT_DIR)/scripts/spef_source.py --root $(PROJECT_DIR) \
	    --run $(PATHS_RUN) --def $(PATHS_LAYOUT)
	for job in $(PATHS_JOBS); do \
	    corner=$${job%%:*}; rest=$${job#*:}; kind=$${rest%%:*}; budget=$${rest#*:}; \
	    sdc=$(PATHS_SDC_330); [ $$budget = 417 ] && sdc=$(PATHS_SDC_417); [ $$budget = shift ] && sdc=$(PATHS_SDC_SHIFT); \
	    PATHS_LEFS="$(LAYOUT_LEFS)" PATHS_LIBS="$$($(MAKE) -s --no-print-directory print-corner-libs CORNER=$$corner)" \
	    PATHS_DEF=$(PATHS_LAYOUT) PATHS_SDC=$$sdc PATHS_CORNER=$$corner PATHS_KIND=$$kind \
	    PATHS_SPEF=$(PATHS_RUN)/parasitics/$$corner.spef \
	    PATHS_RESULT=$(PATHS_DIR)/$${corner}_$${kind}_$$budget.txt \
	    $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/report_paths.tcl \
	        > $(PATHS_DIR)/$${corner}_$${kind}_$$budget.log 2>&1 || exit 1; \
	done
	cat $(PATHS_DIR)/*.txt

.PHONY: print-corner-libs
print-corner-libs:
	@echo $(call corner-libs,$(CORNER))

# ------------------------------------------------------------------
# Own checks of the layout
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/checks.mk

# ------------------------------------------------------------------
# Diagnosis of hold buffers, power, gating and hold margin
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/diagnosis.mk

# ------------------------------------------------------------------
# Status counter testbench
# ------------------------------------------------------------------

include $(PROJECT_DIR)/mk/counters.mk
include $(PROJECT_DIR)/mk/units.mk
