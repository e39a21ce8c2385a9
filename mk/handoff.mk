# ------------------------------------------------------------------
# handoff.mk  Hand-off views of each layout revision
# ------------------------------------------------------------------

HANDOFF_REVISIONS ?= base eco metal eco-metal 1300 256x64 tall 2lane
HANDOFF_DIR       := $(BUILD)/handoff
HANDOFF_WORK      := $(HANDOFF_DIR)/work
HANDOFF_SHIFT_SDC := $(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc
HANDOFF_CORNERS   := SS TT FF
HANDOFF_FILES     := $(addprefix $(DESIGN),.gds .lef .v $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
                       _SS.spef _FF.spef _func.sdc _shift.sdc) \
                     clock_insertion.txt

# Timer settings of the layout tool for the view sessions
HANDOFF_TIMER_TCL := $(PROJECT_DIR)/tools/handoff_timer.tcl

# Layout and functional constraints of each revision
base_LAYOUT   = $(LAYOUT_DIR)/final
base_FUNC_SDC = $(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc
eco_LAYOUT    = $(BUILD)/eco/final
eco_FUNC_SDC  = $(PROJECT_DIR)/eco/$(DESIGN)_eco_func.sdc
eco_RECORDS   = $(PROJECT_DIR)/eco/eco.tcl $(PROJECT_DIR)/tools/logs/eco_equivalence.log
metal_LAYOUT      = $(BUILD)/metal/final
metal_FUNC_SDC    = $(base_FUNC_SDC)
metal_RECORDS     = $(addprefix $(BUILD)/metal/,spare_use.txt splice_check.txt changed_nets.txt)
eco-metal_LAYOUT   = $(BUILD)/eco-metal/final
eco-metal_FUNC_SDC = $(eco_FUNC_SDC)
eco-metal_RECORDS  = $(addprefix $(BUILD)/eco-metal/,spare_use.txt splice_check.txt changed_nets.txt)
1300_LAYOUT        = $(BUILD)/vt_1300/final
1300_FUNC_SDC      = $(PROJECT_DIR)/constraints/$(DESIGN)_1300_func.sdc
256x64_LAYOUT      = $(BUILD)/layout_256x64/final
256x64_FUNC_SDC    = $(base_FUNC_SDC)
tall_LAYOUT        = $(BUILD)/layout_tall/final
tall_FUNC_SDC      = $(base_FUNC_SDC)
2lane_LAYOUT       = $(BUILD)/layout_2lane/final
2lane_FUNC_SDC     = $(base_FUNC_SDC)

.PHONY: handoff $(foreach rev,base eco metal eco-metal 1300 256x64 tall 2lane,handoff-$(rev) check-views-$(rev) check-views-bad-$(rev)) \
        check-views check-views-bad handoff-views-256x64 check-views-256x64-own check-views-bad-256x64-own

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# ------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------

# $(call handoff-corner,REV,CORNER,VIEWS): parasitics, the named views and the
# clock insertion rows of one corner, in a session of its own.
define handoff-corner
HANDOFF_DEF=$($(1)_LAYOUT).def HANDOFF_SDC=$($(1)_FUNC_SDC) HANDOFF_CORNER=$(2) HANDOFF_VIEWS="$(3)" \
HANDOFF_OUT=$(HANDOFF_DIR)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) HANDOFF_TIMER_TCL=$(HANDOFF_TIMER_TCL) \
HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$(call corner-libs,$(2))" \
HANDOFF_RC=$(PLATFORM_DIR)/setRC.tcl HANDOFF_RCX=$(PLATFORM_DIR)/rcx_patterns.rules \
$(LAYOUT_TOOL) -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }
endef

# $(call handoff-mode,REV,MODE,SDC): the constraints of one mode, complete with
# driving cells, on the slow corner's parasitics.
define handoff-mode
HANDOFF_DEF=$($(1)_LAYOUT).def HANDOFF_MODE=$(2) HANDOFF_MODE_SDC=$(3) \
HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(DESIGN)_SS.spef HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
HANDOFF_TIMER_TCL=$(HANDOFF_TIMER_TCL) HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_LIBS="$(call corner-libs,SS)" \
$(LAYOUT_TOOL) -threads $(NUM_CORES) -exit $(PROJECT_DIR)/flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$(2).log 2>&1 \
    || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$(2).log; exit 1; }
endef

# ------------------------------------------------------------------
# Views
# ------------------------------------------------------------------

# $(call handoff-views,REV): GDS, abstract, netlist, a timing model at each corner,
# SPEF at SS and FF, both modes' SDC and the clock insertion table. The TT SPEF
# stays in the work folder, where check-views finds it. The router's abstract
# obstructs each layer in use over the whole die, pins included, so its
# obstructions are opened around the pins afterwards.
define handoff-views
for file in $($(1)_LAYOUT).def $($(1)_LAYOUT).v $($(1)_LAYOUT).gds $($(1)_FUNC_SDC) $($(1)_RECORDS); do \
    test -f $$file || { echo "$(1): $$file is missing"; exit 1; }; done
