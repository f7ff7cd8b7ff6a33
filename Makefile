# Marias-BRG block: RTL to placed database, checks and sign-off.
# The tool commands live in tools/ (see tools/README.rst).

DESIGN := marias_brg
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/views.mk
include tools/checks.mk
-include checks/layout.mk

.PHONY: help bench mutants coverage model xcheck xcheck-bad ci signoff

help:
	@echo "make bench       testbench runs on the RTL (signoff function checks)"
	@echo "make mutants     testbench against the mutant draw"
	@echo "make model       Murphi models of the tag and ring protocol (outside CI)"
	@echo "make synth       synthesis at the slow corner"
	@echo "make place       floorplan, grid, scan swap and placement"
	@echo "make route       clock tree, repair, global and detailed routing, fill"
	@echo "make gds         the routed layout streamed to GDS"
	@echo "make equivalence equivalence of the placed netlist with the RTL"
	@echo "make scan-shift  shift through every scan chain of the routed netlist"
	@echo "make xcheck      four-state check of the control outputs after reset"
	@echo "make ci          everything that CI runs"
	@echo "make views       hand-off views of the routed block: GDS, netlists, LEF, SPEF, SDC, Liberty"
	@echo "make placement-image  the placement picture of doc/floorplan.rst"
	@echo "make signoff     the layout, the own checks and the whole sign-off run"

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_OUT)/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(SIGNOFF_OUT)/coverage

model:
	bash model/run.sh

# CI
ci:
	bash .ci/steps.sh

# SIGN-OFF
# The layout is built from rtl/, the own checks run on it, and the sign-off
# run follows whatever they found; a failed own check is reported again at the
# end. Eight cores let the two hours of timing audits run beside the layout
# checks.
OWN_CHECKS := equivalence check-floorplan xcheck scan-shift utilization vt-share clock-targets gate-report
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, after a
# change that moves them.
SIGNOFF_FLAGS ?=
signoff:
	@$(MAKE) --no-print-directory route gds
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(DESIGN); status=$$?; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; fi; \
	  test $$status = 0 && test -z "$$failed"
