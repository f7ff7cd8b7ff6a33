# HAND-OFF VIEWS
# Every view is written by laypnr from the routed database into $(VIEWS_DIR)
# and is never committed. Each timing model has a session of its own, and is
# then compared with the block port by port in the same constraints.
VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_DB ?= $(PLACE_DIR)/6_final.odb
VIEWS_GDS ?= $(ROUTE_DIR)/final.gds
VIEWS_MODES := func shift
VIEWS_CORNERS := ss tt ff
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
VIEWS_MODELS := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(DESIGN)_$(mode)_$(corner)))
VIEWS_LIBS := $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/$(model).lib)
VIEWS_COMPARISONS := $(foreach model,$(VIEWS_MODELS),$(VIEWS_DIR)/work/$(model)_summary.txt)

# $(call view,SCRIPT,LOG,SETTINGS) runs flow/views/SCRIPT.tcl and keeps its
# log in $(VIEWS_DIR)/work/LOG.log.
define view
@mkdir -p $(VIEWS_DIR)/work
@echo "views $(2)"
@$(3) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) $(LAYPNR) -exit flow/views/$(1).tcl > $(VIEWS_DIR)/work/$(2).log 2>&1 \
  || { tail -20 $(VIEWS_DIR)/work/$(2).log; exit 1; }
endef

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	@cp $< $@

$(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_lvs.v &: $(VIEWS_DB) flow/views/netlist.tcl flow/settings.tcl
	$(call view,netlist,netlist)

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DB) flow/views/abstract.tcl flow/settings.tcl
	$(call view,abstract,abstract)

$(VIEWS_SPEF) &: $(VIEWS_DB) flow/views/parasitics.tcl flow/settings.tcl
	$(call view,parasitics,parasitics)

$(VIEWS_DIR)/$(DESIGN)_%.sdc: constraints/%.sdc $(VIEWS_SPEF) $(VIEWS_DB) flow/views/constraints.tcl flow/views/corners.tcl flow/settings.tcl
	$(call view,constraints,constraints_$*,VIEWS_MODE=$*)

# $(call model,MODE,CORNER)
define model
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(VIEWS_DIR)/$(DESIGN)_$(1).sdc $(VIEWS_DIR)/$(DESIGN)_$(2).spef flow/views/model.tcl flow/views/corners.tcl
	$$(call view,model,model_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))

$(VIEWS_DIR)/work/$(DESIGN)_$(1)_$(2)_summary.txt: $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib $(VIEWS_DIR)/$(DESIGN).v flow/views/model_compare.tcl
	$$(call view,model_compare,model_compare_$(1)_$(2),VIEWS_MODE=$(1) VIEWS_CORNER=$(2))
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call model,$(mode),$(corner)))))

# The comparison of every model with the block
$(VIEWS_DIR)/model_compare.txt: $(VIEWS_COMPARISONS)
	@cat $(VIEWS_COMPARISONS:_summary.txt=_clocks.txt) $^ > $@.new && mv $@.new $@

.PHONY: views
views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_SDC) $(VIEWS_LIBS) $(VIEWS_DIR)/model_compare.txt
	@grep "^MODEL" $(VIEWS_DIR)/model_compare.txt
	@ls $(VIEWS_DIR)

# PLACEMENT PICTURE
# Drawn by KLayout from the placed DEF at full size, which stays small once
# reduced to 32 colours.
PLACEMENT_LEFS := $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_64x256.lef
doc/floorplan_placement.png: $(PLACE_DIR)/placed.def flow/placement_image.py flow/settings.tcl
	@$(PYTHON_EXE) flow/placement_image.py $< $(PLACE_DIR)/placement_full.png \
	  $$(sed -n 's/^set core_margin \([0-9.]*\).*/\1/p' flow/settings.tcl) \
	  $$(sed -n 's/^set band_height \([0-9.]*\).*/\1/p' flow/settings.tcl) \
	  $(PLACEMENT_LEFS) > $(PLACE_DIR)/placement_image.log 2>&1 || { tail -20 $(PLACE_DIR)/placement_image.log; exit 1; }
	@grep "^IMAGE" $(PLACE_DIR)/placement_image.log
	@convert $(PLACE_DIR)/placement_full.png -colors 32 $@

.PHONY: placement-image
placement-image: doc/floorplan_placement.png
