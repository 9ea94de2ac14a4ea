ECO         ?= build/eco
ECO_SYN     ?= $(ECO)/synth
ECO_NETLIST ?= $(ECO_SYN)/$(TOP).v
ECO_LAYOUT  := $(ECO)/$(REV)
ECO_BUFFER  := sg13g2_buf_2
# The cells' fanout limit, which the patch and its buffers keep to
ECO_FANOUT_LIMIT := 8
ECO_PROOF   := $(ECO_LAYOUT)/proof
RUN_NETLIST_EQUIV = $(PINNED) tools/netlist_equiv.sh

.PHONY: eco-handoff eco-layout eco-layout-a eco-layout-b eco-proof eco-proof-a eco-proof-b test-eco-proof

# START
# Each release layout is copied once, and only a change of its content starts the ECO again. The rules
# are written out for each revision, so that make never takes a release layout for an intermediate file.
define start_rules
$(ECO)/$(1)/start.sha: $(BUILD)/$(1)/final.odb FORCE
	@scripts/stamp $$@ $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v

$(ECO)/$(1)/start.odb: $(ECO)/$(1)/start.sha
	@cp $(BUILD)/$(1)/final.def $(ECO)/$(1)/start.def
	@cp $(BUILD)/$(1)/final.v $(ECO)/$(1)/start.v
	@cp $(BUILD)/$(1)/final.odb $$@
endef

$(foreach revision,a b,$(eval $(call start_rules,$(revision))))

# PATCH
# One patch serves both revisions. It names only drivers that both release layouts share, since
# repair renamed, split and removed gates of the synthesized netlist in each.
ECO_PATCH  := $(ECO)/patch
ECO_STARTS := $(ECO)/a/start.v $(ECO)/b/start.v

$(ECO_PATCH)/patch.sha: $(NETLIST) eco-synth $(ECO)/a/start.odb $(ECO)/b/start.odb FORCE
	@scripts/stamp $@ scripts/eco_patch $(NETLIST) $(ECO_NETLIST) $(ECO_STARTS) $(CELL_LIB) $(MACRO_LEF)

$(ECO_PATCH)/patch.tcl: $(ECO_PATCH)/patch.sha
	@echo "functional patch"
	@$(PINNED) $(PYTHON) scripts/eco_patch --frozen $(NETLIST) --patched $(ECO_NETLIST) --layout $(ECO_STARTS) \
	  --liberty $(CELL_LIB) --lef $(MACRO_LEF) --buffer $(ECO_BUFFER) --out $@.new \
	  > $(ECO_PATCH)/patch.log 2>&1 || { cat $(ECO_PATCH)/patch.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(registers|pins|cells)" $(ECO_PATCH)/patch.log

$(ECO_LAYOUT)/patch.tcl: $(ECO_PATCH)/patch.tcl
	@cp $< $@

# LAYOUT
$(ECO_LAYOUT)/final.sha: $(ECO_LAYOUT)/start.odb $(ECO_LAYOUT)/patch.tcl FORCE
	@scripts/stamp $@ flow/eco_function.tcl $(COMMON) $(CORNER_VIEWS) $(ECO_LAYOUT)/start.sha $(ECO_LAYOUT)/patch.tcl

$(ECO_LAYOUT)/final.odb: $(ECO_LAYOUT)/final.sha
	@echo "functional ECO, revision $(REV)"
	@start=$$(date +%s); STAGE_IN=$(ECO_LAYOUT)/start.odb STAGE_OUT=$(ECO_LAYOUT)/final ECO_PATCH=$(ECO_LAYOUT)/patch.tcl \
	  ECO_FANOUT_LIMIT=$(ECO_FANOUT_LIMIT) \
	  $(RUN_PNR) flow/eco_function.tcl > $(ECO_LAYOUT)/final.log 2>&1 || { tail -40 $(ECO_LAYOUT)/final.log; exit 1; }; \
	  echo "report: functional ECO took $$(($$(date +%s) - start)) s"
	@grep -h "^report:" $(ECO_LAYOUT)/final.log

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.odb flow/gds.py
	@echo "gds, functional ECO, revision $(REV)"
	@$(PINNED) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO_LAYOUT)/final.def -rd gds_out=$(ECO_LAYOUT)/final.new.gds \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(ECO_LAYOUT)/gds.log 2>&1 || { tail -20 $(ECO_LAYOUT)/gds.log; exit 1; }
	@mv $(ECO_LAYOUT)/final.new.gds $@
	@grep "^gds:" $(ECO_LAYOUT)/gds.log

