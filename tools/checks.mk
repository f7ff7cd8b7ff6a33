# Own checks that run on the simulator (Poppy): the four-state check of the
# control outputs after reset, the scan shift through every chain of the
# gate-level netlist, and their failing variants.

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

# Scan shift through every chain of the gate-level netlist, the routed one
# unless SCAN_NETLIST names another, with the kit's cell models written for
# it by checks/scan_cells.tcl. The failing variant runs it on two broken
# copies: chain 7 cut in the middle, and two neighbours on chain 12 with
# their scan inputs swapped, which drops one flop from the chain.
SCAN_NETLIST ?= $(ROUTE_DIR)/final.v
SCAN_DIR := build/scan
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram7_64x256.sv

# $(call scan_shift,NETLIST,NAME): log in $(SCAN_DIR)/NAME.log, exit status in $$status
define scan_shift
tclsh checks/scan_cells.tcl $(1) $(KIT_CELL_MODELS) $(SCAN_DIR)/$(2)_cells.v $(SCAN_DIR)/$(2).f > $(SCAN_DIR)/$(2).log 2>&1 && \
  $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -v $(SCAN_DIR)/$(2)_cells.v $(addprefix -v ,$(SCAN_MODELS)) \
    $(1) checks/scan_shift_tb.sv -f $(SCAN_DIR)/$(2).f --top scan_shift_tb >> $(SCAN_DIR)/$(2).log 2>&1; \
  status=$$?
endef

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "SCAN RESULT fail: no netlist $(SCAN_NETLIST)"; exit 1; }
	@$(call scan_shift,$(SCAN_NETLIST),scan_shift); \
	  grep "^SCAN" $(SCAN_DIR)/scan_shift.log; \
	  if [ $$status != 0 ] || ! grep -q "^SCAN RESULT pass" $(SCAN_DIR)/scan_shift.log; then tail -20 $(SCAN_DIR)/scan_shift.log; exit 1; fi

scan-shift-bad:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "no netlist $(SCAN_NETLIST)"; exit 1; }
	@tclsh checks/scan_break.tcl $(SCAN_NETLIST) $(SCAN_DIR)/cut.v tie 7
	@$(call scan_shift,$(SCAN_DIR)/cut.v,scan_shift_cut); \
	  grep -E "^SCAN (chain 7: [0-9]+ flops|flops|RESULT)" $(SCAN_DIR)/scan_shift_cut.log; \
	  if [ $$status = 0 ] || ! grep -q "^SCAN RESULT fail" $(SCAN_DIR)/scan_shift_cut.log \
	    || ! grep -qE "^SCAN chain 7: [0-9]+ flops, .*fail" $(SCAN_DIR)/scan_shift_cut.log; then \
	    echo "the check did not refuse chain 7 cut in the middle"; exit 1; fi
	@tclsh checks/scan_break.tcl $(SCAN_NETLIST) $(SCAN_DIR)/swapped.v swap 12
	@$(call scan_shift,$(SCAN_DIR)/swapped.v,scan_shift_swapped); \
	  grep -E "^SCAN (chain 12: [0-9]+ flops|flops|RESULT)" $(SCAN_DIR)/scan_shift_swapped.log; \
	  if [ $$status = 0 ] || ! grep -q "^SCAN RESULT fail" $(SCAN_DIR)/scan_shift_swapped.log \
	    || ! grep -qE "^SCAN flops on chains: .*fail" $(SCAN_DIR)/scan_shift_swapped.log; then \
	    echo "the check did not refuse a flop dropped from chain 12"; exit 1; fi
	@echo "the check refused both broken copies, as it should"
