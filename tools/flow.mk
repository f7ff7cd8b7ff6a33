DESIGN ?= marias_brg
BUILD_DIR ?= build/$(DESIGN)
SYNTH_DIR := $(BUILD_DIR)/synth
PLACE_DIR := $(BUILD_DIR)/place
ROUTE_DIR := $(BUILD_DIR)/route
EQ_DIR := $(BUILD_DIR)/eqcheck
RTL_FILES ?= rtl/brg_pkg.sv $(filter-out rtl/brg_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export BUILD_DIR

GATESYN ?= gatesyn
LAYPNR ?= laypnr
OPENROAD ?= openroad
PYTHON_EXE ?= python3
EQCHECK ?= eqcheck

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeram7_64x256.lib

.PHONY: FORCE
FORCE:

comma := ,
space := $(subst x,,x x)

# Each stage is redone only when the content of its inputs changes, not their
# dates: $(call hashed,STAMP,FILES) rewrites STAMP only when a hash differs.
define hashed
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# A layout stage: laypnr runs flow/STAGE.tcl through tools/stage.tcl, which
# names the checks that end the stage and stops at any constraint or object
# that matches nothing.
define stage
$(call hashed,$(PLACE_DIR)/$(1).sha,$(2) tools/stage.tcl flow/settings.tcl flow/$(1).tcl)
$(PLACE_DIR)/$(3): $(PLACE_DIR)/$(1).sha
	@echo "stage $(1)"
	@STAGE=$(1) $(LAYPNR) --no-guess -exit tools/stage.tcl > $(PLACE_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(PLACE_DIR)/$(1).log; exit 1; }
	@grep -h "^FLOORPLAN\|^SPARE\|^PORTS\|^MACRO\|^TAPS\|^GATE\|^SCAN\|^REPORT\|^The run ends" $(PLACE_DIR)/$(1).log || true
endef

# SYNTHESIS
$(eval $(call hashed,$(SYNTH_DIR)/inputs.sha,$(RTL_FILES) tools/synth.tcl constraints/func.sdc flow/synth_counts.tcl))
$(SYNTH_DIR)/synth.v: $(SYNTH_DIR)/inputs.sha
	@echo "synthesis"
	@$(GATESYN) tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@$(GATESYN) ref --top $(DESIGN) $(foreach lib,$(SS_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(SYNTH_DIR)/ref.findings -o $(SYNTH_DIR)/ref.v $(RTL_FILES) > $(SYNTH_DIR)/ref.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/ref.log; exit 1; }
	@tclsh flow/synth_counts.tcl $(SYNTH_DIR)/synth.v > $(SYNTH_DIR)/counts.txt
	@cat $(SYNTH_DIR)/counts.txt

# LAYOUT STAGES
$(eval $(call stage,floorplan,$(SYNTH_DIR)/synth.v constraints/func.sdc,2_1_floorplan.odb))
$(eval $(call stage,macros,$(PLACE_DIR)/2_1_floorplan.odb,2_2_macros.odb))
$(eval $(call stage,pins,$(PLACE_DIR)/2_2_macros.odb,2_3_pins.odb))
$(eval $(call stage,taps,$(PLACE_DIR)/2_3_pins.odb,2_4_taps.odb))
$(eval $(call stage,gates,$(PLACE_DIR)/2_4_taps.odb,2_5_gates.odb))
$(eval $(call stage,pdn,$(PLACE_DIR)/2_5_gates.odb,2_6_pdn.odb))
$(eval $(call stage,scan_swap,$(PLACE_DIR)/2_6_pdn.odb,2_7_scan.odb))
$(eval $(call stage,global_place,$(PLACE_DIR)/2_7_scan.odb constraints/func.sdc,3_1_global.odb))
$(eval $(call stage,spares,$(PLACE_DIR)/3_1_global.odb,3_1_spares.odb))
$(eval $(call stage,scan_stitch,$(PLACE_DIR)/3_1_spares.odb,3_2_stitched.odb))
$(eval $(call stage,detail_place,$(PLACE_DIR)/3_2_stitched.odb constraints/func.sdc,3_3_placed.odb))
$(eval $(call stage,report_place,$(PLACE_DIR)/3_3_placed.odb constraints/func.sdc flow/report.tcl,report_place.txt))
$(eval $(call stage,clock_tree,$(PLACE_DIR)/3_3_placed.odb constraints/func.sdc flow/hold_chains.tcl,4_1_cts.odb))
$(eval $(call stage,cts_repair,$(PLACE_DIR)/4_1_cts.odb constraints/func.sdc flow/scan_ends.tcl tools/hooks/timing_aim.tcl,4_2_repaired.odb))
$(eval $(call stage,report_cts,$(PLACE_DIR)/4_2_repaired.odb constraints/func.sdc flow/report.tcl,report_cts.txt))
$(eval $(call stage,global_route,$(PLACE_DIR)/4_2_repaired.odb constraints/func.sdc tools/hooks/timing_aim.tcl,5_1_grt.odb))
$(eval $(call stage,detail_route,$(PLACE_DIR)/5_1_grt.odb constraints/func.sdc tools/hooks/timing_aim.tcl,5_2_route.odb))
$(eval $(call stage,route_repair,$(PLACE_DIR)/5_2_route.odb constraints/func.sdc tools/hooks/timing_aim.tcl tools/hooks/routed_repair.tcl,5_3_repaired.odb))
$(eval $(call stage,port_buffers,$(PLACE_DIR)/5_3_repaired.odb constraints/func.sdc,5_4_ports.odb))
$(eval $(call stage,final,$(PLACE_DIR)/5_4_ports.odb,6_final.odb))

$(PLACE_DIR)/placed.def $(PLACE_DIR)/placed.v: $(PLACE_DIR)/3_3_placed.odb
$(ROUTE_DIR)/final.def $(ROUTE_DIR)/final.v: $(PLACE_DIR)/6_final.odb

# GDS
# KLayout streams the DEF with the kit's cell layouts; the SRAM macros have
# none in the kit.
ASAP7 := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x128.lef $(ASAP7)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,L R SL,$(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(ROUTE_DIR)/final.gds: $(ROUTE_DIR)/final.def flow/gds.py
	@echo "stream"
	@$(PYTHON_EXE) flow/gds.py $< $@ $(DESIGN) $(ASAP7)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) > $(ROUTE_DIR)/gds.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/gds.log; exit 1; }
	@grep "^GDS" $(ROUTE_DIR)/gds.log

# PICTURE
# The full-size picture is several hundred kB; the committed one is scaled
# and reduced to 32 colours.
LAYOUT_IMAGE_DEF ?= $(ROUTE_DIR)/final.def
doc/layout.png: $(LAYOUT_IMAGE_DEF) flow/layout_image.tcl
	@IMAGE_DEF=$< IMAGE=$(PLACE_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/layout_image.tcl \
	  > $(PLACE_DIR)/layout_image.log 2>&1 || { tail -20 $(PLACE_DIR)/layout_image.log; exit 1; }
	@convert $(PLACE_DIR)/layout_full.png -resize 60% -colors 32 $@

# EQUIVALENCE
# eqcheck refuses paths through links, so it runs in the real folder with its
# inputs one folder below. The netlist's copy loses scan_out, as the
# reference does, because stitched chains drive it and the RTL ties it low.
EQ_REAL = $(realpath $(BUILD_DIR))/eqcheck
$(EQ_DIR)/result.txt: $(PLACE_DIR)/placed.v $(SYNTH_DIR)/synth.v tools/eqcheck.yaml tools/eqcheck_netlist.tcl
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@cp $(SYNTH_DIR)/ref.v $(SYNTH_DIR)/ref.v.boxes $(EQ_DIR)/in/
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@tclsh tools/eqcheck_netlist.tcl $(PLACE_DIR)/placed.v $(EQ_DIR)/in/net.v $(DESIGN) scan_out
	@sed -e 's|@LIBS@|[$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]|' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	@cd $(EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code
	@tail -5 $(EQ_DIR)/eqcheck.log
	@test "$$(cat $(EQ_DIR)/exit_code)" = 0 || { echo "eqcheck failed, exit $$(cat $(EQ_DIR)/exit_code)"; exit 1; }
	@cp $(EQ_DIR)/eqcheck.log $@

# TARGETS
.PHONY: synth floorplan place place-report cts cts-report route gds layout-image eqcheck equivalence check-floorplan check-floorplan-bad signoff-early ci-flow

synth: $(SYNTH_DIR)/synth.v
floorplan: $(PLACE_DIR)/2_7_scan.odb
place: $(PLACE_DIR)/3_3_placed.odb
place-report: $(PLACE_DIR)/report_place.txt
	@cat $<
cts: $(PLACE_DIR)/4_2_repaired.odb
route: $(PLACE_DIR)/6_final.odb
gds: $(ROUTE_DIR)/final.gds
cts-report: $(PLACE_DIR)/report_cts.txt
	@cat $<
layout-image: doc/layout.png
eqcheck: $(EQ_DIR)/result.txt
equivalence: eqcheck

check-floorplan: $(PLACE_DIR)/placed.def
	@CHECK_DEF=$(PLACE_DIR)/placed.def $(OPENROAD) -exit flow/check_floorplan.tcl > $(PLACE_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep "^CHECK" $(PLACE_DIR)/check_floorplan.log; exit $$status

# The checker must refuse a layout whose macros, pins and corridor break the plan.
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)
	@CHECK_DEF=tests/cases/bad_floorplan.def $(OPENROAD) -exit flow/check_floorplan.tcl > $(BUILD_DIR)/check_floorplan_bad.log 2>&1; \
	  status=$$?; grep "^CHECK" $(BUILD_DIR)/check_floorplan_bad.log; \
	  if [ $$status = 0 ] || ! grep -q "^CHECK RESULT fail" $(BUILD_DIR)/check_floorplan_bad.log; then \
	    echo "checker did not refuse tests/cases/bad_floorplan.def"; exit 1; fi; \
	  echo "checker refused tests/cases/bad_floorplan.def as it should"

signoff-early: $(PLACE_DIR)/placed.def
	signoff run signoff/$(DESIGN).toml --early $(PLACE_DIR)/placed.def

ci-flow: synth place eqcheck check-floorplan check-floorplan-bad
