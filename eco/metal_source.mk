METAL         := build/metal
METAL_SRC     := $(METAL)/src
METAL_PATCHES := eco/status_flag_rtl.patch eco/status_flag_model.patch eco/status_flag_bench.patch
METAL_CASES   := mask_limits mask_flag

.PHONY: metal-src metal-model-check metal-synth metal-bench-patched metal-bench-frozen

# PATCHED COPY
# Release 1.3 has the RTL of release 1.2, so the copy takes release 1.2's patches and then its own.
# Release 1.2's case is generated again, since its status words now carry the mask flag.
$(METAL)/src.sha: FORCE
	@scripts/stamp $@ $(ECO_INPUTS) $(ECO_PATCHES) $(METAL_PATCHES) eco/metal_source.mk

$(METAL_SRC)/design.json: $(METAL)/src.sha
	@echo "patched sources in $(METAL_SRC)"
	@rm -rf $(METAL_SRC).new
	@mkdir -p $(METAL_SRC).new/tests
	@cp -r rtl model tb design.json $(METAL_SRC).new/
	@cp -r tests/cases $(METAL_SRC).new/tests/
	@for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "  $$patch"; \
	  patch -d $(METAL_SRC).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(PINNED) $(PYTHON) $(METAL_SRC).new/model/generate_cases.py $(METAL_CASES) > $(METAL)/cases.log 2>&1 \
	  || { cat $(METAL)/cases.log; exit 1; }
	@rm -rf $(METAL_SRC)
	@mv $(METAL_SRC).new $(METAL_SRC)

metal-src: $(METAL_SRC)/design.json

metal-model-check: $(METAL_SRC)/design.json
	@cd $(METAL_SRC) && $(PINNED) $(PYTHON) -m unittest discover -s model

# SYNTHESIS
METAL_SYN := $(METAL)/synth

metal-synth: $(METAL_SRC)/design.json
	@$(MAKE) --no-print-directory SYN=$(METAL_SYN) RTL="$(addprefix $(METAL_SRC)/,$(SOURCE_RTL))" synth

# BENCH
# The copy's bench runs on the patched RTL, and its new case on release 1.3's RTL. That run must
# fail at exactly the status words whose mask flag is set, each differing from the expected word in
# bit 21 alone.
METAL_BENCH         := $(METAL)/bench
METAL_FROZEN        := $(METAL_BENCH)/frozen_rtl
METAL_FROZEN_ARGS   := +cases=$(METAL_SRC)/tests/cases +verilator+error+limit+100
METAL_FROZEN_MISSES := mask_flag:3
STATUS_MISMATCH     := s/^BENCH FAIL at edge .*: got \([0-9a-f]*\) (status [^)]*), expected \([0-9a-f]*\) (status [^)]*)$$/\1 \2/p

$(METAL_BENCH)/%.toml: eco/metal_source.mk
	@mkdir -p $(METAL_BENCH)
	@{ printf 'include = "signoff/bulldog_a.limits.toml"\ndesign = "%s"\n' \
	    $(if $(filter frozen_rtl,$*),$(METAL_FROZEN).json,$(METAL_SRC)/design.json); \
	  for macro in $(MACROS); do printf '[[macro]]\nname = "%s"\n' $$macro; done; } > $@

metal-bench-patched: $(METAL_SRC)/design.json $(METAL_BENCH)/patched.toml
	@$(PINNED) $(SIGNOFF) run $(METAL_BENCH)/patched.toml -j $(SIGNOFF_CORES) --only design,bench --out $(METAL_BENCH)/patched
	@echo "bench runs: $$(jq .figures.rtl_simulation_s $(METAL_BENCH)/patched/report.json) s of simulation"

metal-bench-frozen: $(ECO_SRC)/design.json $(METAL_SRC)/design.json $(METAL_BENCH)/frozen_rtl.toml
	@jq '.files |= map(sub("^$(METAL_SRC)/"; "$(ECO_SRC)/")) | .bench.plusargs = [$(foreach pair,$(METAL_FROZEN_MISSES),"+test=$(firstword $(subst :, ,$(pair))) $(METAL_FROZEN_ARGS)")]' \
	  $(METAL_SRC)/design.json > $(METAL_FROZEN).json
	@if $(PINNED) $(SIGNOFF) run $(METAL_BENCH)/frozen_rtl.toml -j $(SIGNOFF_CORES) --only design,bench --out $(METAL_FROZEN) \
	  > $(METAL_FROZEN).log 2>&1; then \
	  cat $(METAL_FROZEN).log; echo "release 1.3's RTL passed the new cases"; exit 1; \
	fi
	@for pair in $(METAL_FROZEN_MISSES); do \
	  log=$$(ls $(METAL_FROZEN)/bench/run.test=$${pair%:*},*.log 2>/dev/null); \
	  [ -n "$$log" ] || { cat $(METAL_FROZEN).log; echo "no run log of $${pair%:*}"; exit 1; }; \
	  misses=$$(grep -c "^BENCH FAIL at edge" "$$log"); \
	  flags=0; \
	  grep "^BENCH FAIL at edge" "$$log"; \
	  sed -n '$(STATUS_MISMATCH)' "$$log" > $(METAL_FROZEN)/words.txt; \
	  while read got expected; do \
	    if [ $$((0x$$got ^ 0x$$expected)) -eq $$((1 << 21)) ] && [ $$((0x$$expected >> 21 & 1)) -eq 1 ]; then \
	      flags=$$((flags + 1)); \
	    fi; \
	  done < $(METAL_FROZEN)/words.txt; \
	  if [ "$$misses" != "$${pair#*:}" ] || [ "$$flags" != "$$misses" ]; then \
	    echo "$$log: $$misses misses, $$flags of them on bit 21 of a status word alone, $${pair#*:} expected"; exit 1; \
	  fi; \
	done
	@echo "release 1.3's RTL failed the new case on the mask flag of the status words alone, as it must"