eco-layout: $(ECO_LAYOUT)/final.gds

eco-layout-a eco-layout-b: eco-layout-%:
	@$(MAKE) --no-print-directory REV=$* eco-layout

# PROOF
# The ECO's netlist against the release's, register by register: $(1) and $(2) are the two netlists,
# $(3) the work folder. With the patch's registers cut off the two must be equal, and whole they must
# differ at exactly those registers.
eco_proof = mkdir -p $(3) && \
  sed -n 's/^register {\{0,1\}\([^}]*\)}\{0,1\}$$/\1/p' $(ECO_LAYOUT)/patch.tcl | sort > $(3)/registers.txt && \
  { test -s $(3)/registers.txt || { echo "eco proof: the patch names no register"; exit 1; }; } && \
  { $(RUN_NETLIST_EQUIV) $(1) $(2) $(3)/unchanged $(3)/registers.txt \
    || { echo "eco proof: FAIL, registers outside the patch changed"; exit 1; }; } && \
  status=0 && { $(RUN_NETLIST_EQUIV) $(1) $(2) $(3)/whole "" || status=$$?; } && \
  { [ $$status -eq 1 ] || { echo "eco proof: FAIL, the patch's registers did not differ"; exit 1; }; } && \
  { sort $(3)/whole/differences.txt | cmp -s - $(3)/registers.txt \
    || { echo "eco proof: FAIL, the points that differ are not the patch's registers"; exit 1; }; } && \
  echo "eco proof: pass, exactly the $$(wc -l < $(3)/registers.txt) registers of the patch changed"

eco-proof: $(ECO_LAYOUT)/final.odb
	@$(call eco_proof,$(ECO_LAYOUT)/start.v,$(ECO_LAYOUT)/final.v,$(ECO_PROOF))

eco-proof-a eco-proof-b: eco-proof-%:
	@$(MAKE) --no-print-directory REV=$* eco-proof

# A copy of the ECO netlist with one gate outside the patch changed must fail the proof.
ECO_BAD := $(ECO_LAYOUT)/bad_proof

test-eco-proof: $(ECO_LAYOUT)/final.odb
	@mkdir -p $(ECO_BAD)
	@sed -f tests/cases/bad_eco_proof/gate.sed $(ECO_LAYOUT)/final.v > $(ECO_BAD)/final.v
	@! cmp -s $(ECO_LAYOUT)/final.v $(ECO_BAD)/final.v || { echo "the bad case changed no gate"; exit 1; }
	@if ( $(call eco_proof,$(ECO_LAYOUT)/start.v,$(ECO_BAD)/final.v,$(ECO_BAD)) ) > $(ECO_BAD).log 2>&1; then \
	  cat $(ECO_BAD).log; echo "the ECO proof passed a changed gate"; exit 1; \
	fi
	@grep -q "eco proof: FAIL, registers outside the patch changed" $(ECO_BAD).log || { cat $(ECO_BAD).log; exit 1; }
	@grep "^differs:" $(ECO_BAD).log
	@echo "the ECO proof failed the changed gate, as it must"

# HAND-OFF VIEWS
# The views of both ECO layouts, written and checked as those of the release layouts, in a folder of
# their own.
ECO_HANDOFF := $(ECO)/handoff

eco-handoff:
	@$(MAKE) --no-print-directory REV=a VIEW_LAYOUT=$(ECO)/a HANDOFF=$(ECO_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory REV=b VIEW_LAYOUT=$(ECO)/b HANDOFF=$(ECO_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory VIEW_LAYOUTS=$(ECO) HANDOFF=$(ECO_HANDOFF) VIEWS_OUT=$(ECO)/views check-views

