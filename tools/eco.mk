# REVISION B
# Synthesis of the patched RTL gives the netlist that the ECO is proved
# against. The ECO stages start from the base layout's routed database, with
# laypnr as above; the router's session holds every other net.
REV_B_PLACE := $(REV_B_DIR)/place
REV_B_ROUTE := $(REV_B_DIR)/route
ifndef REV_B_SYNTH

$(REV_B_DIR)/synth/synth.v: $(REV_B_DIR)/design.json FORCE
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(REV_B_DIR) RTL_FILES="$(REV_B_RTL_FILES)" REV_B_SYNTH=1

define eco_stage
$(call hashed,$(REV_B_PLACE)/$(1).sha,$(2) tools/stage.tcl flow/settings.tcl flow/$(1).tcl)
$(REV_B_PLACE)/$(3): $(REV_B_PLACE)/$(1).sha
	@echo "stage $(1)"
	@STAGE=$(1) BUILD_DIR=$(REV_B_DIR) BASE_DIR=$(BUILD_DIR) ECO_PATCH=eco/rev_b/patch.tcl \
	  $(LAYPNR) --no-guess $(4) -exit tools/stage.tcl > $(REV_B_PLACE)/$(1).log 2>&1 \
	  || { tail -30 $(REV_B_PLACE)/$(1).log; exit 1; }
	@grep -h "^ECO" $(REV_B_PLACE)/$(1).log | grep -v "^ECO spare\|^ECO .* <- " || true
endef

$(eval $(call eco_stage,eco_connect,$(PLACE_DIR)/6_final.odb eco/rev_b/patch.tcl,7_1_connected.def))
# The routing session reads no timing, which the global router reports (GRT-0300)
# though it only stops weighting critical nets; the router holds no step for
# the technology LEF's density rules on M5 (DRT-9890), which are the DRC deck's.
$(eval $(call eco_stage,eco_route,$(REV_B_PLACE)/7_1_connected.def,7_2_eco_routes.def,--allow GRT-0300$(comma)DRT-9890))

$(REV_B_ROUTE)/final.def: $(REV_B_PLACE)/7_2_eco_routes.def flow/eco_splice.py
	@mkdir -p $(@D)
	@$(PYTHON_EXE) flow/eco_splice.py $(REV_B_PLACE)/7_1_connected.def $< $(REV_B_PLACE)/eco_nets.txt $@

$(eval $(call eco_stage,eco_final,$(REV_B_ROUTE)/final.def,7_3_eco.odb))
$(REV_B_ROUTE)/final.v: $(REV_B_PLACE)/7_3_eco.odb

$(REV_B_ROUTE)/final.gds: $(REV_B_ROUTE)/final.def flow/gds.py
	@echo "stream revision B"
	@$(PYTHON_EXE) flow/gds.py $< $@ $(DESIGN) $(ASAP7)/KLayout/asap7.lyt $(GDS_LEFS) -- $(GDS_CELLS) > $(REV_B_ROUTE)/gds.log 2>&1 \
	  || { tail -20 $(REV_B_ROUTE)/gds.log; exit 1; }
	@grep "^GDS" $(REV_B_ROUTE)/gds.log

.PHONY: rev-b-synth eco eco-gds
rev-b-synth: $(REV_B_DIR)/synth/synth.v
eco: $(REV_B_PLACE)/7_3_eco.odb
eco-gds: $(REV_B_ROUTE)/final.gds

# EQUIVALENCE OF THE PATCHED LAYOUT
# The routed netlist of revision B against its RTL's reference, set up as for
# the base layout above.
REV_B_EQ := $(REV_B_DIR)/eqcheck
REV_B_EQ_REAL = $(realpath $(REV_B_DIR))/eqcheck
$(REV_B_EQ)/result.txt: $(REV_B_ROUTE)/final.v $(REV_B_DIR)/synth/synth.v tools/eqcheck.yaml tools/eqcheck_netlist.tcl
	@rm -rf $(REV_B_EQ) && mkdir -p $(REV_B_EQ)/in
	@cp $(REV_B_DIR)/synth/ref.v $(REV_B_DIR)/synth/ref.v.boxes $(REV_B_EQ)/in/
	@cp -r $(SYNTH_DIR)/stages $(REV_B_EQ)/in/stages
	@tclsh tools/eqcheck_netlist.tcl $(REV_B_ROUTE)/final.v $(REV_B_EQ)/in/net.v $(DESIGN) scan_out
	@sed -e 's|@LIBS@|[$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]|' tools/eqcheck.yaml > $(REV_B_EQ)/job.yaml
	@cd $(REV_B_EQ_REAL) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; echo $$? > exit_code
	@tail -5 $(REV_B_EQ)/eqcheck.log
	@test "$$(cat $(REV_B_EQ)/exit_code)" = 0 || { echo "eqcheck failed, exit $$(cat $(REV_B_EQ)/exit_code)"; exit 1; }
	@cp $(REV_B_EQ)/eqcheck.log $@

.PHONY: eco-equivalence
eco-equivalence: $(REV_B_EQ)/result.txt
endif
