# ------------------------------------------------------------------
# picture.mk  Unit map pictures of the routed layouts
# ------------------------------------------------------------------

PICTURE_SCRIPT   := $(PROJECT_DIR)/scripts/layout_picture.py
PICTURE_BASE_DEF := $(BUILD)/layout/final.def
PICTURE_ECO_DEF  := $(BUILD)/eco/final.def
PICTURE_BASE     := $(PROJECT_DIR)/doc/$(DESIGN)_units.png
PICTURE_ECO      := $(BUILD)/$(DESIGN)_eco_units.png

.PHONY: readme-image

# The ECO picture is made only when its layout has been built.
readme-image: $(PICTURE_BASE) $(if $(wildcard $(PICTURE_ECO_DEF)),$(PICTURE_ECO))

$(PICTURE_BASE): $(PICTURE_BASE_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  base revision" --lef $(LAYOUT_LEFS) --out $@ $<

$(PICTURE_ECO): $(PICTURE_ECO_DEF) $(PICTURE_SCRIPT)
	$(PYTHON) $(PICTURE_SCRIPT) --title "$(DESIGN)  ECO revision" --lef $(LAYOUT_LEFS) --out $@ $<
