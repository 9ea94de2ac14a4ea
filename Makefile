include tools/tools.mk
include scripts/checks.mk
include grade/source.mk
include eco/source.mk
include eco/metal_source.mk
include fix/source.mk

TOP      := bulldog_acp
REV      ?= a
# The speed grade picks the release: 140 MHz is release 1.5, and 160 MHz is release 2.1.
GRADE    ?= 140
ifeq ($(GRADE),160)
export SPEED_GRADE := 160
endif
GRADE_SUFFIX  := _$(GRADE)
# Sign-off's configurations: bulldog_a and bulldog_b at 140 MHz, bulldog_a_160 and bulldog_b_160 at 160 MHz
CONFIG_SUFFIX := $(if $(filter 160,$(GRADE)),_160)
GRADE_DIR     := $(RELEASE_$(GRADE))
GRADE_SRC     := $(GRADE_DIR)/src
RTL           := $(addprefix $(GRADE_SRC)/,$(SOURCE_RTL))
SOURCES_BUILT := $(GRADE_SRC)/design.json
BUILD    := $(GRADE_DIR)/flow
SYN      := $(BUILD)/synth
NETLIST  := $(SYN)/$(TOP).v
FLOW_SDC := sdc/flow.sdc
STAGES   := floorplan scan_swap power_grid global_place scan_stitch detail_place
LAYOUT   := $(BUILD)/$(REV)
SETTINGS := flow/settings_$(REV)$(GRADE_SUFFIX).tcl
COMMON   := flow/open.tcl flow/settings_a.tcl flow/settings_b.tcl flow/settings_release.tcl $(SETTINGS) $(FLOW_SDC) \
            sdc/bank_loop.sdc tools/tools.mk tools/layout_hooks.tcl $(if $(filter 160,$(GRADE)),flow/settings_160.tcl)
# Revision B is stitched in the chain order of revision A, so that both share one scan netlist.
SCAN_ORDER := $(if $(filter b,$(REV)),$(BUILD)/a/scan_stitch.chains)
# The placed layout before any repair, whose cells set the utilization: B is stitched before it is placed.
UNREPAIRED := $(LAYOUT)/$(if $(filter b,$(REV)),global_place,scan_stitch).def

export SETTINGS
export SDC_FILE := $(FLOW_SDC)

.PHONY: FORCE path-classes signoff record release handoff handoff-rev ci synth unit-counts $(STAGES) place picture routed-picture ci-flow ci-checks equiv check-floorplan test-check-floorplan model-check function-check grade-function-check early-a early-b check-floorplan-a check-floorplan-b
FORCE:

# SYNTHESIS
$(SYN)/inputs.sha: $(SOURCES_BUILT) FORCE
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
ifeq ($(REV),b)
# Revision B takes revision A's chains, which are fixed before it is placed. They are stitched ahead of
# global placement, so that the placer sees the scan wires; stitched after it, on a placement that
# never saw them, they ran across the die and cost B 15% more wire than A.
$(eval $(call stage_rules,scan_stitch,$(LAYOUT)/power_grid.odb,$(SCAN_ORDER)))
$(eval $(call stage_rules,global_place,$(LAYOUT)/scan_stitch.odb))
$(eval $(call stage_rules,detail_place,$(LAYOUT)/global_place.odb))
else
$(eval $(call stage_rules,global_place,$(LAYOUT)/power_grid.odb))
$(eval $(call stage_rules,scan_stitch,$(LAYOUT)/global_place.odb,$(SCAN_ORDER)))
$(eval $(call stage_rules,detail_place,$(LAYOUT)/scan_stitch.odb))
endif

place: detail_place

# The stage that the clock tree starts from
PLACED_STAGE := detail_place
include grade/layout.mk

ifeq ($(REV),b)
$(SCAN_ORDER): FORCE
	@$(MAKE) --no-print-directory REV=a scan_stitch
endif

# PICTURE
$(LAYOUT)/picture.sha: $(LAYOUT)/$(PLACED_STAGE).odb FORCE
	@scripts/stamp $@ flow/picture.tcl $(SETTINGS) $(LAYOUT)/$(PLACED_STAGE).def

