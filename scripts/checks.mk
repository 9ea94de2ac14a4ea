# STAGES
# The scan simulation and the pin comparison read CHECK_STAGE, and the clock and top-metal checks read
# the routed stage. Set CHECK_STAGE=final once the routed layouts exist.
CHECKS_OUT     := build/checks
CHECK_STAGE    ?= detail_place
ROUTED_STAGE   ?= final
SCAN_NETLIST   ?= $(LAYOUT)/$(CHECK_STAGE).v
RESET_NETLIST  ?= $(NETLIST)
ROUTED_DEF     ?= $(LAYOUT)/$(ROUTED_STAGE).def
ROUTED_GDS     ?= $(LAYOUT)/$(ROUTED_STAGE).gds
ROUTED_SPEF    ?=
RCX_RULES      := $(PLATFORM)/rcx_patterns.rules
# Mode, clock and the plan's insertion budget in ns. The functional budget keeps the reset's bound;
# a shift cycle of 40 ns leaves the scan clock twice as much.
CLOCK_MODES    := func:clk:2.5 shift:scan_clk:5.0
# The plan's spread budgets at the slow corner, in ns.
# The 160 MHz grade clocks each SRAM ahead of its capture flops, so its macros are held to that lead
# instead.
CLOCK_BUDGETS   = SPREAD_BUDGET=0.30 $(if $(filter 160,$(GRADE)),MACRO_LEAD_WINDOW="0.2 0.3",MACRO_SPREAD_BUDGET=0.35)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
CASES          := tests/cases
# Spare cells are known by this name prefix
SPARES_CHECKED := spare_

.PHONY: test-spare-checks scan-shift reset-x compare-pins utilization clock-skew top-metal \
        test-project-checks test-north-strip test-scan-shift test-reset-x test-compare-pins test-utilization \
        test-clock-skew test-top-metal

# SCAN SHIFT
scan-shift:
	@echo "scan shift, revision $(REV), $(SCAN_NETLIST)"
	@$(PYTHON) scripts/check_scan_shift --netlist $(SCAN_NETLIST) --chains $(LAYOUT)/scan_stitch.chains \
	  --bench scripts/scan_shift_tb.sv --simulator "$(RUN_SIM)" --log $(CHECKS_OUT)/$(REV)/scan_shift.log \
	  $(if $(SPARES),--spares $(SPARES))

# RESET FROM UNKNOWN
reset-x:
	@echo "reset from unknown, $(RESET_NETLIST)"
	@$(PYTHON) scripts/check_reset_x --netlist $(RESET_NETLIST) --bench scripts/reset_x_tb.sv --simulator "$(RUN_SIM)" \
	  --log $(CHECKS_OUT)/reset_x.log

# PINS OF REVISION B AGAINST A
compare-pins:
	@echo "pin comparison, $(CHECK_STAGE)"
	@$(PYTHON) scripts/compare_pins --reference $(BUILD)/a/$(CHECK_STAGE).def --revision $(BUILD)/b/$(CHECK_STAGE).def \
	  --settings flow/settings_a.tcl

# UTILIZATION
utilization:
	@echo "utilization, revision $(REV)"
	@$(PYTHON) scripts/check_utilization --def $(UNREPAIRED) --settings $(SETTINGS) \
	  --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) $(if $(SPARES),--spares $(ROUTED_DEF) $(SPARES))

