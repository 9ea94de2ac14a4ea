METAL          ?= build/metal
SPARE          ?= build/spare
METAL_NETLIST  ?= $(METAL)/synth/$(TOP).v
# Release 1.3 has release 1.2's netlist, with the spare cells added in its layouts alone.
METAL_RELEASE  ?= $(ECO_NETLIST)
METAL_LAYOUT   := $(METAL)/$(REV)
METAL_PROOF    := $(METAL_LAYOUT)/proof
# Wiring may change on these layers alone. Metal5, its vias and the layers above stay as released.
METAL_LAYERS   := Metal1-Metal4
export METAL_LAYERS

.PHONY: metal-layout metal-layout-a metal-layout-b metal-proof metal-proof-a metal-proof-b test-metal-proof \
        metal-picture metal-picture-rev metal-handoff

# START
# Release 1.3's layout of each revision is copied once, and only a change of its content starts the
# change again.
define metal_start_rules
$(METAL)/$(1)/start.sha: $(SPARE)/$(1)/final.odb FORCE
	@scripts/stamp $$@ $(SPARE)/$(1)/final.odb $(SPARE)/$(1)/final.def $(SPARE)/$(1)/final.v

$(METAL)/$(1)/start.odb: $(METAL)/$(1)/start.sha
	@cp $(SPARE)/$(1)/final.def $(METAL)/$(1)/start.def
	@cp $(SPARE)/$(1)/final.v $(METAL)/$(1)/start.v
	@cp $(SPARE)/$(1)/final.odb $$@
endef

$(foreach revision,a b,$(eval $(call metal_start_rules,$(revision))))

# PATCH
# One logical patch serves both revisions: each revision's copy is taken against both layouts, so
# that it names only drivers that they share.
METAL_REVISIONS ?= a b
METAL_STARTS    := $(foreach revision,$(METAL_REVISIONS),$(METAL)/$(revision)/start.v)

METAL_SYNTHESIS ?= metal-synth

$(METAL_LAYOUT)/patch.sha: $(METAL_SYNTHESIS) $(foreach revision,$(METAL_REVISIONS),$(METAL)/$(revision)/start.odb) FORCE
	@scripts/stamp $@ scripts/metal_patch scripts/eco_patch $(METAL_RELEASE) $(METAL_NETLIST) $(METAL_STARTS) \
	  $(CELL_LIB) $(MACRO_LEF)

$(METAL_LAYOUT)/patch.txt: $(METAL_LAYOUT)/patch.sha
	@echo "metal patch, revision $(REV)"
	@$(PINNED) $(PYTHON) scripts/metal_patch --frozen $(METAL_RELEASE) --patched $(METAL_NETLIST) \
	  --layout $(METAL_STARTS) --liberty $(CELL_LIB) --lef $(MACRO_LEF) --out $@.new \
	  > $(METAL_LAYOUT)/patch.log 2>&1 || { cat $(METAL_LAYOUT)/patch.log; exit 1; }
	@mv $@.new $@
	@grep -E "^(registers|cells|spare|pins)" $(METAL_LAYOUT)/patch.log

# LAYOUT
# The patch on the database, with spares joined, loads moved and every changed net's wiring taken off
# (patched.*). The changed nets are then routed apart from the rest, and their wiring is spliced into
# the patched database. Where the router leaves a violation at a spare's pin or at a branch's
# terminal, the edit is made again without that spare, and the branch is drawn elsewhere.
METAL_ATTEMPTS := 4

$(METAL_LAYOUT)/final.sha: $(METAL_LAYOUT)/start.odb $(METAL_LAYOUT)/patch.txt FORCE
	@scripts/stamp $@ flow/metal_eco.tcl flow/metal_route.tcl flow/settings_spare.tcl $(COMMON) $(CORNER_VIEWS) \
	  $(METAL_LAYOUT)/start.sha $(METAL_LAYOUT)/patch.txt

