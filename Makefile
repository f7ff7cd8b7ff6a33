# Marias-BRG block: RTL to placed database, checks and sign-off.
# The tool commands live in tools/ (see tools/README.rst).

DESIGN := marias_brg
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := build/signoff

.DEFAULT_GOAL := help

include tools/flow.mk
include tools/checks.mk

.PHONY: help bench mutants coverage model xcheck xcheck-bad ci signoff

help:
	@echo "make bench       testbench runs on the RTL (signoff function checks)"
	@echo "make mutants     testbench against the mutant draw"
	@echo "make model       Murphi models of the tag and ring protocol (outside CI)"
	@echo "make synth       synthesis at the slow corner"
	@echo "make place       floorplan, grid, scan swap and placement"
	@echo "make equivalence equivalence of the placed netlist with the RTL"
	@echo "make xcheck      four-state check of the control outputs after reset"
	@echo "make ci          everything that CI runs"
	@echo "make signoff     every level rebuilt and the whole sign-off run"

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
signoff: place equivalence check-floorplan xcheck
	signoff run $(SIGNOFF_CONFIG)