# CLOCK SKEW AND INSERTION DELAY
# One run a mode, each with the clock that the mode times.
clock-skew:
	@mkdir -p $(CHECKS_OUT)/$(REV)
	@for pair in $(CLOCK_MODES); do \
	  mode=$${pair%%:*}; rest=$${pair#*:}; clock=$${rest%%:*}; insertion=$${rest##*:}; \
	  echo "clock skew, revision $(REV), $$clock in $$mode"; \
	  $(CLOCK_BUDGETS) INSERTION_BUDGET=$$insertion LAYOUT_DEF=$(ROUTED_DEF) MODE_SDC=sdc/$$mode.sdc CLOCK=$$clock SPEF=$(ROUTED_SPEF) RCX_RULES=$(RCX_RULES) \
	    SPEF_OUT=$(CHECKS_OUT)/$(REV)/clock_skew.spef $(RUN_PNR) scripts/clock_skew.tcl \
	    > $(CHECKS_OUT)/$(REV)/clock_skew_$$mode.log 2>&1; status=$$?; \
	  grep -E "^(insertion|skew|macro|pass|FAIL)" $(CHECKS_OUT)/$(REV)/clock_skew_$$mode.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q "^FAIL" $(CHECKS_OUT)/$(REV)/clock_skew_$$mode.log || tail -20 $(CHECKS_OUT)/$(REV)/clock_skew_$$mode.log; \
	    exit 1; \
	  fi; \
	done

# CLOCK GATE SINKS
# Where a gate's registers sit around the middle pair, and when its clock reaches them. An analysis
# for the run records, on the SPEF that clock-skew extracts.
GATE ?= u_cg_readout.u_cell
gate-sinks:
	@LAYOUT_DEF=$(ROUTED_DEF) SPEF=$(or $(ROUTED_SPEF),$(CHECKS_OUT)/$(REV)/clock_skew.spef) MODE_SDC=sdc/func.sdc \
	  GATE=$(GATE) PAIR="$(shell sed -n '/^set pair_\(upper\|lower\)/,/}/p' flow/settings_a.tcl | grep -o 'u_stitch[^ ]*')" \
	  $(RUN_PNR) scripts/gate_sinks.tcl > $(CHECKS_OUT)/$(REV)/gate_sinks.log 2>&1 \
	  || { tail -20 $(CHECKS_OUT)/$(REV)/gate_sinks.log; exit 1; }
	@grep -E "^(pair|gate|sinks|unit|u_|FAIL)" $(CHECKS_OUT)/$(REV)/gate_sinks.log

# TOPMETAL2
top-metal:
	@echo "top metal, revision $(REV), $(ROUTED_GDS)"
	@$(KLAYOUT_PYTHON) scripts/check_top_metal --gds $(ROUTED_GDS) --top $(TOP)

# BAD INPUTS
# Each check must fail on its case, with the message that names the fault.
define expect_failure
	@mkdir -p $(CHECKS_OUT)/cases
	@if $(2) > $(CHECKS_OUT)/cases/$(1).log 2>&1; then \
	  cat $(CHECKS_OUT)/cases/$(1).log; echo "$(1): the check passed a bad input"; exit 1; \
	fi
	@for message in $(3); do \
	  grep -qF -- "$$message" $(CHECKS_OUT)/cases/$(1).log \
	    || { cat $(CHECKS_OUT)/cases/$(1).log; echo "$(1): no '$$message' in the failure"; exit 1; }; \
	done
	@echo "$(1): failed as it must"
endef

test-scan-shift:
	$(call expect_failure,bad_scan_chain,$(PYTHON) scripts/check_scan_shift --netlist $(CASES)/bad_scan_chain/netlist.v \
	  --chains $(CASES)/bad_scan_chain/chains --bench scripts/scan_shift_tb.sv --simulator "$(RUN_SIM)" \
	  --log $(CHECKS_OUT)/cases/bad_scan_chain.sim.log,'chain 5 lost or changed' 'FAIL scan shift')

test-reset-x:
	$(call expect_failure,bad_reset_x,$(PYTHON) scripts/check_reset_x --netlist $(CASES)/bad_reset_x/netlist.v \
	  --bench scripts/reset_x_tb.sv --simulator "$(RUN_SIM)" --log $(CHECKS_OUT)/cases/bad_reset_x.sim.log,\
	  'res_valid unknown in cycle 0 of reset' 'FAIL reset from unknown')

test-compare-pins:
	$(call expect_failure,bad_pins,$(PYTHON) scripts/compare_pins --reference $(CASES)/bad_pins/revision_a.def \
	  --revision $(CASES)/bad_pins/revision_b.def --settings $(CASES)/bad_pins/settings.tcl,\
	  'west pin ddc_type[1] moved' "east pin res_valid moved from ['Metal3'] to ['Metal4']" 'north pins out of order' 'FAIL pin comparison')

test-utilization:
	$(call expect_failure,sparse_utilization,$(PYTHON) scripts/check_utilization --def $(CASES)/sparse_layout/layout.def \
	  --settings flow/settings_a.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF),'FAIL utilization: 4.93 %')

