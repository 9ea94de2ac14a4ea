# PROJECT CHECKS OF RELEASES 1.1 TO 1.4
.PHONY: project-checks eco-project-checks spare-project-checks metal-project-checks spare-floorplan

# Every check runs, and the target fails if any of them failed.
project-checks:
	@failed=""; \
	for check in reset-x compare-pins; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	for rev in a b; do \
	  for check in scan-shift utilization clock-skew top-metal; do \
	    $(MAKE) --no-print-directory REV=$$rev $$check || failed="$$failed $$check-$$rev"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi; \
	echo "project checks passed"

# The same checks on the functional ECO's layouts, in a folder of their own. Utilization is left out,
# since the ECO moves no cell.
eco-project-checks:
	@failed=""; \
	$(MAKE) --no-print-directory CHECKS_OUT=$(CHECKS_OUT)/eco RESET_NETLIST=$(ECO_NETLIST) reset-x || failed="$$failed reset-x"; \
	echo "pin comparison, functional ECO"; \
	$(PYTHON) scripts/compare_pins --reference $(ECO)/a/final.def --revision $(ECO)/b/final.def \
	  --settings flow/settings_a.tcl || failed="$$failed compare-pins"; \
	for rev in a b; do \
	  mkdir -p $(CHECKS_OUT)/eco/$$rev; \
	  for check in scan-shift clock-skew top-metal; do \
	    $(MAKE) --no-print-directory REV=$$rev CHECKS_OUT=$(CHECKS_OUT)/eco SCAN_NETLIST=$(ECO)/$$rev/final.v \
	      ROUTED_DEF=$(ECO)/$$rev/final.def ROUTED_GDS=$(ECO)/$$rev/final.gds $$check || failed="$$failed $$check-$$rev"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO project checks failed:$$failed"; exit 1; fi; \
	echo "ECO project checks passed"

# The same checks on the layouts with spare cells (release 1.3) and on those of the metal-only change
# (release 1.4), whose flag flop is a spare flop outside the scan chains. The checks know the spares by
# their name prefix, add the floorplan and scan targets on the routed layouts, and count the spare
# cells in utilization beside the cells before repair. $(1) names the release's layouts, $(2) is their
# folder and $(3) the netlist whose reset is checked.

define spared_checks
	@failed=""; \
	$(MAKE) --no-print-directory CHECKS_OUT=$(CHECKS_OUT)/$(1) RESET_NETLIST=$(3) reset-x || failed="$$failed reset-x"; \
	echo "pin comparison, $(1) layouts"; \
	$(PYTHON) scripts/compare_pins --reference $(2)/a/final.def --revision $(2)/b/final.def \
	  --settings flow/settings_a.tcl || failed="$$failed compare-pins"; \
	for rev in a b; do \
	  mkdir -p $(CHECKS_OUT)/$(1)/$$rev; \
	  for check in spare-floorplan scan-shift utilization clock-skew top-metal; do \
	    $(MAKE) --no-print-directory REV=$$rev CHECKS_OUT=$(CHECKS_OUT)/$(1) SPARES=$(SPARES_CHECKED) \
	      SCAN_NETLIST=$(2)/$$rev/final.v ROUTED_DEF=$(2)/$$rev/final.def ROUTED_GDS=$(2)/$$rev/final.gds \
	      $$check || failed="$$failed $$check-$$rev"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) project checks failed:$$failed"; exit 1; fi; \
	echo "$(1) project checks passed"
endef

spare-project-checks:
	$(call spared_checks,spare,$(SPARE),$(ECO_NETLIST))

metal-project-checks:
	$(call spared_checks,metal,$(METAL),$(METAL_NETLIST))

spare-floorplan:
	@echo "floorplan and scan targets, revision $(REV), $(ROUTED_DEF)"
	@$(PYTHON) scripts/check_floorplan --def $(ROUTED_DEF) --cells $(UNREPAIRED) --settings $(SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --spares $(SPARES_CHECKED) \
	  $(if $(filter b,$(REV)),--reference $(BUILD)/a/detail_place.def)

