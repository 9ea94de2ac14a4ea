# RELEASE PINS
# Release 2.0 drops in for release 1.4, so every pin of each revision keeps that release's place and
# layer. The reference is release 1.4's LEF once make metal-handoff has written it, else its pin
# table in doc/, which scripts/pin_table wrote from that LEF and which records the LEF's hash.
RELEASE_LEF_DIR ?= $(METAL)/handoff
release_reference = $(if $(wildcard $(RELEASE_LEF_DIR)/$(TOP)_$(1).lef),--lef $(RELEASE_LEF_DIR)/$(TOP)_$(1).lef,--table doc/pins_$(1).rst)

.PHONY: release-pins test-release-pins grade-project-checks test-macro-lead grade-handoff

release-pins:
	@status=0; \
	for rev in a b; do \
	  echo "release pins, revision $$rev, $(BUILD)/$$rev/$(CHECK_STAGE).def"; \
	  $(PYTHON) scripts/compare_release_pins $(call release_reference,$$rev) --def $(BUILD)/$$rev/$(CHECK_STAGE).def \
	    || status=1; \
	done; \
	exit $$status

test-release-pins:
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -f $(CASES)/moved_release_pin/edit.sed doc/pins_a.rst > $(CHECKS_OUT)/cases/moved_release_pin.rst
	$(call expect_failure,moved_release_pin,$(PYTHON) scripts/compare_release_pins \
	  --table $(CHECKS_OUT)/cases/moved_release_pin.rst --def $(BUILD)/a/$(CHECK_STAGE).def,\
	  'FAIL release pins: pin ddc_valid moved' 'FAIL release pins: pin clk moved from Metal4')

# PROJECT CHECKS
# The project's checks on release 2.0's routed layouts, with GRADE=160: reset from an unknown state,
# pins of B against A and of both against release 1.4, and on each revision the floorplan and scan
# targets with the spares, the scan shift, utilization, spare coverage and the spare pins' access,
# clock budgets with the macros' leads and TopMetal2 spacing. Every check runs, and the target fails if any failed.
grade-project-checks:
	@failed=""; \
	$(MAKE) --no-print-directory CHECKS_OUT=$(GRADE_CHECKS) reset-x || failed="$$failed reset-x"; \
	$(MAKE) --no-print-directory CHECK_STAGE=final compare-pins || failed="$$failed compare-pins"; \
	$(MAKE) --no-print-directory CHECK_STAGE=final release-pins || failed="$$failed release-pins"; \
	for rev in a b; do \
	  for check in grade-floorplan grade-scan-shift grade-utilization grade-spare-coverage spare-access clock-skew top-metal; do \
	    $(MAKE) --no-print-directory REV=$$rev GRADE_STAGE=final CHECKS_OUT=$(GRADE_CHECKS) $$check \
	      || failed="$$failed $$check-$$rev"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "release 2.0 project checks failed:$$failed"; exit 1; fi; \
	echo "release 2.0 project checks passed"

# A window that no macro's lead can meet must fail the clock check on the routed layout.
test-macro-lead: $(LAYOUT)/final.odb
	$(call expect_failure,macro_lead,SPREAD_BUDGET=0.30 MACRO_LEAD_WINDOW="0.6 0.7" INSERTION_BUDGET=2.5 \
	  LAYOUT_DEF=$(LAYOUT)/final.def MODE_SDC=sdc/func.sdc CLOCK=clk SPEF= RCX_RULES=$(RCX_RULES) \
	  SPEF_OUT=$(CHECKS_OUT)/cases/macro_lead.spef $(RUN_PNR) scripts/clock_skew.tcl,\
	  'leads its capture flops by' 'outside 0.60 to 0.70 ns')

# HAND-OFF VIEWS
# The views of both revisions, checked as release 1.x's are, and each LEF's pins against release 1.4's.
grade-handoff:
	@$(MAKE) --no-print-directory handoff
	@for rev in a b; do \
	  echo "release pins, revision $$rev, $(HANDOFF)/$(TOP)_$$rev.lef"; \
	  $(PYTHON) scripts/compare_release_pins $(call release_reference,$$rev) --new-lef $(HANDOFF)/$(TOP)_$$rev.lef || exit 1; \
	done
