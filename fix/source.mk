# RELEASES 1.5 AND 2.1
# Release 1.5 is release 1.4's copy and release 2.1 is release 2.0's, each with the parameter-set hold
# and its bench case on top. Each copy's design description names the copy, so that sign-off reads it
# from the project's root.
RELEASE_140     := build/release_140
RELEASE_160     := build/release_160
FIX_RTL_140     := fix/segment_set_rtl.patch
FIX_RTL_160     := $(or $(wildcard fix/segment_set_rtl_160.patch),$(FIX_RTL_140))
FIX_TESTS       := $(wildcard fix/segment_set_model.patch) fix/segment_set_bench.patch
FIX_CASES       := two_frame_segment
PATCHES_140     := $(ECO_PATCHES) $(METAL_PATCHES) $(FIX_RTL_140) $(FIX_TESTS)
PATCHES_160     := $(ECO_PATCHES) $(METAL_PATCHES) $(GRADE_PATCHES) $(FIX_RTL_160) $(FIX_TESTS)
PERIOD_140      := 7.142
PERIOD_160      := 6.25

.PHONY: release-src release-model-check

# $(1) is the grade
define release_source
$(RELEASE_$(1))/src.sha: FORCE
	@mkdir -p $(RELEASE_$(1))
	@scripts/stamp $$@ $$(GRADE_INPUTS) $(PATCHES_$(1)) fix/source.mk

$(RELEASE_$(1))/src/design.json: $(RELEASE_$(1))/src.sha
	@echo "sources of the $(1) MHz grade in $(RELEASE_$(1))/src"
	@rm -rf $(RELEASE_$(1))/src.new
	@mkdir -p $(RELEASE_$(1))/src.new/tests
	@cp -r rtl model tb design.json $(RELEASE_$(1))/src.new/
	@cp -r tests/cases $(RELEASE_$(1))/src.new/tests/
	@for patch in $(PATCHES_$(1)); do \
	  echo "  $$$$patch"; \
	  patch -d $(RELEASE_$(1))/src.new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$$$patch || exit 1; \
	done
	@$$(PINNED) $$(PYTHON) $(RELEASE_$(1))/src.new/model/generate_cases.py $$(METAL_CASES) $(FIX_CASES) \
	  > $(RELEASE_$(1))/cases.log 2>&1 || { cat $(RELEASE_$(1))/cases.log; exit 1; }
	@jq 'walk(if type == "string" then gsub("$$(METAL_SRC)/"; "$(RELEASE_$(1))/src/") else . end) | .clocks[0].period_ns = $(PERIOD_$(1)) | .clocks[0].target_ns = $(PERIOD_$(1))' \
	  $(RELEASE_$(1))/src.new/design.json > $(RELEASE_$(1))/src.new/design.json.new
	@mv $(RELEASE_$(1))/src.new/design.json.new $(RELEASE_$(1))/src.new/design.json
	@rm -rf $(RELEASE_$(1))/src
	@mv $(RELEASE_$(1))/src.new $(RELEASE_$(1))/src
endef

$(foreach grade,140 160,$(eval $(call release_source,$(grade))))

release-src: $(RELEASE_140)/src/design.json $(RELEASE_160)/src/design.json

release-model-check: $(RELEASE_140)/src/design.json
	@cd $(RELEASE_140)/src && $(PINNED) $(PYTHON) -m unittest discover -s model
