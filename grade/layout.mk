GRADE_LEFS     = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
GRADE_SPARES  := flow/settings_spare.tcl
# The layout that the grade's checks read, and the netlist of the scan check
GRADE_STAGE   ?= spare_place
GRADE_CHECKS   = $(BUILD)/checks

.PHONY: test-spare-coverage spare_place spare_top_up route_estimate grade-spare-coverage grade-utilization grade-floorplan grade-scan-shift \
        grade-floorplan-a grade-floorplan-b grade-scan-shift-a grade-scan-shift-b grade-checks test-grade-utilization \
        test-spare-top-up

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

# SPARE TOP-UP
# The tree's repair buffers the ports after the groups are placed, and such a buffer can lie beyond
# every group. Groups for the cells that the placed groups leave out go into the routed layout, as
# release 1.3's groups did, and the final stage reads that layout. Where every cell is reached, the
# eco stage's layout passes through as it is.
FINAL_INPUT := $(LAYOUT)/spare_top_up.odb

$(LAYOUT)/spare_top_up_sites.sha: $(LAYOUT)/eco.odb FORCE
	@scripts/stamp $@ scripts/spare_sites scripts/check_floorplan $(GRADE_SPARES) $(COMMON) $(LAYOUT)/eco.def

$(LAYOUT)/spare_top_up_sites.txt: $(LAYOUT)/spare_top_up_sites.sha
	@echo "spare top-up groups, revision $(REV)"
	@$(PINNED) $(PYTHON) scripts/spare_sites --top-up --def $(LAYOUT)/eco.def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES) --out $@.new > $(LAYOUT)/spare_top_up_sites.log 2>&1 \
	  || { cat $(LAYOUT)/spare_top_up_sites.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(existing groups|groups|largest|note)" $(LAYOUT)/spare_top_up_sites.log

# A layout that leaves a cell over the radius from every whole group is not kept.
$(LAYOUT)/spare_top_up.sha: $(LAYOUT)/spare_top_up_sites.txt FORCE
	@scripts/stamp $@ flow/spare_cells.tcl flow/spare_ties.tcl $(GRADE_SPARES) $(COMMON) $(CORNER_VIEWS) \
	  $(LAYOUT)/eco.odb $(LAYOUT)/spare_top_up_sites.txt scripts/check_spare_coverage

$(LAYOUT)/spare_top_up.odb: $(LAYOUT)/spare_top_up.sha
	@echo "spare_top_up, revision $(REV)"
	@rm -f $@
	@if grep -q "^group " $(LAYOUT)/spare_top_up_sites.txt; then \
	  start=$$(date +%s); STAGE_IN=$(LAYOUT)/eco.odb STAGE_OUT=$(LAYOUT)/spare_top_up \
	    SPARE_SITES=$(LAYOUT)/spare_top_up_sites.txt SPARE_LEAVES=$(LAYOUT)/spare_top_up.leaves.txt \
	    $(RUN_PNR) flow/spare_cells.tcl > $(LAYOUT)/spare_top_up.log 2>&1 \
	    || { tail -40 $(LAYOUT)/spare_top_up.log; rm -f $@; exit 1; }; \
	  echo "report: spare_top_up took $$(($$(date +%s) - start)) s"; \
	  grep -h "^report:" $(LAYOUT)/spare_top_up.log; \
	else \
	  for view in def v spef slow.spef fast.spef; do cp $(LAYOUT)/eco.$$view $(LAYOUT)/spare_top_up.$$view || exit 1; done; \
	  cp $(LAYOUT)/eco.odb $@.new && mv $@.new $@; \
	  echo "report: no group to add, the eco stage's layout is passed through" | tee $(LAYOUT)/spare_top_up.log; \
	fi
	@$(PYTHON) scripts/check_spare_coverage --def $(LAYOUT)/spare_top_up.def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES) > $(LAYOUT)/spare_top_up_coverage.log 2>&1; status=$$?; \
	  cat $(LAYOUT)/spare_top_up_coverage.log; \
	  if [ $$status -ne 0 ]; then mv $@ $(LAYOUT)/spare_top_up.failed.odb; exit 1; fi

spare_top_up: $(LAYOUT)/spare_top_up.odb

# CHECKS
# The project's checks on a layout of the grade, which know the spares by their name prefix.
grade-spare-coverage: $(LAYOUT)/$(GRADE_STAGE).odb
	@$(PYTHON) scripts/check_spare_coverage --def $(LAYOUT)/$(GRADE_STAGE).def --lef $(GRADE_LEFS) \
	  --settings $(SETTINGS) $(GRADE_SPARES)

grade-utilization: $(LAYOUT)/$(GRADE_STAGE).odb
	@echo "utilization, revision $(REV)"
	@$(PYTHON) scripts/check_utilization --def $(UNREPAIRED) --settings $(SETTINGS) --lef $(GRADE_LEFS) \
	  --spares $(LAYOUT)/$(GRADE_STAGE).def $(SPARES_CHECKED)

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
	if [ -n "$$failed" ]; then echo "$(GRADE) MHz checks failed:$$failed"; exit 1; fi; \
	echo "$(GRADE) MHz checks passed"

# BAD INPUTS
# A layout whose far cell lies over the radius from the one whole group, beside a group that lacks
# its high tie, must fail.
test-spare-coverage:
	$(call expect_failure,spare_coverage,$(PYTHON) scripts/check_spare_coverage --def $(CASES)/spare_coverage/layout.def \
	  --lef $(GRADE_LEFS) --settings flow/settings_a.tcl $(GRADE_SPARES),\
	  'group 2 is not whole: no tiehi_1' 'FAIL spare coverage: cell far_cell lies 411.9 um from group 1')

# The coverage case with two short rows added leaves a cell beyond its one whole group and has no
# window place for a group, so a top-up of it must fail.
test-spare-top-up:
	@mkdir -p $(CHECKS_OUT)/cases
	@sed 's/^COMPONENTS/ROW row_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;\nROW row_1 CoreSite 0 7560 FS DO 100 BY 1 STEP 480 0 ;\n&/' \
	  $(CASES)/spare_coverage/layout.def > $(CHECKS_OUT)/cases/spare_top_up.def
	$(call expect_failure,spare_top_up,$(PYTHON) scripts/spare_sites --top-up --def $(CHECKS_OUT)/cases/spare_top_up.def \
	  --lef $(GRADE_LEFS) --settings flow/settings_a_160.tcl $(GRADE_SPARES) --out $(CHECKS_OUT)/cases/spare_top_up.txt,\
	  'note: group 2 is not whole: no tiehi_1' 'existing groups: 1 whole of 2' 'numbered up to 2' \
	  'FAIL spare sites: no free window left for cell far_cell')

# A layout whose cells fit the grade's band only without its spare cells, which come from a second
# layout, must fail it.
test-grade-utilization:
	$(call expect_failure,grade_utilization,$(PYTHON) scripts/check_utilization \
	  --def $(CASES)/grade_utilization/layout.def --settings flow/settings_a_160.tcl --lef $(GRADE_LEFS) \
	  --spares $(CASES)/grade_utilization/spares.def $(SPARES_CHECKED),\
	  '0.69 points on 52.48 % of 1829 um2 without them' \
	  'FAIL utilization: 53.17 % of 1829 um2 with the spare cells lies outside 49.0 to 52.5 %')
