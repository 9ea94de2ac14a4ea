SPARE          ?= build/spare
SPARE_LAYOUT   := $(SPARE)/$(REV)
SPARE_SETTINGS := flow/settings_spare.tcl
SPARE_LEFS      = $(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)
SPARE_COVERAGE  = $(PYTHON) scripts/check_spare_coverage --lef $(SPARE_LEFS) --settings $(SETTINGS) $(SPARE_SETTINGS)

.PHONY: spare-layout spare-layout-a spare-layout-b spare-coverage test-spare-coverage spare-picture spare-picture-rev \
        spare-proof spare-proof-a spare-proof-b test-spare-proof spare-handoff

# START
# Release 1.2's layout of each revision is copied once, and only a change of its content starts the
# stage again.
define spare_start_rules
$(SPARE)/$(1)/start.sha: $(ECO)/$(1)/final.odb FORCE
	@scripts/stamp $$@ $(ECO)/$(1)/final.odb $(ECO)/$(1)/final.def $(ECO)/$(1)/final.v

$(SPARE)/$(1)/start.odb: $(SPARE)/$(1)/start.sha
	@cp $(ECO)/$(1)/final.def $(SPARE)/$(1)/start.def
	@cp $(ECO)/$(1)/final.v $(SPARE)/$(1)/start.v
	@cp $(ECO)/$(1)/final.odb $$@
endef

$(foreach revision,a b,$(eval $(call spare_start_rules,$(revision))))

# GROUP PLACES
$(SPARE_LAYOUT)/sites.sha: $(SPARE_LAYOUT)/start.odb FORCE
	@scripts/stamp $@ scripts/spare_sites scripts/check_floorplan $(SPARE_SETTINGS) $(SETTINGS) flow/settings_a.tcl \
	  $(SPARE_LAYOUT)/start.sha

