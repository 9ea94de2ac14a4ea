GRADE20       := build/grade
GRADE20_SRC   := $(GRADE20)/src
# Applied in this order on release 1.4's sources
GRADE_PATCHES := grade/bank_loop.patch grade/readout.patch grade/datapath.patch
SOURCE_RTL    := $(sort $(wildcard rtl/*.v))
GRADE_INPUTS   = $(SOURCE_RTL) $(sort $(wildcard model/*.py tb/*)) design.json $(sort $(shell find tests/cases -type f))

.PHONY: grade-src grade-model-check

# SOURCES
# Release 2.0 is release 1.4's copy (release 1.2's and 1.4's patches on the frozen RTL) with the speed
# grade's patches on top. Its design description names the copy and the 6.25 ns clock, so that
# sign-off reads the grade's sources from the project's root.
$(GRADE20)/src.sha: FORCE
	@mkdir -p $(GRADE20)
	@scripts/stamp $@ $(GRADE_INPUTS) $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) grade/source.mk

$(GRADE20_SRC)/design.json: $(GRADE20)/src.sha
	@echo "release 2.0 sources in $(GRADE20_SRC)"
	@rm -rf $(GRADE20_SRC).new
	@mkdir -p $(GRADE20_SRC).new/tests
	@cp -r rtl model tb design.json $(GRADE20_SRC).new/
	@cp -r tests/cases $(GRADE20_SRC).new/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES); do \
	  echo "  $$patch"; \
	  patch -d $(GRADE20_SRC).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(PINNED) $(PYTHON) $(GRADE20_SRC).new/model/generate_cases.py $(METAL_CASES) > $(GRADE20)/cases.log 2>&1 \
	  || { cat $(GRADE20)/cases.log; exit 1; }
	@jq 'walk(if type == "string" then gsub("$(METAL_SRC)/"; "$(GRADE20_SRC)/") else . end) | .clocks[0].period_ns = 6.25 | .clocks[0].target_ns = 6.25' \
	  $(GRADE20_SRC).new/design.json > $(GRADE20_SRC).new/design.json.new
	@mv $(GRADE20_SRC).new/design.json.new $(GRADE20_SRC).new/design.json
	@rm -rf $(GRADE20_SRC)
	@mv $(GRADE20_SRC).new $(GRADE20_SRC)

grade-src: $(GRADE20_SRC)/design.json

# The reference model stays release 1.4's, with its unit tests.
grade-model-check: $(GRADE20_SRC)/design.json
	@cd $(GRADE20_SRC) && $(PINNED) $(PYTHON) -m unittest discover -s model