test-clock-skew:
	@mkdir -p $(CHECKS_OUT)/cases
	$(call expect_failure,missing_routed_layout,LAYOUT_DEF=$(CHECKS_OUT)/cases/missing.def MODE_SDC=$(CASES)/sparse_layout/clock.sdc \
	  CLOCK=clk RCX_RULES=$(RCX_RULES) SPEF_OUT=$(CHECKS_OUT)/cases/clock_skew.spef $(RUN_PNR) scripts/clock_skew.tcl,\
	  'FAIL clock skew: no routed layout')
	$(call expect_failure,unrouted_layout,LAYOUT_DEF=$(CASES)/sparse_layout/layout.def MODE_SDC=$(CASES)/sparse_layout/clock.sdc \
	  CLOCK=clk RCX_RULES=$(RCX_RULES) SPEF_OUT=$(CHECKS_OUT)/cases/clock_skew.spef $(RUN_PNR) scripts/clock_skew.tcl,\
	  'holds no routed net' 'FAIL clock skew')
	$(call expect_failure,tight_clock_budget,SPREAD_BUDGET=0.30 MACRO_SPREAD_BUDGET=0.35 INSERTION_BUDGET=0.0 PLACED_ONLY=1 \
	  LAYOUT_DEF=$(CASES)/sparse_layout/layout.def MODE_SDC=$(CASES)/sparse_layout/clock.sdc \
	  CLOCK=clk RCX_RULES=$(RCX_RULES) SPEF_OUT=$(CHECKS_OUT)/cases/clock_skew.spef $(RUN_PNR) scripts/clock_skew.tcl,\
	  'FAIL clock skew: latest arrival')

test-top-metal:
	@mkdir -p $(CHECKS_OUT)/cases
	@$(KLAYOUT_PYTHON) scripts/check_top_metal --gds $(CASES)/top_metal_clean/layout.gds.txt --top $(TOP) \
	  > $(CHECKS_OUT)/cases/top_metal_clean.log 2>&1 || { cat $(CHECKS_OUT)/cases/top_metal_clean.log; exit 1; }
	@echo "top_metal_clean: passed as it must"
	$(call expect_failure,top_metal_bad,$(KLAYOUT_PYTHON) scripts/check_top_metal \
	  --gds $(CASES)/top_metal_bad/layout.gds.txt --top $(TOP),\
	  '2 shapes on TopMetal2' 'TopMetal1 lines 4.000 um apart' 'TopMetal2 lines 3.000 um apart' 'FAIL top metal')

test-spare-checks:
	$(call expect_failure,spare_on_chain,$(PYTHON) scripts/check_floorplan --def $(CASES)/spare_on_chain/layout.def \
	  --settings flow/settings_a.tcl --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF) --spares $(SPARES_CHECKED),\
	  'spare flop spare_0_flop_0 lies on a chain' 'spare flop spare_0_flop_1 pin SCD is not tied low' 'FAIL scan chains')
	$(call expect_failure,spare_in_chain,$(PYTHON) scripts/check_scan_shift --netlist $(CASES)/bad_scan_chain/netlist.v \
	  --chains $(CASES)/spare_in_chain/chains --bench scripts/scan_shift_tb.sv --simulator "$(RUN_SIM)" \
	  --log $(CHECKS_OUT)/cases/spare_in_chain.sim.log --spares $(SPARES_CHECKED),\
	  'chain 2 lists spare flop spare_0_flop_0' 'FAIL scan shift')

