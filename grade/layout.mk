GRADE_LEFS     = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
GRADE_SPARES  := flow/settings_spare.tcl
# The layout that the grade's checks read, and the netlist of the scan check
GRADE_STAGE   ?= spare_place
GRADE_CHECKS   = $(BUILD)/checks

.PHONY: spare_place route_estimate grade-spare-coverage grade-utilization grade-floorplan grade-scan-shift \
        grade-floorplan-a grade-floorplan-b grade-scan-shift-a grade-scan-shift-b grade-checks test-grade-utilization

ifdef GRADE_SUFFIX
# SPARE GROUPS
# Release 1.3's groups go into the placed layout, ahead of the clock tree, at places that the place
# script finds among the placed cells. The clock tree starts from that layout.
PLACED_STAGE := spare_place

$(LAYOUT)/spare_sites.sha: $(LAYOUT)/detail_place.odb FORCE
	@scripts/stamp $@ scripts/spare_sites scripts/check_floorplan $(GRADE_SPARES) $(COMMON) $(LAYOUT)/detail_place.def

$(LAYOUT)/spare_sites.txt: $(LAYOUT)/spare_sites.sha
	@echo "spare groups, revision $(REV)"
	@$(PINNED) $(PYTHON) scripts/spare_sites --def $(LAYOUT)/detail_place.def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES) --out $@.new > $(LAYOUT)/spare_sites.log 2>&1 \
	  || { cat $(LAYOUT)/spare_sites.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(east units|east end|groups|largest|note)" $(LAYOUT)/spare_sites.log

# A layout that leaves a cell over the radius from every whole group is not kept.
$(LAYOUT)/spare_place.sha: $(LAYOUT)/spare_sites.txt FORCE
	@scripts/stamp $@ flow/spare_place.tcl flow/spare_ties.tcl $(GRADE_SPARES) $(COMMON) $(LAYOUT)/detail_place.odb $(LAYOUT)/spare_sites.txt \
	  scripts/check_spare_coverage

$(LAYOUT)/spare_place.odb: $(LAYOUT)/spare_place.sha
	@echo "spare_place, revision $(REV)"
	@STAGE_IN=$(LAYOUT)/detail_place.odb STAGE_OUT=$(LAYOUT)/spare_place SPARE_SITES=$(LAYOUT)/spare_sites.txt \
	  $(RUN_PNR) flow/spare_place.tcl > $(LAYOUT)/spare_place.log 2>&1 || { tail -40 $(LAYOUT)/spare_place.log; exit 1; }
	@grep -h "^report:" $(LAYOUT)/spare_place.log
	@$(PYTHON) scripts/check_spare_coverage --def $(LAYOUT)/spare_place.def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES) > $(LAYOUT)/spare_coverage.log 2>&1; status=$$?; \
	  cat $(LAYOUT)/spare_coverage.log; \
	  if [ $$status -ne 0 ]; then mv $@ $(LAYOUT)/spare_place.failed.odb; exit 1; fi

spare_place: $(LAYOUT)/spare_place.odb

# CONGESTION AT PLACEMENT
# A global route of the placed layout with the flow's layer adjustments, for its overflow. It writes
# only its log and congestion report.
$(LAYOUT)/route_estimate.sha: $(LAYOUT)/spare_place.odb FORCE
	@scripts/stamp $@ flow/route_estimate.tcl $(COMMON) $(LAYOUT)/spare_place.odb

$(LAYOUT)/route_estimate.log: $(LAYOUT)/route_estimate.sha
	@echo "route estimate, revision $(REV)"
	@STAGE_IN=$(LAYOUT)/spare_place.odb STAGE_OUT=$(LAYOUT)/route_estimate \
	  $(RUN_PNR) flow/route_estimate.tcl > $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	@mv $@.new $@

route_estimate: $(LAYOUT)/route_estimate.log
	@grep -h "^report:" $<

# CHECKS
# The project's checks on a layout of the grade, which know the spares by their name prefix.
grade-spare-coverage: $(LAYOUT)/$(GRADE_STAGE).odb
	@$(PYTHON) scripts/check_spare_coverage --def $(LAYOUT)/$(GRADE_STAGE).def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES)

grade-utilization: $(LAYOUT)/spare_place.odb
	@echo "utilization, revision $(REV)"
	@$(PYTHON) scripts/check_utilization --def $(UNREPAIRED) --settings $(SETTINGS) --lef $(GRADE_LEFS) \
	  --spares $(LAYOUT)/spare_place.def $(SPARES_CHECKED)

grade-floorplan: $(LAYOUT)/$(GRADE_STAGE).odb
	@$(if $(filter b,$(REV)),$(MAKE) --no-print-directory REV=a detail_place)
	@echo "floorplan and scan targets, revision $(REV), $(LAYOUT)/$(GRADE_STAGE).def"
	@$(PYTHON) scripts/check_floorplan --def $(LAYOUT)/$(GRADE_STAGE).def --cells $(UNREPAIRED) --settings $(SETTINGS) \
	  --lef $(GRADE_LEFS) --spares $(SPARES_CHECKED) $(if $(filter b,$(REV)),--reference $(BUILD)/a/detail_place.def)

grade-scan-shift: $(LAYOUT)/$(GRADE_STAGE).odb
	@$(MAKE) --no-print-directory CHECKS_OUT=$(GRADE_CHECKS) SPARES=$(SPARES_CHECKED) \
	  SCAN_NETLIST=$(LAYOUT)/$(GRADE_STAGE).v scan-shift

grade-floorplan-a grade-floorplan-b: grade-floorplan-%:
	@$(MAKE) --no-print-directory REV=$* grade-floorplan

grade-scan-shift-a grade-scan-shift-b: grade-scan-shift-%:
	@$(MAKE) --no-print-directory REV=$* grade-scan-shift

# Every check runs on both revisions, and the target fails if any of them failed.
grade-checks:
	@failed=""; \
	for rev in a b; do \
	  for check in grade-spare-coverage grade-utilization grade-floorplan grade-scan-shift; do \
	    $(MAKE) --no-print-directory REV=$$rev $$check || failed="$$failed $$check-$$rev"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "release 2.0 checks failed:$$failed"; exit 1; fi; \
	echo "release 2.0 checks passed"
endif

# BAD INPUTS
# A layout whose cells fit the grade's band only without its spare cells, which come from a second
# layout, must fail it.
test-grade-utilization:
	$(call expect_failure,grade_utilization,$(PYTHON) scripts/check_utilization \
	  --def $(CASES)/grade_utilization/layout.def --settings flow/settings_a_160.tcl --lef $(GRADE_LEFS) \
	  --spares $(CASES)/grade_utilization/spares.def $(SPARES_CHECKED),\
	  '0.69 points on 52.48 % of 1829 um2 without them' \
	  'FAIL utilization: 53.17 % of 1829 um2 with the spare cells lies outside 49.0 to 52.5 %')