rm -rf $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1)
cp $($(1)_LAYOUT).gds $(HANDOFF_DIR)/$(1)/$(DESIGN).gds
cp $($(1)_LAYOUT).v $(HANDOFF_DIR)/$(1)/$(DESIGN).v
$(if $($(1)_RECORDS),cp $($(1)_RECORDS) $(HANDOFF_DIR)/$(1)/)
$(call handoff-corner,$(1),SS,spef model lef)
$(call handoff-corner,$(1),TT,model)
$(call handoff-corner,$(1),FF,spef model)
$(call handoff-mode,$(1),func,$($(1)_FUNC_SDC))
$(call handoff-mode,$(1),shift,$(HANDOFF_SHIFT_SDC))
$(PYTHON) $(PROJECT_DIR)/scripts/abstract_obs.py --tech-lef $(firstword $(LAYOUT_LEFS)) $(HANDOFF_DIR)/$(1)/$(DESIGN).lef
for file in $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/insertion_$(corner).txt $(HANDOFF_WORK)/$(1)/reference_$(corner).txt); do \
    test -s $$file || { echo "$(1): $$file was not written"; exit 1; }; done
{ echo "Clock insertion of $(DESIGN) ($(1)) in func mode with propagated clocks, in ps. Arrivals are taken at the"; \
  echo "clock pins of the registers and SRAMs from an ideal edge at the clock port, with the OCV derates of"; \
  echo "the constraints. The port budgets count from the arrival at the reference register (ref_early for"; \
  echo "hold, ref_late for setup)."; \
  echo; \
  printf '%-9s %-6s %9s %6s %9s %7s %7s %10s %9s\n' clock corner registers SRAMs earliest mean latest ref_early ref_late; \
  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/insertion_$(corner).txt); \
  echo; \
  echo "Reference registers:"; \
  cat $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/reference_$(corner).txt); } > $(HANDOFF_DIR)/$(1)/clock_insertion.txt
for file in $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES)); do \
    test -s $$file || { echo "$(1): $$file was not written"; exit 1; }; done
if grep -l -a -E '(^|[^A-Za-z0-9_.])/(work|var/cache|opt)/' $(addprefix $(HANDOFF_DIR)/$(1)/,$(HANDOFF_FILES)); then \
    echo "$(1): the views above name files of the build machine"; exit 1; fi
cat $(HANDOFF_DIR)/$(1)/clock_insertion.txt
ls -l $(HANDOFF_DIR)/$(1)
endef

# The base layout is taken as it stands. Naming it as a prerequisite would rerun
# the whole flow whenever a fingerprint upstream has changed.
handoff-base:
	$(call handoff-views,base)

handoff-eco: $(BUILD)/eco/final.gds
	$(call handoff-views,eco)

handoff-metal: $(BUILD)/metal/final.gds
	$(call handoff-views,metal)

handoff-eco-metal: $(BUILD)/eco-metal/final.gds
	$(call handoff-views,eco-metal)

# The 1.3 GHz grade is taken as it stands, as the base is.
handoff-1300:
	$(call handoff-views,1300)

# The derivative is taken as it stands too. Its steps run in a make of their own,
# whose macro views are the derivative's.
handoff-256x64:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 handoff-views-256x64

handoff-views-256x64:
	$(call handoff-views,256x64)

# The tall derivative has the block's macros, so it needs no make of its own.
handoff-tall:
	$(call handoff-views,tall)

# The two-lane grade has the block's macros as well.
handoff-2lane:
	$(call handoff-views,2lane)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# $(call view-check,REV,EXTRA ARGUMENTS): the abstract, and the model of each corner
# against the block at that corner
view-check = $(PYTHON) $(PROJECT_DIR)/scripts/check_views.py --set $(HANDOFF_DIR)/$(1) --revision $(1) \
    --design $(DESIGN) --def $($(1)_LAYOUT).def --func-sdc $($(1)_FUNC_SDC) \
    --constraints $(PROJECT_DIR)/constraints --lefs $(LAYOUT_LEFS) \
    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(call corner-libs,$(corner))) --sram-libs $(SRAM_LIBS) \
    --parasitics $(HANDOFF_DIR)/$(1) $(HANDOFF_WORK)/$(1) \
    --work $(HANDOFF_WORK)/$(1)/check --threads $(NUM_CORES) $(2)

check-views: $(addprefix check-views-,$(HANDOFF_REVISIONS))
check-views-bad: $(addprefix check-views-bad-,$(HANDOFF_REVISIONS))

check-views-256x64:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 check-views-256x64-own

check-views-bad-256x64:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 check-views-bad-256x64-own

# $(call check-views-run,REV)
define check-views-run
mkdir -p $(HANDOFF_WORK)/$(1)
$(call view-check,$(1)) > $(HANDOFF_WORK)/$(1)/check_views.txt; status=$$?; \
    cat $(HANDOFF_WORK)/$(1)/check_views.txt; exit $$status
