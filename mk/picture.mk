# ------------------------------------------------------------------
# picture.mk  Unit map and net pictures of the routed layouts
# ------------------------------------------------------------------

PICTURE_SCRIPT     := $(PROJECT_DIR)/scripts/layout_picture.py
PICTURE_BASE_DEF   := $(BUILD)/layout/final.def
PICTURE_ECO_DEF    := $(BUILD)/eco/final.def
PICTURE_BASE       := $(PROJECT_DIR)/doc/$(DESIGN)_units.png
PICTURE_ECO        := $(BUILD)/$(DESIGN)_eco_units.png
PICTURE_METAL_DEF  := $(BUILD)/metal/final.def
PICTURE_METAL_NETS := $(BUILD)/metal/changed_nets.txt
PICTURE_METAL      := $(PROJECT_DIR)/doc/$(DESIGN)_metal_nets.png
PICTURE_GRADE_DEF  := $(BUILD)/vt_1300/final.def
PICTURE_GRADE      := $(PROJECT_DIR)/doc/$(DESIGN)_1300_units.png
PICTURE_DERIVATIVE_DEF := $(BUILD)/layout_256x64/final.def
PICTURE_DERIVATIVE     := $(PROJECT_DIR)/doc/$(DESIGN)_256x64_units.png
PICTURE_TALL_DEF       := $(BUILD)/layout_tall/final.def
PICTURE_TALL           := $(PROJECT_DIR)/doc/$(DESIGN)_tall_units.png
PICTURE_2LANE_DEF      := $(BUILD)/layout_2lane/final.def
PICTURE_2LANE          := $(PROJECT_DIR)/doc/$(DESIGN)_2lane_units.png

.PHONY: readme-image metal-image grade-image derivative-image tall-image 2lane-image

# ------------------------------------------------------------------
# Unit maps
# ------------------------------------------------------------------

# The ECO picture is made only when its layout has been built.
readme-image: $(PICTURE_BASE) $(if $(wildcard $(PICTURE_ECO_DEF)),$(PICTURE_ECO))

$(PICTURE_BASE): $(PICTURE_BASE_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  base revision" --lef $(LAYOUT_LEFS) --out $@ $<

$(PICTURE_ECO): $(PICTURE_ECO_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  ECO revision" --lef $(LAYOUT_LEFS) --out $@ $<

# The grade's picture never starts its layout, so a missing DEF stops make here.
grade-image: $(PICTURE_GRADE)

$(PICTURE_GRADE): $(PICTURE_GRADE_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  1.3 GHz grade" --lef $(LAYOUT_LEFS) --out $@ $<

# The derivative's picture takes its own macro views, in a make of its own.
derivative-image:
	$(MAKE) --no-print-directory DERIVATIVE=256x64 $(PICTURE_DERIVATIVE)

$(PICTURE_DERIVATIVE): $(PICTURE_DERIVATIVE_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  256x64 derivative" --lef $(LAYOUT_LEFS) --out $@ $<

tall-image: $(PICTURE_TALL)

$(PICTURE_TALL): $(PICTURE_TALL_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  tall derivative" --lef $(LAYOUT_LEFS) --out $@ $<

2lane-image: $(PICTURE_2LANE)

$(PICTURE_2LANE): $(PICTURE_2LANE_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  two-lane grade" --lef $(LAYOUT_LEFS) --out $@ $<

# ------------------------------------------------------------------
# Changed nets of revision metal
# ------------------------------------------------------------------

metal-image: $(PICTURE_METAL)

$(PICTURE_METAL): $(PICTURE_METAL_DEF) $(PICTURE_METAL_NETS) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  metal revision, changed nets" --lef $(LAYOUT_LEFS) \
	    --nets $(PICTURE_METAL_NETS) --out $@ $(PICTURE_METAL_DEF)

# The picture never starts the metal stage, so a missing input stops make
# here.
$(PICTURE_METAL_DEF) $(PICTURE_METAL_NETS):
	$(error $@ is missing, make metal writes it)