# Revision B cut by 23 rows, where 7 % of revision A's height takes 24. A's height comes from its
# layout, from die_size or from the width and aspect, and each must fail the cut.
STRIP_CASE := $(PYTHON) scripts/check_floorplan --def $(CASES)/short_north_strip/layout.def --lef $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
STRIP_FAULT := 'FAIL north strip: 86.94 um' 'takes 24 rows (90.72 um) and a die 1164.24 um high'

test-north-strip:
	$(call expect_failure,short_north_strip,$(STRIP_CASE) --settings flow/settings_b.tcl,\
	  $(STRIP_FAULT) '(from the width and aspect)')
	$(call expect_failure,short_north_strip_grade,$(STRIP_CASE) --settings flow/settings_b_160.tcl,\
	  $(STRIP_FAULT) '(from die_size)')
	$(call expect_failure,short_north_strip_reference,$(STRIP_CASE) --settings flow/settings_b.tcl \
	  --reference $(CASES)/short_north_strip/revision_a.def,$(STRIP_FAULT) '(from the reference layout)')

test-project-checks: test-scan-shift test-reset-x test-compare-pins test-utilization test-clock-skew test-top-metal \
                     test-spare-checks test-north-strip

# HAND-OFF VIEWS
# LEF, SDC and timing models of both revisions against the routed layouts and the timer, one timer
# session a revision and corner.
VIEWS_OUT   ?= $(CHECKS_OUT)/views
corner_libs  = $(subst slow_1p08V_125C,$(CELL_CORNER_$(1)),$(CELL_LIB)) \
               $(foreach m,$(MACROS),$(call view,lib,$(m)_$(MACRO_CORNER_$(1)).lib))

.PHONY: check-views test-check-views

VIEW_LAYOUTS ?= $(BUILD)

check-views:
	@echo "hand-off views, $(HANDOFF)"
	@$(PYTHON) scripts/check_views --views $(HANDOFF) --layouts $(VIEW_LAYOUTS) --settings flow/settings_a.tcl \
	  --corners $(CORNERS) $(foreach corner,$(CORNERS),--libraries $(corner) "$(strip $(call corner_libs,$(corner)))") \
	  --timer "$(RUN_PNR) flow/check_views.tcl" --log $(VIEWS_OUT)

test-check-views:
	$(call expect_failure,bad_views,$(PYTHON) scripts/check_views --views $(CASES)/bad_views --layouts $(CASES)/bad_views \
	  --settings $(CASES)/bad_views/settings.tcl --corners slow --timer-logs $(CASES)/bad_views/timer \
	  --log $(CHECKS_OUT)/cases/bad_views,\
	  'FAIL a views: no $(CASES)/bad_views/bulldog_acp_a.gds' \
	  'FAIL a lef: north pin scan_in on TopMetal2' 'FAIL a lef: pin scan_in has a shape on TopMetal2' \
	  'FAIL a lef: obstruction has a shape on TopMetal2' 'FAIL a lef: west pin ddc_data[1] on Metal4' \
	  'FAIL b lef against a: west pin ddc_data[0] moved from Metal3' \
	  'FAIL a sdc: line 5 reads another file' 'FAIL a sdc: line 6 calls set' 'FAIL a sdc: line 7 takes the Tcl variable' \
	  'FAIL a sdc: line 13 calls expr inside brackets' \
	  'FAIL a slow: reading the SDC: [WARNING] port' 'FAIL a slow: net of input3/X has no parasitics' \
	  'FAIL a slow: port swp_trigger is no pin of the model' 'FAIL a slow: res_valid late rise: model 4.0950 ns' \
	  'FAIL views:')