$(SPARE_LAYOUT)/sites.txt: $(SPARE_LAYOUT)/sites.sha
	@echo "spare groups, revision $(REV)"
	@$(PINNED) $(PYTHON) scripts/spare_sites --def $(SPARE_LAYOUT)/start.def --lef $(SPARE_LEFS) \
	  --settings $(SETTINGS) $(SPARE_SETTINGS) --out $@.new > $(SPARE_LAYOUT)/sites.log 2>&1 \
	  || { cat $(SPARE_LAYOUT)/sites.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(east units|east end|groups|largest|note)" $(SPARE_LAYOUT)/sites.log

# LAYOUT
# A layout that leaves a cell over the radius from every whole group is not kept.
$(SPARE_LAYOUT)/final.sha: $(SPARE_LAYOUT)/sites.txt FORCE
	@scripts/stamp $@ flow/spare_cells.tcl flow/spare_ties.tcl $(SPARE_SETTINGS) $(COMMON) $(CORNER_VIEWS) $(SPARE_LAYOUT)/start.sha \
	  $(SPARE_LAYOUT)/sites.txt scripts/check_spare_coverage

$(SPARE_LAYOUT)/final.odb: $(SPARE_LAYOUT)/final.sha
	@echo "spare cells, revision $(REV)"
	@start=$$(date +%s); STAGE_IN=$(SPARE_LAYOUT)/start.odb STAGE_OUT=$(SPARE_LAYOUT)/final \
	  SPARE_SITES=$(SPARE_LAYOUT)/sites.txt SPARE_LEAVES=$(SPARE_LAYOUT)/leaves.txt \
	  $(RUN_PNR) flow/spare_cells.tcl > $(SPARE_LAYOUT)/final.log 2>&1 || { tail -40 $(SPARE_LAYOUT)/final.log; exit 1; }; \
	  echo "report: spare cells took $$(($$(date +%s) - start)) s"
	@grep -h "^report:" $(SPARE_LAYOUT)/final.log
	@$(SPARE_COVERAGE) --def $(SPARE_LAYOUT)/final.def > $(SPARE_LAYOUT)/coverage.log 2>&1; status=$$?; \
	  cat $(SPARE_LAYOUT)/coverage.log; \
	  if [ $$status -ne 0 ]; then mv $@ $(SPARE_LAYOUT)/final.failed.odb; exit 1; fi

$(SPARE_LAYOUT)/final.gds: $(SPARE_LAYOUT)/final.odb flow/gds.py
	@echo "gds, spare cells, revision $(REV)"
	@$(PINNED) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(SPARE_LAYOUT)/final.def -rd gds_out=$(SPARE_LAYOUT)/final.new.gds \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(SPARE_LEFS)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(SPARE_LAYOUT)/gds.log 2>&1 || { tail -20 $(SPARE_LAYOUT)/gds.log; exit 1; }
	@mv $(SPARE_LAYOUT)/final.new.gds $@
	@grep "^gds:" $(SPARE_LAYOUT)/gds.log

spare-layout: $(SPARE_LAYOUT)/final.gds

spare-layout-a spare-layout-b: spare-layout-%:
	@$(MAKE) --no-print-directory REV=$* spare-layout

# COVERAGE
spare-coverage: $(SPARE_LAYOUT)/final.odb
	@$(SPARE_COVERAGE) --def $(SPARE_LAYOUT)/final.def

# A layout whose far cell lies over the radius from the one whole group, beside a group that lacks
# its high tie, must fail.
test-spare-coverage:
	$(call expect_failure,spare_coverage,$(PYTHON) scripts/check_spare_coverage --def $(CASES)/spare_coverage/layout.def \
	  --lef $(SPARE_LEFS) --settings flow/settings_a.tcl $(SPARE_SETTINGS),\
	  'group 2 is not whole: no tiehi_1' 'FAIL spare coverage: cell far_cell lies 411.9 um from group 1')

# PICTURE
# The picture shows the macros and a mark on each whole group.
spare-picture-rev: $(SPARE_LAYOUT)/final.odb
	@$(SPARE_COVERAGE) --def $(SPARE_LAYOUT)/final.def --view $(SPARE_LAYOUT)/spare_view.def \
	  > $(SPARE_LAYOUT)/view.log 2>&1 || { cat $(SPARE_LAYOUT)/view.log; exit 1; }
	@DEF_FILE=$(SPARE_LAYOUT)/spare_view.def IMAGE=$(SPARE_LAYOUT)/spare.png $(RUN_VIEW) flow/picture.tcl \
	  > $(SPARE_LAYOUT)/picture.log 2>&1 || { tail -20 $(SPARE_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $(SPARE_LAYOUT)/spare.png"

spare-picture:
	@$(MAKE) --no-print-directory REV=a spare-picture-rev
	@$(MAKE) --no-print-directory REV=b spare-picture-rev

# PROOF
# The layout with spare cells against release 1.2's, register by register: every register of release
# 1.2 is paired and proved equal, and the registers that only the new netlist has are exactly its spare
# flops.
SPARE_PROOF := $(SPARE_LAYOUT)/proof

spare_proof = mkdir -p $(3) && \
  { $(RUN_NETLIST_EQUIV) $(1) $(2) $(3) "" > $(3).log 2>&1 || { cat $(3).log; echo "spare proof: FAIL, registers changed"; exit 1; }; } && \
  flops=$$(grep -c "^ *sg13g2_sdfrbpq_[0-9]* *$(SPARES_CHECKED)" $(2)) && \
  grep -qx "registers: [0-9]* paired, 0 only in the first netlist, $$flops only in the second" $(3).log \
    || { cat $(3).log; echo "spare proof: FAIL, the unpaired registers are not the $$flops spare flops"; exit 1; } && \
  grep "^registers:" $(3).log && \
  echo "spare proof: pass, every register of the release proved equal, and $$flops spare flops added"

spare-proof: $(SPARE_LAYOUT)/final.odb
	@$(call spare_proof,$(SPARE_LAYOUT)/start.v,$(SPARE_LAYOUT)/final.v,$(SPARE_PROOF))

spare-proof-a spare-proof-b: spare-proof-%:
	@$(MAKE) --no-print-directory REV=$* spare-proof

# A copy of the netlist with one gate of the release changed must fail the proof.
SPARE_BAD := $(SPARE_LAYOUT)/bad_proof

test-spare-proof: $(SPARE_LAYOUT)/final.odb
	@mkdir -p $(SPARE_BAD)
	@sed -f tests/cases/bad_eco_proof/gate.sed $(SPARE_LAYOUT)/final.v > $(SPARE_BAD)/final.v
	@! cmp -s $(SPARE_LAYOUT)/final.v $(SPARE_BAD)/final.v || { echo "the bad case changed no gate"; exit 1; }
	@if ( $(call spare_proof,$(SPARE_LAYOUT)/start.v,$(SPARE_BAD)/final.v,$(SPARE_BAD)/proof) ) > $(SPARE_BAD).log 2>&1; then \
	  cat $(SPARE_BAD).log; echo "the spare proof passed a changed gate"; exit 1; \
	fi
	@grep -q "spare proof: FAIL, registers changed" $(SPARE_BAD).log || { cat $(SPARE_BAD).log; exit 1; }
	@grep "^differs:" $(SPARE_BAD).log
	@echo "the spare proof failed the changed gate, as it must"

# HAND-OFF VIEWS
SPARE_HANDOFF := $(SPARE)/handoff

spare-handoff:
	@$(MAKE) --no-print-directory REV=a VIEW_LAYOUT=$(SPARE)/a HANDOFF=$(SPARE_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory REV=b VIEW_LAYOUT=$(SPARE)/b HANDOFF=$(SPARE_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory VIEW_LAYOUTS=$(SPARE) HANDOFF=$(SPARE_HANDOFF) VIEWS_OUT=$(SPARE)/views check-views
