DESIGN ?= marias_brg
BUILD_DIR ?= build/$(DESIGN)
PLACE_DIR ?= $(BUILD_DIR)/place
OPENROAD ?= openroad
CHECKS_DIR := $(BUILD_DIR)/checks

LAYOUT_DEF ?= $(BUILD_DIR)/route/final.def
CLOCK_PARASITICS ?= extract
GATE_REPORT ?= $(CHECKS_DIR)/gate_report.rst
# The run that the report names, and the commit it was built from.
RUN_NAME ?= $(notdir $(BUILD_DIR))
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
CHECK_RUN = BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_splash -exit

.PHONY: utilization utilization-bad vt-share vt-share-bad clock-targets clock-targets-bad gate-report layout-cases worst-paths worst-paths-bad

# $(call own_check,SCRIPT,SETTINGS,LOG,TAG) runs SCRIPT with the SETTINGS in
# its environment, shows the lines of its tag and keeps its exit status.
define own_check
@mkdir -p $(CHECKS_DIR); $(2) $(CHECK_RUN) $(1) > $(3) 2>&1; status=$$?; grep "^$(4)\|^CHECK" $(3); \
  grep -q "^CHECK RESULT" $(3) || { tail -5 $(3); echo "$(1) stopped before its result"; status=1; }; \
  exit $$status
endef

# $(call refused,SCRIPT,SETTINGS,LOG,TAG,REASON,CASE) passes only when the
# check refuses CASE for REASON, the text of its failing result.
define refused
@mkdir -p $(CHECKS_DIR); $(2) $(CHECK_RUN) $(1) > $(3) 2>&1; status=$$?; grep "^$(4)\|^CHECK" $(3); \
  if [ $$status = 0 ] || ! grep -q "^CHECK RESULT fail ($(5)" $(3); then \
    echo "$(1) did not refuse $(6) for $(5)"; exit 1; fi; \
  echo "$(1) refused $(6) as it should"
endef

# UTILIZATION
utilization:
	$(call own_check,checks/utilization.tcl,CHECK_DEF=$(LAYOUT_DEF),$(CHECKS_DIR)/utilization.log,UTILIZATION)

utilization-bad:
	$(call refused,checks/utilization.tcl,CHECK_DEF=tests/cases/over_utilized.def,$(CHECKS_DIR)/utilization_bad.log,UTILIZATION,utilization,tests/cases/over_utilized.def)
	$(call refused,checks/utilization.tcl,CHECK_DEF=tests/cases/under_utilized.def,$(CHECKS_DIR)/utilization_low.log,UTILIZATION,utilization,tests/cases/under_utilized.def)

# SLVT SHARE
vt-share:
	$(call own_check,checks/vt_share.tcl,CHECK_DEF=$(LAYOUT_DEF),$(CHECKS_DIR)/vt_share.log,SLVT)

vt-share-bad:
	$(call refused,checks/vt_share.tcl,CHECK_DEF=tests/cases/slvt_heavy.def,$(CHECKS_DIR)/vt_share_bad.log,SLVT,SLVT share,tests/cases/slvt_heavy.def)

# The two small cases come from one generator; the committed copies are its
# output.
layout-cases:
	@mkdir -p $(CHECKS_DIR)
	@BUILD_DIR=$(BUILD_DIR) $(OPENROAD) -no_splash -exit tests/cases/layout_cases.tcl > $(CHECKS_DIR)/layout_cases.log 2>&1 \
	  || { tail -5 $(CHECKS_DIR)/layout_cases.log; exit 1; }

# CLOCK TARGETS
# The slow corner extracts the routed layout and judges the limits, and the
# fast corner reads the same parasitics and reports its figures. Both run
# whatever the first found, so that the gate report has both corners.
CLOCK_SPEF := $(CHECKS_DIR)/clock_targets.spef
CLOCK_FAST_PARASITICS = $(if $(filter extract,$(CLOCK_PARASITICS)),$(CLOCK_SPEF),$(CLOCK_PARASITICS))

clock-targets:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/clock_targets_ss.log $(CHECKS_DIR)/clock_targets_ff.log
	-$(call own_check,checks/clock_targets.tcl,CHECK_DEF=$(LAYOUT_DEF) CLOCK_CORNER=ss CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF),$(CHECKS_DIR)/clock_targets_ss.log,CLOCK\|^GATE)
	-$(call own_check,checks/clock_targets.tcl,CHECK_DEF=$(LAYOUT_DEF) CLOCK_CORNER=ff CLOCK_PARASITICS=$(CLOCK_FAST_PARASITICS),$(CHECKS_DIR)/clock_targets_ff.log,CLOCK\|^GATE)
	@grep -q "^CHECK RESULT pass" $(CHECKS_DIR)/clock_targets_ss.log && grep -q "^CHECK RESULT pass" $(CHECKS_DIR)/clock_targets_ff.log