endef

# The check must refuse an abstract whose s_fwd_tvalid has moved to the opposite
# edge (east, or north on the tall derivative, whose streams enter from the south),
# an SS model that has lost the arcs from core_clk to m_wt_tvalid, an FF model whose
# hold arc of m_wt_tready is 20 ps earlier, and the SS model given as the TT one.
# m_wt_tready is a group of its own, so the moved arc decides the group's worst hold
# slack in every revision.
BAD_PIN_EDGE      = $(if $(filter tall,$(1)),north,east)
BAD_HOLD_SHIFT    := -20

# $(call check-views-bad-run,REV)
define check-views-bad-run
mkdir -p $(HANDOFF_WORK)/$(1)/bad
$(PYTHON) $(PROJECT_DIR)/scripts/check_views.py --move-pin s_fwd_tvalid $(call BAD_PIN_EDGE,$(1)) \
    $(HANDOFF_DIR)/$(1)/$(DESIGN).lef $(HANDOFF_WORK)/$(1)/bad/$(DESIGN).lef
if $(call view-check,$(1),--lef $(HANDOFF_WORK)/$(1)/bad/$(DESIGN).lef) > $(HANDOFF_WORK)/$(1)/bad/moved_pin.txt; then \
    cat $(HANDOFF_WORK)/$(1)/bad/moved_pin.txt; echo "the moved pin passed"; exit 1; fi
grep -E '^(FAIL abstract: s_fwd_tvalid|RESULT)' $(HANDOFF_WORK)/$(1)/bad/moved_pin.txt
grep -q '^FAIL abstract: s_fwd_tvalid is on the $(call BAD_PIN_EDGE,$(1)) edge' $(HANDOFF_WORK)/$(1)/bad/moved_pin.txt
$(PYTHON) $(PROJECT_DIR)/scripts/check_views.py --drop-arc m_wt_tvalid core_clk \
    $(HANDOFF_DIR)/$(1)/$(DESIGN)_SS.lib $(HANDOFF_WORK)/$(1)/bad/$(DESIGN)_SS.lib
if $(call view-check,$(1),--model SS $(HANDOFF_WORK)/$(1)/bad/$(DESIGN)_SS.lib) > $(HANDOFF_WORK)/$(1)/bad/dropped_arc.txt; then \
    cat $(HANDOFF_WORK)/$(1)/bad/dropped_arc.txt; echo "the model without an arc passed"; exit 1; fi
grep -E '^(m_wt_\* outputs|FAIL model|RESULT)' $(HANDOFF_WORK)/$(1)/bad/dropped_arc.txt
grep -q '^FAIL model SS: m_wt_\* outputs setup' $(HANDOFF_WORK)/$(1)/bad/dropped_arc.txt
$(PYTHON) $(PROJECT_DIR)/scripts/check_views.py --move-arc m_wt_tready core_clk hold_rising $(BAD_HOLD_SHIFT) \
    $(HANDOFF_DIR)/$(1)/$(DESIGN)_FF.lib $(HANDOFF_WORK)/$(1)/bad/$(DESIGN)_FF.lib
if $(call view-check,$(1),--model FF $(HANDOFF_WORK)/$(1)/bad/$(DESIGN)_FF.lib) > $(HANDOFF_WORK)/$(1)/bad/moved_hold.txt; then \
    cat $(HANDOFF_WORK)/$(1)/bad/moved_hold.txt; echo "the model with a moved hold arc passed"; exit 1; fi
grep -E '^(m_wt_tready|Worst|FAIL model|RESULT)' $(HANDOFF_WORK)/$(1)/bad/moved_hold.txt
grep -q '^FAIL model FF: m_wt_tready hold' $(HANDOFF_WORK)/$(1)/bad/moved_hold.txt
if $(call view-check,$(1),--model TT $(HANDOFF_DIR)/$(1)/$(DESIGN)_SS.lib) > $(HANDOFF_WORK)/$(1)/bad/wrong_corner.txt; then \
    cat $(HANDOFF_WORK)/$(1)/bad/wrong_corner.txt; echo "the SS model passed as the TT one"; exit 1; fi
grep -E '^(FAIL model|RESULT)' $(HANDOFF_WORK)/$(1)/bad/wrong_corner.txt
grep -q '^FAIL model TT: .* setup' $(HANDOFF_WORK)/$(1)/bad/wrong_corner.txt
endef

check-views-base check-views-eco check-views-metal check-views-eco-metal check-views-1300 check-views-tall check-views-2lane: check-views-%:
	$(call check-views-run,$*)

check-views-bad-base check-views-bad-eco check-views-bad-metal check-views-bad-eco-metal check-views-bad-1300 check-views-bad-tall check-views-bad-2lane: check-views-bad-%:
	$(call check-views-bad-run,$*)

check-views-256x64-own:
	$(call check-views-run,256x64)

check-views-bad-256x64-own:
	$(call check-views-bad-run,256x64)