$(METAL_LAYOUT)/final.odb: $(METAL_LAYOUT)/final.sha
	@echo "metal-only change, revision $(REV)"
	@start=$$(date +%s); avoid=""; attempt=1; rm -f $(METAL_LAYOUT)/final.avoid; \
	while :; do \
	  STAGE_IN=$(METAL_LAYOUT)/start.odb STAGE_OUT=$(METAL_LAYOUT)/patched METAL_PATCH=$(METAL_LAYOUT)/patch.txt \
	    METAL_AVOID="$$avoid" $(RUN_PNR) flow/metal_eco.tcl > $(METAL_LAYOUT)/patched.log 2>&1 \
	    || { tail -40 $(METAL_LAYOUT)/patched.log; exit 1; }; \
	  grep -h "^report:" $(METAL_LAYOUT)/patched.log; \
	  STAGE_IN=$(METAL_LAYOUT)/patched.odb STAGE_OUT=$(METAL_LAYOUT)/final METAL_AVOID="$$avoid" \
	    $(RUN_PNR) flow/metal_route.tcl > $(METAL_LAYOUT)/final.log 2>&1 && break; \
	  if [ -s $(METAL_LAYOUT)/final.avoid ] && [ $$attempt -lt $(METAL_ATTEMPTS) ]; then \
	    avoid="$$avoid $$(cat $(METAL_LAYOUT)/final.avoid)"; rm $(METAL_LAYOUT)/final.avoid; \
	    attempt=$$((attempt + 1)); echo "report: router violations left at$$avoid, which attempt $$attempt avoids"; \
	  else \
	    tail -40 $(METAL_LAYOUT)/final.log; exit 1; \
	  fi; \
	done; \
	grep -h "^report:" $(METAL_LAYOUT)/final.log; \
	echo "report: metal-only change took $$(($$(date +%s) - start)) s in $$attempt attempts"

$(METAL_LAYOUT)/final.gds: $(METAL_LAYOUT)/final.odb flow/gds.py
	@echo "gds, metal-only change, revision $(REV)"
	@$(PINNED) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(METAL_LAYOUT)/final.def -rd gds_out=$(METAL_LAYOUT)/final.new.gds \
	  -rd tech_file=$(PLATFORM)/sg13g2.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEF)" -rd gds_files="$(CELL_GDS) $(MACRO_GDS)" \
	  > $(METAL_LAYOUT)/gds.log 2>&1 || { tail -20 $(METAL_LAYOUT)/gds.log; exit 1; }
	@mv $(METAL_LAYOUT)/final.new.gds $@
	@grep "^gds:" $(METAL_LAYOUT)/gds.log

metal-layout: $(METAL_LAYOUT)/final.gds

metal-layout-a metal-layout-b: metal-layout-%:
	@$(MAKE) --no-print-directory REV=$* metal-layout

# PROOF
# The change's netlist against release 1.3's, register by register: $(1) and $(2) are the two
# netlists, $(3) the work folder. The changed registers are the status bit's register and the spare
# flop that holds the new flag. That flop's clock and reset pins are joined by the change as its data
# pin is, so the release netlist's copy takes the same clock and reset nets first. With the changed
# registers cut off, the two must then be equal, and whole they must differ at exactly those registers.
metal_proof = mkdir -p $(3) && sort $(METAL_LAYOUT)/patched.registers > $(3)/registers.txt && \
  { test -s $(3)/registers.txt || { echo "metal proof: the change names no register"; exit 1; }; } && \
  awk 'FNR == NR { net[$$1 " " $$2] = $$3; next } \
    /^ *[A-Za-z0-9_]+ [^ ]+ \(/ { instance = $$2 } \
    { for (key in net) { split(key, part, " "); \
        if (part[1] == instance) gsub("\\." part[2] "\\([^)]*\\)", "." part[2] "(" net[key] ")") } print }' \
    $(METAL_LAYOUT)/patched.joins $(1) > $(3)/release.v && \
  { ! cmp -s $(1) $(3)/release.v || { echo "metal proof: no clock or reset pin was joined in the release's copy"; exit 1; }; } && \
  { $(RUN_NETLIST_EQUIV) $(3)/release.v $(2) $(3)/unchanged $(3)/registers.txt \
    || { echo "metal proof: FAIL, registers outside the change differ"; exit 1; }; } && \
  status=0 && { $(RUN_NETLIST_EQUIV) $(3)/release.v $(2) $(3)/whole "" || status=$$?; } && \
  { [ $$status -eq 1 ] || { echo "metal proof: FAIL, the changed registers did not differ"; exit 1; }; } && \
  { sort $(3)/whole/differences.txt | cmp -s - $(3)/registers.txt \
    || { echo "metal proof: FAIL, the points that differ are not the changed registers"; exit 1; }; } && \
  echo "metal proof: pass, exactly the $$(wc -l < $(3)/registers.txt) registers of the change differ"

metal-proof: $(METAL_LAYOUT)/final.odb
	@$(call metal_proof,$(METAL_LAYOUT)/start.v,$(METAL_LAYOUT)/final.v,$(METAL_PROOF))

metal-proof-a metal-proof-b: metal-proof-%:
	@$(MAKE) --no-print-directory REV=$* metal-proof

# A copy of the change's netlist with one gate outside it changed must fail the proof.
METAL_BAD := $(METAL_LAYOUT)/bad_proof

