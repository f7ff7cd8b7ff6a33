# Own checks that run on the simulator (Poppy): the four-state check of the
# control outputs after reset, and its failing variant without reset.

POPPY ?= poppy
KIT_SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
XCHECK_DIR := build/xcheck
XCHECK_SOURCES = $(RTL_FILES) tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv checks/xcheck_tb.sv

.PHONY: xcheck xcheck-bad

xcheck:
	@mkdir -p $(XCHECK_DIR)
	@$(POPPY) sim --threads 4 -v $(KIT_SEQ_MODELS) $(XCHECK_SOURCES) --top xcheck_tb > $(XCHECK_DIR)/xcheck.log 2>&1; \
	  status=$$?; grep "^XCHECK" $(XCHECK_DIR)/xcheck.log; \
	  if [ $$status != 0 ] || ! grep -q "^XCHECK PASS" $(XCHECK_DIR)/xcheck.log; then tail -20 $(XCHECK_DIR)/xcheck.log; exit 1; fi

# Without reset every register stays unknown, so the check must fail.
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)
	@$(POPPY) sim --threads 4 -v $(KIT_SEQ_MODELS) $(XCHECK_SOURCES) --top xcheck_tb +no_reset > $(XCHECK_DIR)/xcheck_bad.log 2>&1; \
	  status=$$?; grep "^XCHECK" $(XCHECK_DIR)/xcheck_bad.log; \
	  if [ $$status = 0 ] || ! grep -q "^XCHECK FAIL" $(XCHECK_DIR)/xcheck_bad.log; then echo "the check did not refuse a design left without reset"; exit 1; fi; \
	  echo "the check refused a design left without reset, as it should"