# Without a tree the clocks reach their sinks nanoseconds late. The placed
# layout has no wires to extract, so its parasitics are estimated.
clock-targets-bad:
	$(call refused,checks/clock_targets.tcl,CHECK_DEF=$(PLACE_DIR)/placed.def CLOCK_CORNER=ss CLOCK_PARASITICS=placement,$(CHECKS_DIR)/clock_targets_bad.log,CLOCK\|^GATE,insertion_clk_tl,the layout before the clock tree)

# GATE REPORT
# Made from the last clock target runs, which are repeated when they are
# missing or older than the layout.
gate-report:
	@if [ ! -f $(LAYOUT_DEF) ] || [ ! $(CHECKS_DIR)/clock_targets_ff.log -nt $(LAYOUT_DEF) ]; then $(MAKE) --no-print-directory clock-targets || true; fi
	@tclsh checks/gate_report.tcl $(LAYOUT_DEF) $(CHECKS_DIR)/clock_targets_ss.log $(CHECKS_DIR)/clock_targets_ff.log $(GATE_REPORT) $(RUN_NAME) $(RUN_COMMIT)

# WORST PATHS
# Setup at SS and hold at FF are timed again in two sessions side by side, two
# threads each, and the tables are made only when both agree with the sign-off.
SIGNOFF_RUN_DIR ?= build/signoff/$(DESIGN)
WORST_PATHS := $(CHECKS_DIR)/worst_paths
WORST_RUN = WORST_RUN_DIR=$(SIGNOFF_RUN_DIR) $(OPENROAD) -no_splash -threads 2 -exit flow/worst_paths.tcl

worst-paths:
	@mkdir -p $(CHECKS_DIR); rm -f $(WORST_PATHS).rst $(WORST_PATHS)_ss.tsv $(WORST_PATHS)_ff.tsv
	@WORST_CORNER=SS WORST_SIDE=setup WORST_TABLE=$(WORST_PATHS)_ss.tsv $(WORST_RUN) > $(WORST_PATHS)_ss.log 2>&1 & slow=$$!; \
	  WORST_CORNER=FF WORST_SIDE=hold WORST_TABLE=$(WORST_PATHS)_ff.tsv $(WORST_RUN) > $(WORST_PATHS)_ff.log 2>&1; status=$$?; \
	  wait $$slow || status=1; \
	  for log in $(WORST_PATHS)_ss.log $(WORST_PATHS)_ff.log; do grep "^WORST\|^CHECK" $$log; \
	    grep -q "^CHECK RESULT" $$log || { tail -5 $$log; echo "flow/worst_paths.tcl stopped before its result"; status=1; }; done; \
	  exit $$status
	@python3 flow/worst_paths.py $(SIGNOFF_RUN_DIR) $(WORST_PATHS)_ss.tsv $(WORST_PATHS)_ff.tsv $(WORST_PATHS).rst > $(WORST_PATHS)_table.log 2>&1; \
	  status=$$?; grep "^WORST\|^CHECK" $(WORST_PATHS)_table.log; exit $$status

# One path of the case has a slack that is not its required less its arrival
# time, and the fast corner has no hold report.
worst-paths-bad:
	$(call refused,flow/worst_paths.tcl,WORST_RUN_DIR=tests/cases/worst_paths_bad WORST_CORNER=SS WORST_SIDE=setup WORST_TABLE=$(CHECKS_DIR)/worst_paths_bad_ss.tsv,$(CHECKS_DIR)/worst_paths_bad_ss.log,WORST,sign-off slack,a setup report with a wrong slack)
	$(call refused,flow/worst_paths.tcl,WORST_RUN_DIR=tests/cases/worst_paths_bad WORST_CORNER=FF WORST_SIDE=hold WORST_TABLE=$(CHECKS_DIR)/worst_paths_bad_ff.tsv,$(CHECKS_DIR)/worst_paths_bad_ff.log,WORST,no hold.rpt,a run without its hold report)

# ECO PATHS
# The worst setup path at SS and hold path at FF through each net that the
# ECO routed, with its driver's slew and its load, from a sign-off run of the
# patched layout.
ECO_NETS ?= build/rev_b/place/eco_nets.txt
ECO_PATHS := $(CHECKS_DIR)/eco_paths
ECO_RUN = ECO_RUN_DIR=$(SIGNOFF_RUN_DIR) ECO_NETS=$(ECO_NETS) $(OPENROAD) -no_splash -threads 2 -exit flow/eco_paths.tcl

.PHONY: eco-paths
eco-paths:
	@mkdir -p $(CHECKS_DIR)
	@ECO_CORNER=SS ECO_TABLE=$(ECO_PATHS)_ss.tsv $(ECO_RUN) > $(ECO_PATHS)_ss.log 2>&1 & slow=$$!; \
	  ECO_CORNER=FF ECO_TABLE=$(ECO_PATHS)_ff.tsv $(ECO_RUN) > $(ECO_PATHS)_ff.log 2>&1; status=$$?; \
	  wait $$slow || status=1; \
	  for log in $(ECO_PATHS)_ss.log $(ECO_PATHS)_ff.log; do grep "^CHECK" $$log; \
	    grep -q "^CHECK RESULT" $$log || { tail -5 $$log; echo "flow/eco_paths.tcl stopped before its result"; status=1; }; done; \
	  exit $$status