$(LAYOUT)/$(TOP).png: $(LAYOUT)/picture.sha
	@DEF_FILE=$(LAYOUT)/$(PLACED_STAGE).def IMAGE=$@ $(RUN_VIEW) flow/picture.tcl > $(LAYOUT)/picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/picture.log; exit 1; }

picture: $(LAYOUT)/$(TOP).png

$(LAYOUT)/final.png: $(LAYOUT)/final.odb flow/picture.tcl
	@DEF_FILE=$(LAYOUT)/final.def IMAGE=$@ $(RUN_VIEW) flow/picture.tcl > $(LAYOUT)/final_picture.log 2>&1 \
	  || { tail -20 $(LAYOUT)/final_picture.log; exit 1; }

routed-picture: $(LAYOUT)/final.png

# PATH CLASSES
# The worst setup path into each unit's registers and each macro's read path, for the run records.
PATH_STAGE ?= detail_place

path-classes: $(LAYOUT)/$(PATH_STAGE).odb
	@STAGE_IN=$< $(RUN_PNR) flow/path_classes.tcl > $(LAYOUT)/$(PATH_STAGE).classes.log 2>&1 \
	  || { tail -20 $(LAYOUT)/$(PATH_STAGE).classes.log; exit 1; }
	@grep "^report:" $(LAYOUT)/$(PATH_STAGE).classes.log

# CHECKS
check-floorplan: $(LAYOUT)/detail_place.odb
	@$(if $(filter b,$(REV)),$(MAKE) --no-print-directory REV=a detail_place)
	@$(PYTHON) scripts/check_floorplan --def $(LAYOUT)/detail_place.def --cells $(UNREPAIRED) --settings $(SETTINGS) \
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

# HAND-OFF VIEWS
# GDS, LEF, netlist and SDC of each revision, and a timing model and SPEF for each corner. Each
# corner is written in a session of its own, from the functional SDC without its driving cells.
HANDOFF        := $(BUILD)/handoff
RCX_RULES      ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CORNERS        := slow typ fast
CELL_CORNER_slow  := slow_1p08V_125C
CELL_CORNER_typ   := typ_1p20V_25C
CELL_CORNER_fast  := fast_1p32V_m40C
MACRO_CORNER_slow := slow_1p08V_125C
MACRO_CORNER_typ  := typ_1p20V_25C
MACRO_CORNER_fast := fast_1p32V_m55C

$(HANDOFF)/func_views.sdc: sdc/func.sdc
	@mkdir -p $(HANDOFF)
	@grep -v "set_driving_cell" $< > $@

# The layout that the views are written from
VIEW_LAYOUT ?= $(LAYOUT)

handoff-corner-%: $(VIEW_LAYOUT)/final.odb $(HANDOFF)/func_views.sdc
	@STAGE_IN=$(VIEW_LAYOUT)/final.odb SDC_FILE=$(HANDOFF)/func_views.sdc HANDOFF_DIR=$(HANDOFF) REVISION=$(REV) \
	  HANDOFF_CORNER=$* RCX_RULES=$(RCX_RULES) \
	  CELL_LIB=$(subst slow_1p08V_125C,$(CELL_CORNER_$*),$(CELL_LIB)) \
	  MACRO_LIB="$(foreach m,$(MACROS),$(call view,lib,$(m)_$(MACRO_CORNER_$*).lib))" \
	  $(RUN_PNR) flow/handoff.tcl > $(HANDOFF)/$(REV)_$*.log 2>&1 || { tail -20 $(HANDOFF)/$(REV)_$*.log; exit 1; }

handoff-rev: $(addprefix handoff-corner-,$(CORNERS))
	@cp $(VIEW_LAYOUT)/final.gds $(HANDOFF)/$(TOP)_$(REV).gds
	@ls $(HANDOFF)/$(TOP)_$(REV)*

handoff:
	@$(MAKE) --no-print-directory REV=a handoff-rev
	@$(MAKE) --no-print-directory REV=b handoff-rev
	@$(MAKE) --no-print-directory check-views

# SIGN-OFF
SIGNOFF       := signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT   := build/signoff
CI_CHECKS     := lock,design,bench,coverage,mutants

