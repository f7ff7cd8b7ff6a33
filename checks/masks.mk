DESIGN ?= marias_brg
BUILD_DIR ?= build/$(DESIGN)
PYTHON_EXE ?= python3

MASK_OLD ?= build/marias_brg/route/final.gds
MASK_NEW ?= build/rev_b/route/final.gds
MASK_TOP ?= $(DESIGN)
MASK_DIR ?= build/rev_b
MASK_CASES := $(BUILD_DIR)/checks/mask_cases
MASK_DIFF = $(PYTHON_EXE) checks/mask_diff.py

.PHONY: mask-diff mask-diff-cases

# MASK DIFFERENCE
# Every layer with changed shapes between the two layouts, and a failing
# result when a base layer is among them.
mask-diff:
	@mkdir -p $(MASK_DIR)
	@$(MASK_DIFF) $(MASK_OLD) $(MASK_NEW) $(MASK_TOP) --table $(MASK_DIR)/masks.rst > $(MASK_DIR)/masks.txt 2>&1; status=$$?; \
	  cat $(MASK_DIR)/masks.txt; \
	  grep -q "^MASK RESULT" $(MASK_DIR)/masks.txt || { echo "checks/mask_diff.py stopped before its result"; status=1; }; \
	  exit $$status

# BAD INPUTS
# $(call mask_case,NAME,OLD,NEW,TOP,STATUS,LINE) passes when the script ends
# with STATUS on the two files and prints LINE.
define mask_case
@$(MASK_DIFF) $(2) $(3) $(4) > $(MASK_CASES)/$(1).log 2>&1; status=$$?; \
  if [ $$status != $(5) ] || ! grep -q "$(6)" $(MASK_CASES)/$(1).log; then \
    cat $(MASK_CASES)/$(1).log; echo "mask case $(1) ended with $$status, expected $(5) and a line $(6)"; exit 1; fi; \
  echo "mask case $(1): $$(grep -m 1 "$(6)" $(MASK_CASES)/$(1).log)"
endef

# The cases are made from the kit's cells at every run. A wire made longer
# must pass with M2 alone, a cell moved by one site must fail on base layers,
# and a layer that the kit lacks, a missing top cell or a missing file stop
# the script.
MASK_BASE_FAIL := ^MASK RESULT fail (base layers changed:
mask-diff-cases:
	@mkdir -p $(MASK_CASES)
	@$(PYTHON_EXE) tests/cases/mask_cases.py $(MASK_CASES) > $(MASK_CASES).log 2>&1 || { cat $(MASK_CASES).log; exit 1; }
	$(call mask_case,same,$(MASK_CASES)/base.gds,$(MASK_CASES)/base.gds,mask_case,0,^MASKS changed: none$$)
	$(call mask_case,metal_only,$(MASK_CASES)/base.gds,$(MASK_CASES)/metal_only.gds,mask_case,0,^MASKS changed: M2$$)
	$(call mask_case,moved_cell,$(MASK_CASES)/base.gds,$(MASK_CASES)/moved_cell.gds,mask_case,1,$(MASK_BASE_FAIL))
	$(call mask_case,unknown_layer,$(MASK_CASES)/base.gds,$(MASK_CASES)/unknown_layer.gds,mask_case,2,^MASK ERROR .* unknown to the kit: 5/0)
	$(call mask_case,no_top,$(MASK_CASES)/base.gds,$(MASK_CASES)/metal_only.gds,no_such_cell,2,^MASK ERROR no cell no_such_cell)
	$(call mask_case,no_file,$(MASK_CASES)/base.gds,$(MASK_CASES)/missing.gds,mask_case,2,^MASK ERROR no file)
