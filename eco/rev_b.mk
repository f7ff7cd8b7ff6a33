# REVISION B SOURCES
# Revision A, the design of release 1.1, stays in rtl/ and tb/. Revision B is
# a copy of them and of the design description with the patches in
# eco/rev_b/ applied, and its description names that copy.
REV_B_DIR := build/rev_b
REV_B_SRC := $(REV_B_DIR)/src
REV_B_PATCHES := $(sort $(wildcard eco/rev_b/*.patch))
REV_B_RTL_FILES = $(REV_B_SRC)/rtl/brg_pkg.sv $(filter-out $(REV_B_SRC)/rtl/brg_pkg.sv,$(sort $(wildcard $(REV_B_SRC)/rtl/*.sv)))

.PHONY: rev-b-sources

$(eval $(call hashed,$(REV_B_DIR)/sources.sha,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv checks/*.sv)) design.json $(REV_B_PATCHES)))
$(REV_B_DIR)/design.json: $(REV_B_DIR)/sources.sha
	@rm -rf $(REV_B_SRC) && mkdir -p $(REV_B_SRC)
	@cp -r rtl tb checks design.json $(REV_B_SRC)/
	@for patch in $(REV_B_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -p1 -d $(REV_B_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@sed -e 's|"rtl/|"$(REV_B_SRC)/rtl/|; s|"tb/|"$(REV_B_SRC)/tb/|' $(REV_B_SRC)/design.json > $@
	@echo "revision B sources in $(REV_B_SRC)"

rev-b-sources: $(REV_B_DIR)/design.json

# Four-state check of revision B's RTL.
.PHONY: eco-xcheck
eco-xcheck: $(REV_B_DIR)/design.json
	@$(MAKE) --no-print-directory xcheck RTL_FILES="$(REV_B_SRC)/rtl/brg_pkg.sv $$(ls $(REV_B_SRC)/rtl/*.sv | grep -v brg_pkg.sv | tr "\n" " ")"

# Hand-off views of revision B, from the patched database and GDS.
.PHONY: rev-b-views
rev-b-views:
	@$(MAKE) --no-print-directory views VIEWS_DB=$(REV_B_DIR)/place/7_3_eco.odb VIEWS_GDS=$(REV_B_DIR)/route/final.gds VIEWS_DIR=$(REV_B_DIR)/views