model-check:
	@$(PYTHON) -m unittest discover -s model

function-check: $(RELEASE_140)/src/design.json
	@$(SIGNOFF) run signoff/bulldog_a.toml -j $(SIGNOFF_CORES) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_function

early-a early-b: early-%:
	@$(MAKE) --no-print-directory REV=$* $(PLACED_STAGE)
	@$(SIGNOFF) run signoff/bulldog_$*$(CONFIG_SUFFIX).toml -j $(SIGNOFF_CORES) --early $(BUILD)/$*/$(PLACED_STAGE).def \
	  --out $(SIGNOFF_OUT)/ci_early_$*$(GRADE_SUFFIX)

# The release's sources through the design and bench checks of both revisions' configurations
grade-function-check: $(GRADE_SRC)/design.json
	@for config in bulldog_a$(CONFIG_SUFFIX) bulldog_b$(CONFIG_SUFFIX); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_$$config || exit 1; \
	done

# WHOLE SIGN-OFF
# Both releases to GDS, with the bank loop's proof of release 2.1 and its failing case, then the
# sign-off command on all four layouts, SIGNOFF_SIDE_BY_SIDE configurations at a time with
# SIGNOFF_CORES threads each, every run in its own folder with its log beside it, and the project's own
# checks of both releases. Every step runs, and the target fails if any of them failed. The 160 MHz
# release comes first. SIGNOFF_FLAGS=--record renews runs/signoff.csv from the same runs; side by side,
# each run writes its row as it ends. make record runs the same configurations one at a time with --record.
SIGNOFF_CONFIGS      := bulldog_a_160 bulldog_b_160 bulldog_a bulldog_b
SIGNOFF_SIDE_BY_SIDE ?= 1
SIGNOFF_FLAGS        ?=

signoff:
	@status=0; \
	for grade in 160 140; do \
	  for rev in a b; do \
	    $(MAKE) --no-print-directory GRADE=$$grade REV=$$rev route || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory GRADE=160 grade-proof || status=1; \
	$(MAKE) --no-print-directory GRADE=160 test-grade-proof || status=1; \
	mkdir -p $(SIGNOFF_OUT); \
	printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_SIDE_BY_SIDE) -I CONFIG sh -c \
	  '$(SIGNOFF) run signoff/CONFIG.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/CONFIG.log 2>&1; tail -1 $(SIGNOFF_OUT)/CONFIG.log' \
	  || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  tail -1 $(SIGNOFF_OUT)/$$config.log | grep -qE "^SIGNOFF (PASS|OPEN)" || status=1; \
	done; \
	for grade in 160 140; do \
	  $(MAKE) --no-print-directory GRADE=$$grade grade-project-checks || status=1; \
	done; \
	$(MAKE) --no-print-directory GRADE=160 REV=a test-macro-lead || status=1; \
	exit $$status

record:
	@status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) --record || status=1; \
	done; \
	exit $$status

# RELEASE
# The release bars on the layouts of record, each run in a folder of its own: release 1.5 with
# RELEASE_CONFIGS="bulldog_a bulldog_b", release 2.1 with the two 160 MHz configurations.
RELEASE_CONFIGS ?= $(SIGNOFF_CONFIGS)

release:
	@status=0; \
	for config in $(RELEASE_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_CORES) --release --out $(SIGNOFF_OUT)/release_$$config || status=1; \
	done; \
	exit $$status

# CI
# Both releases take the same steps. The new bench case must fail on the RTL of releases 1.4 and 2.0.
CI_STEPS := release-model-check function-check fix-bench-frozen test-check-floorplan test-spare-coverage test-project-checks \
            test-check-views
GRADE_CI_STEPS := grade-function-check ci-flow grade-floorplan-a grade-floorplan-b early-a early-b grade-scan-shift-a \
                  grade-scan-shift-b reset-x compare-pins release-pins test-release-pins test-grade-utilization \
                  test-spare-access test-spare-top-up
CI_GRADES := 160 140

scan-shift-a scan-shift-b: scan-shift-%:
	@$(MAKE) --no-print-directory REV=$* scan-shift

