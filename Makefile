include tools/tools.mk
include scripts/checks.mk

TOP      := bulldog_acp
REV      ?= a
RTL      ?= $(sort $(wildcard rtl/*.v))
BUILD    := build/flow
SYN      := $(BUILD)/synth
NETLIST  := $(SYN)/$(TOP).v
FLOW_SDC := sdc/flow.sdc
STAGES   := floorplan scan_swap power_grid global_place scan_stitch detail_place
LAYOUT   := $(BUILD)/$(REV)
SETTINGS := flow/settings_$(REV).tcl
COMMON   := flow/open.tcl flow/settings_a.tcl $(SETTINGS) $(FLOW_SDC) tools/tools.mk
# Revision B is stitched in the chain order of revision A, so that both share one scan netlist.
SCAN_ORDER := $(if $(filter b,$(REV)),$(BUILD)/a/scan_stitch.chains)

export SETTINGS
export SDC_FILE := $(FLOW_SDC)

.PHONY: FORCE ci synth unit-counts $(STAGES) place picture ci-flow ci-checks equiv check-floorplan test-check-floorplan model-check function-check early-a early-b check-floorplan-a check-floorplan-b
FORCE:

# SYNTHESIS
$(SYN)/inputs.sha: FORCE
	@scripts/stamp $@ $(RTL) tools/synth.tcl $(FLOW_SDC) tools/tools.mk

$(NETLIST): $(SYN)/inputs.sha
	@echo "synthesis of $(TOP) from $(words $(RTL)) files"
	@rm -rf $(SYN)/stages
	@$(RUN_SYNTH) $(TOP) $@.new $(SYN)/stages $(FLOW_SDC) $(RTL) > $(SYN)/synth.log 2>&1 \
	  || { tail -40 $(SYN)/synth.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(cells|registers|area|worst slack|total negative slack) " $(SYN)/synth.log | head -5

synth: $(NETLIST)

$(SYN)/unit_cells.txt: $(SYN)/inputs.sha
	@$(RUN_UNIT_COUNTS) $(TOP) $(FLOW_SDC) $(SYN)/hierarchy.v $(RTL) > $(SYN)/unit_counts.log 2>&1 \
	  || { tail -40 $(SYN)/unit_counts.log; exit 1; }
	@$(PYTHON) scripts/unit_cells $(SYN)/hierarchy.v $(TOP) > $@

unit-counts: $(SYN)/unit_cells.txt
	@cat $<

# LAYOUT
# Each stage reads the database of the one before and is redone only when the hash of its inputs changes.
define stage_rules
$(LAYOUT)/$(1).sha: $(2) $(3) FORCE
	@scripts/stamp $$@ flow/$(1).tcl $(COMMON) $(2) $(3)

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sha
	@echo "$(1), revision $(REV)"
	@$(if $(filter floorplan,$(1)),NETLIST=$(NETLIST),STAGE_IN=$(2)) $(if $(3),SCAN_ORDER=$(3)) STAGE_OUT=$(LAYOUT)/$(1) \
	  $(RUN_PNR) flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -40 $(LAYOUT)/$(1).log; exit 1; }
	@grep -h "^report:" $(LAYOUT)/$(1).log || true

$(1): $(LAYOUT)/$(1).odb
endef

$(eval $(call stage_rules,floorplan,$(NETLIST)))
$(eval $(call stage_rules,scan_swap,$(LAYOUT)/floorplan.odb))
$(eval $(call stage_rules,power_grid,$(LAYOUT)/scan_swap.odb))
$(eval $(call stage_rules,global_place,$(LAYOUT)/power_grid.odb))
$(eval $(call stage_rules,scan_stitch,$(LAYOUT)/global_place.odb,$(SCAN_ORDER)))
$(eval $(call stage_rules,detail_place,$(LAYOUT)/scan_stitch.odb))

place: detail_place

ifeq ($(REV),b)
$(SCAN_ORDER): FORCE
	@$(MAKE) --no-print-directory REV=a scan_stitch
endif

# PICTURE
$(LAYOUT)/picture.sha: $(LAYOUT)/detail_place.odb FORCE
	@scripts/stamp $@ flow/picture.tcl $(SETTINGS) $(LAYOUT)/detail_place.def

$(LAYOUT)/$(TOP).png: $(LAYOUT)/picture.sha
	@DEF_FILE=$(LAYOUT)/detail_place.def IMAGE=$@ $(RUN_VIEW) flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/picture.log; exit 1; }

picture: $(LAYOUT)/$(TOP).png

# CHECKS
check-floorplan: $(LAYOUT)/detail_place.odb
	@$(if $(filter b,$(REV)),$(MAKE) --no-print-directory REV=a detail_place)
	@$(PYTHON) scripts/check_floorplan --def $(LAYOUT)/detail_place.def --cells $(LAYOUT)/scan_stitch.def --settings $(SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(if $(filter b,$(REV)),--reference $(BUILD)/a/detail_place.def)

test-check-floorplan:
	@mkdir -p $(BUILD)
	@if $(PYTHON) scripts/check_floorplan --def tests/cases/bad_floorplan/layout.def \
	  --settings flow/settings_a.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) \
	  > $(BUILD)/bad_floorplan.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; \
	else \
	  grep -q "FAIL macro orientation" $(BUILD)/bad_floorplan.log || { cat $(BUILD)/bad_floorplan.log; exit 1; }; \
	  echo "the floorplan check failed the bad floorplan, as it must"; \
	fi

ci-checks: $(LAYOUT)/scan_stitch.odb
	@STAGE_IN=$(LAYOUT)/scan_stitch.odb $(RUN_PNR) flow/stage_checks.tcl > $(LAYOUT)/stage_checks.log 2>&1 \
	  || { cat $(LAYOUT)/stage_checks.log | grep -v "^\[" | tail -40; exit 1; }
	@grep "^check:" $(LAYOUT)/stage_checks.log

equiv: $(LAYOUT)/scan_stitch.odb
	@$(RUN_EQUIV) $(TOP) $(LAYOUT)/scan_stitch.v $(SYN)/stages $(BUILD)/equiv $(RTL)

ci-flow:
	@$(MAKE) --no-print-directory REV=a ci-checks
	@$(MAKE) --no-print-directory REV=a equiv

# SIGN-OFF
SIGNOFF       := signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff
CI_CHECKS     := lock,design,bench,coverage,mutants

model-check:
	@$(PYTHON) -m unittest discover -s model

function-check:
	@$(SIGNOFF) run signoff/bulldog_a.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_function

early-a early-b: early-%:
	@$(MAKE) --no-print-directory REV=$* detail_place
	@$(SIGNOFF) run signoff/bulldog_$*.toml -j $(SIGNOFF_CORES) --early $(BUILD)/$*/detail_place.def \
	  --out $(SIGNOFF_OUT)/ci_early_$*

# CI
CI_STEPS := model-check function-check ci-flow test-check-floorplan check-floorplan-a check-floorplan-b \
            early-a early-b scan-shift-a scan-shift-b reset-x compare-pins test-project-checks

scan-shift-a scan-shift-b: scan-shift-%:
	@$(MAKE) --no-print-directory REV=$* scan-shift

check-floorplan-a check-floorplan-b: check-floorplan-%:
	@$(MAKE) --no-print-directory REV=$* check-floorplan

ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"