test-metal-proof: $(METAL_LAYOUT)/final.odb
	@mkdir -p $(METAL_BAD)
	@sed -f tests/cases/bad_eco_proof/gate.sed $(METAL_LAYOUT)/final.v > $(METAL_BAD)/final.v
	@! cmp -s $(METAL_LAYOUT)/final.v $(METAL_BAD)/final.v || { echo "the bad case changed no gate"; exit 1; }
	@if ( $(call metal_proof,$(METAL_LAYOUT)/start.v,$(METAL_BAD)/final.v,$(METAL_BAD)) ) > $(METAL_BAD).log 2>&1; then \
	  cat $(METAL_BAD).log; echo "the metal proof passed a changed gate"; exit 1; \
	fi
	@grep -q "metal proof: FAIL, registers outside the change differ" $(METAL_BAD).log || { cat $(METAL_BAD).log; exit 1; }
	@grep "^differs:" $(METAL_BAD).log
	@echo "the metal proof failed the changed gate, as it must"

# PICTURE
# The picture shows the spares that the change takes and the new wiring that the change's own routing
# session drew (a branch, where a net keeps its release wiring), without rows or tracks, in a window
# round them. The nets lose their pins, since most of the cells that they join are left out.
METAL_VIEW_MARGIN := 40000     # DEF units round the spares taken

metal-picture-rev: $(METAL_LAYOUT)/final.odb
	@window=$$(awk 'FNR == NR { keep[$$1] = 1; next } \
	  /^ *- / && ($$2 in keep) { for (i = 1; i < NF; i++) if ($$i == "(") { x = $$(i + 1); y = $$(i + 2); break } \
	    if (!count++ || x < x1) x1 = x; if (count == 1 || y < y1) y1 = y; \
	    if (count == 1 || x > x2) x2 = x; if (count == 1 || y > y2) y2 = y } \
	  /^END COMPONENTS/ { exit } \
	  END { m = $(METAL_VIEW_MARGIN); print x1 - m, y1 - m, x2 + m, y2 + m }' \
	  $(METAL_LAYOUT)/patched.spares $(METAL_LAYOUT)/final.def); \
	awk -v layout=$(METAL_LAYOUT)/final.def -v window="$$window" 'FILENAME != layout { keep[$$1] = 1; next } \
	  /^DIEAREA / { split(window, w, " "); print "DIEAREA ( " w[1] " " w[2] " ) ( " w[3] " " w[4] " ) ;"; next } \
	  /^(ROW|TRACKS|GCELLGRID) / { next } \
	  /^(COMPONENTS|NETS) / { section = $$1; entries = 0; lines = 0; next } \
	  /^(SPECIALNETS|PINS) / { section = "SKIP"; next } \
	  section == "SKIP" { if (/^END (SPECIALNETS|PINS)/) section = ""; next } \
	  section != "" && /^END / { print section " " entries " ;"; for (i = 1; i <= lines; i++) print held[i]; \
	    print; section = ""; next } \
	  section != "" && /^ *- / { take = ($$2 in keep); entries += take } \
	  section == "NETS" { gsub(/\( [A-Za-z_\\][^ ()]* [^ ()]+ \)/, "") } \
	  section != "" { if (take) held[++lines] = $$0; next } \
	  { print }' $(METAL_LAYOUT)/patched.spares $(METAL_LAYOUT)/patched.nets $(METAL_LAYOUT)/final.def \
	  > $(METAL_LAYOUT)/metal_view.def
	@$(PYTHON) scripts/wires_view --wires $(METAL_LAYOUT)/final.wires --def $(METAL_LAYOUT)/metal_view.def \
	  --out $(METAL_LAYOUT)/metal_new.def
	@DEF_FILE=$(METAL_LAYOUT)/metal_new.def IMAGE=$(METAL_LAYOUT)/metal.png $(RUN_VIEW) flow/picture.tcl \
	  > $(METAL_LAYOUT)/picture.log 2>&1 || { tail -20 $(METAL_LAYOUT)/picture.log; exit 1; }
	@echo "picture: $(METAL_LAYOUT)/metal.png"

metal-picture:
	@$(MAKE) --no-print-directory REV=a metal-picture-rev
	@$(MAKE) --no-print-directory REV=b metal-picture-rev

# HAND-OFF VIEWS
METAL_HANDOFF := $(METAL)/handoff

metal-handoff:
	@$(MAKE) --no-print-directory REV=a VIEW_LAYOUT=$(METAL)/a HANDOFF=$(METAL_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory REV=b VIEW_LAYOUT=$(METAL)/b HANDOFF=$(METAL_HANDOFF) handoff-rev
	@$(MAKE) --no-print-directory VIEW_LAYOUTS=$(METAL) HANDOFF=$(METAL_HANDOFF) VIEWS_OUT=$(METAL)/views check-views
