# RELEASE PINS
# Releases 1.5 and 2.1 drop in for release 1.4, so every pin keeps that release's place and layer,
# except that revision B's strip is one row deeper, which puts B's north edge and north pins one row
# (3.78 um) lower. The references are release 1.4's pin tables: revision A's is doc/pins_a.rst, which
# revision A still matches, and revision B's is kept as test data, since doc/pins_b.rst now gives the
# lower north edge.
RELEASE_NORTH_SHIFT := 3.78
RELEASE_PINS_a      := --table doc/pins_a.rst
RELEASE_PINS_b      := --table $(CASES)/release_1_4_pins/pins_b.rst --north-shift $(RELEASE_NORTH_SHIFT)

.PHONY: release-pins test-release-pins grade-project-checks test-macro-lead grade-handoff

release-pins:
	@status=0; \
	$(foreach rev,a b,echo "release pins, revision $(rev), $(BUILD)/$(rev)/$(CHECK_STAGE).def"; \
	  $(PYTHON) scripts/compare_release_pins $(RELEASE_PINS_$(rev)) --def $(BUILD)/$(rev)/$(CHECK_STAGE).def || status=1;) \
	exit $$status

test-release-pins:
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -f $(CASES)/moved_release_pin/edit.sed doc/pins_a.rst > $(CHECKS_OUT)/cases/moved_release_pin.rst
	$(call expect_failure,moved_release_pin,$(PYTHON) scripts/compare_release_pins \
	  --table $(CHECKS_OUT)/cases/moved_release_pin.rst --def $(BUILD)/a/$(CHECK_STAGE).def,\
	  'FAIL release pins: pin ddc_valid moved' 'FAIL release pins: pin clk moved from Metal4')
	@sed -f $(CASES)/shifted_north_pin/edit.sed $(BUILD)/b/$(CHECK_STAGE).def > $(CHECKS_OUT)/cases/shifted_north_pin.def
	$(call expect_failure,shifted_north_pin,$(PYTHON) scripts/compare_release_pins --table $(CASES)/release_1_4_pins/pins_b.rst \
	  --def $(CHECKS_OUT)/cases/shifted_north_pin.def --north-shift $(RELEASE_NORTH_SHIFT),\
	  'FAIL release pins: north pin clk lies 7.560 um lower than released' 'FAIL release pins: pin scan_clk moved')

# PROJECT CHECKS
# The project's checks on the release's routed layouts, at either grade: reset from an unknown state,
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
	if [ -n "$$failed" ]; then echo "$(GRADE) MHz project checks failed:$$failed"; exit 1; fi; \
	echo "$(GRADE) MHz project checks passed"

# A window that no macro's lead can meet must fail the clock check on the routed layout.
test-macro-lead: $(LAYOUT)/final.odb
	$(call expect_failure,macro_lead,SPREAD_BUDGET=0.30 MACRO_LEAD_WINDOW="0.6 0.7" INSERTION_BUDGET=2.5 \
	  LAYOUT_DEF=$(LAYOUT)/final.def MODE_SDC=sdc/func.sdc CLOCK=clk SPEF= RCX_RULES=$(RCX_RULES) \
	  SPEF_OUT=$(CHECKS_OUT)/cases/macro_lead.spef $(RUN_PNR) scripts/clock_skew.tcl,\
	  'leads its capture flops by' 'outside 0.60 to 0.70 ns')

# HAND-OFF VIEWS
# The views of both revisions, checked, and each LEF's pins against release 1.4's.
grade-handoff:
	@$(MAKE) --no-print-directory handoff
	@$(foreach rev,a b,echo "release pins, revision $(rev), $(HANDOFF)/$(TOP)_$(rev).lef"; \
	  $(PYTHON) scripts/compare_release_pins $(RELEASE_PINS_$(rev)) --new-lef $(HANDOFF)/$(TOP)_$(rev).lef || exit 1;)