check-floorplan-a check-floorplan-b: check-floorplan-%:
	@$(MAKE) --no-print-directory REV=$* check-floorplan

ci:
	@for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	done
	@for grade in $(CI_GRADES); do \
	  for step in $(GRADE_CI_STEPS); do \
	    echo "== $$step, $$grade MHz"; \
	    $(MAKE) --no-print-directory GRADE=$$grade $$step || { echo "ci: $$step at $$grade MHz failed"; exit 1; }; \
	  done; \
	  if [ $$grade = 160 ]; then \
	    for step in grade-proof test-grade-proof; do \
	      echo "== $$step, $$grade MHz"; \
	      $(MAKE) --no-print-directory GRADE=$$grade $$step || { echo "ci: $$step at $$grade MHz failed"; exit 1; }; \
	    done; \
	  fi; \
	done
	@echo "ci: $(words $(CI_STEPS)) steps and $(words $(GRADE_CI_STEPS)) for each of $(words $(CI_GRADES)) grades passed, 0 failed"

# CLOCK TREE AND ROUTING
# These stages time the slow and the fast corner together, so the fast views join their stamps.
FAST_LIB     := $(PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                $(foreach m,$(MACROS),$(call view,lib,$(m)_fast_1p32V_m55C.lib))
CORNER_VIEWS := flow/corners.tcl flow/cut_resistance.tcl $(FAST_LIB)
ROUTE_STAGES := cts cts_repair global_route detail_route tree_eco eco final
export FAST_LIB RCX_RULES

.PHONY: $(ROUTE_STAGES) route gds

# Scripts that a stage sources beside its own
STAGE_SOURCES_cts := flow/macro_clock.tcl
STAGE_SOURCES_tree_eco := flow/macro_clock.tcl

define route_rules
$(LAYOUT)/$(1).sha: $(2) FORCE
	@scripts/stamp $$@ flow/$(1).tcl $(COMMON) $(CORNER_VIEWS) $(2) $(STAGE_SOURCES_$(1))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sha
	@echo "$(1), revision $(REV)"
	@start=$$$$(date +%s); STAGE_IN=$(2) STAGE_OUT=$(LAYOUT)/$(1) \
	  $(RUN_PNR) flow/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -40 $(LAYOUT)/$(1).log; exit 1; }; \
	  echo "report: $(1) took $$$$(($$$$(date +%s) - start)) s"
	@grep -h "^report:" $(LAYOUT)/$(1).log || true

$(1): $(LAYOUT)/$(1).odb
endef

$(eval $(call route_rules,cts,$(LAYOUT)/$(PLACED_STAGE).odb))
$(eval $(call route_rules,cts_repair,$(LAYOUT)/cts.odb))
$(eval $(call route_rules,global_route,$(LAYOUT)/cts_repair.odb))
$(eval $(call route_rules,detail_route,$(LAYOUT)/global_route.odb))
$(eval $(call route_rules,tree_eco,$(LAYOUT)/detail_route.odb))
$(eval $(call route_rules,eco,$(LAYOUT)/tree_eco.odb))
# The grade puts a stage of its own between these two.
FINAL_INPUT ?= $(LAYOUT)/eco.odb
$(eval $(call route_rules,final,$(FINAL_INPUT)))

# GDS
# The drawn cells and SRAMs of the kit take the place of their abstracts in the final DEF.
KLAYOUT   := klayout
CELL_GDS  := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
MACRO_GDS := $(foreach m,$(MACROS),$(SRAM_DIR)/gds/$(m).gds)

$(LAYOUT)/final.gds: $(LAYOUT)/final.odb flow/gds.py
	@echo "gds, revision $(REV)"
	@$(PINNED) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(LAYOUT)/final.def -rd gds_out=$(LAYOUT)/final.new.gds \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(LAYOUT)/gds.log 2>&1 || { tail -20 $(LAYOUT)/gds.log; exit 1; }
	@mv $(LAYOUT)/final.new.gds $@
	@grep "^gds:" $(LAYOUT)/gds.log

gds: $(LAYOUT)/final.gds

route: gds

# CHECKS OF THE RELEASES
include grade/checks.mk
include grade/proof.mk
include grade/access.mk
include fix/bench.mk
