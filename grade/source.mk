GRADE_DIR     := build/grade
GRADE_SRC     ?= $(GRADE_DIR)/src
# Applied in this order on release 1.4's sources
GRADE_PATCHES := grade/bank_loop.patch grade/readout.patch grade/datapath.patch
SOURCE_RTL    := $(sort $(wildcard rtl/*.v))
GRADE_INPUTS   = $(SOURCE_RTL) $(sort $(wildcard model/*.py tb/*)) design.json $(sort $(shell find tests/cases -type f))

.PHONY: grade-src grade-model-check

# SOURCES
# Release 2.0 is release 1.4's copy (release 1.2's and 1.4's patches on the frozen RTL) with the speed
# grade's patches on top. Its design description names the copy and the 6.25 ns clock, so that
# sign-off reads the grade's sources from the project's root.
$(GRADE_DIR)/src.sha: FORCE
	@mkdir -p $(GRADE_DIR)
	@scripts/stamp $@ $(GRADE_INPUTS) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) grade/source.mk

$(GRADE_SRC)/design.json: $(GRADE_DIR)/src.sha
	@echo "release 2.0 sources in $(GRADE_SRC)"
	@rm -rf $(GRADE_SRC).new
	@mkdir -p $(GRADE_SRC).new/tests
	@cp -r rtl model tb design.json $(GRADE_SRC).new/
	@cp -r tests/cases $(GRADE_SRC).new/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  echo "  $$patch"; \
	  patch -d $(GRADE_SRC).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(PINNED) $(PYTHON) $(GRADE_SRC).new/model/generate_cases.py $(METAL_CASES) > $(GRADE_DIR)/cases.log 2>&1 \
	  || { cat $(GRADE_DIR)/cases.log; exit 1; }
	@jq 'walk(if type == "string" then gsub("$(METAL_SRC)/"; "$(GRADE_SRC)/") else . end) | .clocks[0].period_ns = 6.25 | .clocks[0].target_ns = 6.25' \
	  $(GRADE_SRC).new/design.json > $(GRADE_SRC).new/design.json.new
	@mv $(GRADE_SRC).new/design.json.new $(GRADE_SRC).new/design.json
	@rm -rf $(GRADE_SRC)
	@mv $(GRADE_SRC).new $(GRADE_SRC)

grade-src: $(GRADE_SRC)/design.json

# The reference model stays release 1.4's, with its unit tests.
grade-model-check: $(GRADE_SRC)/design.json
	@cd $(GRADE_SRC) && $(PINNED) $(PYTHON) -m unittest discover -s model
