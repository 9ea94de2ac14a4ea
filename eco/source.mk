ECO         := build/eco
ECO_SRC     := $(ECO)/src
ECO_PATCHES := eco/mask_rule_rtl.patch eco/mask_rule_model.patch eco/mask_rule_bench.patch
ECO_CASES   := mask_limits
ECO_INPUTS   = $(SOURCE_RTL) $(sort $(wildcard model/*.py tb/*)) design.json $(sort $(shell find tests/cases -type f))

.PHONY: eco-src eco-model-check eco-synth eco-bench-patched eco-bench-frozen

# PATCHED COPY
# The copy's design description names build/eco/src, so that sign-off reaches the patched files from
# the project's root. A copy that fails to patch or generate is left in src.new and never replaces src.
$(ECO)/src.sha: FORCE
	@scripts/stamp $@ $(ECO_INPUTS) $(ECO_PATCHES) eco/source.mk

$(ECO_SRC)/design.json: $(ECO)/src.sha
	@echo "patched sources in $(ECO_SRC)"
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new/tests
	@cp -r rtl model tb design.json $(ECO_SRC).new/
	@cp -r tests/cases $(ECO_SRC).new/tests/
	@for patch in $(ECO_PATCHES); do \
	  echo "  $$patch"; \
	  patch -d $(ECO_SRC).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(PINNED) $(PYTHON) $(ECO_SRC).new/model/generate_cases.py $(ECO_CASES) > $(ECO)/cases.log 2>&1 \
	  || { cat $(ECO)/cases.log; exit 1; }
	@rm -rf $(ECO_SRC)
	@mv $(ECO_SRC).new $(ECO_SRC)

eco-src: $(ECO_SRC)/design.json

# The patched model against its unit tests and every case folder of the copy
eco-model-check: $(ECO_SRC)/design.json
	@cd $(ECO_SRC) && $(PINNED) $(PYTHON) -m unittest discover -s model

# SYNTHESIS
# The frozen netlist's own rule, on the patched RTL and into a folder of its own.
ECO_SYN := $(ECO)/synth

eco-synth: $(ECO_SRC)/design.json
	@$(MAKE) --no-print-directory SYN=$(ECO_SYN) RTL="$(addprefix $(ECO_SRC)/,$(SOURCE_RTL))" synth

# BENCH
# Sign-off's bench, in Verilator, on the patched copy and on the frozen RTL. The frozen RTL runs the
# copy's bench on the new case and on the read-back case, whose region of limit 0 now fails. Each run
# must fail, at exactly the regions whose peak equals the limit, and only on the fail bit of their words.
# Verilator stops a run at its first $error, so the frozen runs raise that limit to see every miss.
ECO_BENCH     := $(ECO)/bench
ECO_PLUSARGS  := +cases=$(ECO_SRC)/tests/cases
FROZEN_ARGS   := $(ECO_PLUSARGS) +verilator+error+limit+100
FROZEN_BENCH  := $(ECO_BENCH)/frozen_rtl
FROZEN_MISSES := $(ECO_CASES):7 readback:2
MASK_MISMATCH := mask result r=\([0-7]\) fail=0 peak=\([0-9]*\)), expected [0-9a-f]* (mask result r=\1 fail=1 peak=\2)

$(ECO_BENCH)/%.toml: eco/source.mk
	@mkdir -p $(ECO_BENCH)
	@{ printf 'include = "signoff/bulldog_a.limits.toml"\ndesign = "%s"\n' \
	    $(if $(filter frozen_rtl,$*),$(FROZEN_BENCH).json,$(ECO_SRC)/design.json); \
	  for macro in $(MACROS); do printf '[[macro]]\nname = "%s"\n' $$macro; done; } > $@

eco-bench-patched: $(ECO_SRC)/design.json $(ECO_BENCH)/patched.toml
	@$(PINNED) $(SIGNOFF) run $(ECO_BENCH)/patched.toml -j $(SIGNOFF_CORES) --only design,bench --out $(ECO_BENCH)/patched

eco-bench-frozen: $(ECO_SRC)/design.json $(ECO_BENCH)/frozen_rtl.toml
	@jq '.files |= map(ltrimstr("$(ECO_SRC)/")) | .bench.plusargs = ["+test=$(ECO_CASES) $(FROZEN_ARGS)", "+test=readback $(FROZEN_ARGS)"]' \
	  $(ECO_SRC)/design.json > $(FROZEN_BENCH).json
	@if $(PINNED) $(SIGNOFF) run $(ECO_BENCH)/frozen_rtl.toml -j $(SIGNOFF_CORES) --only design,bench --out $(FROZEN_BENCH) \
	  > $(FROZEN_BENCH).log 2>&1; then \
	  cat $(FROZEN_BENCH).log; echo "the frozen RTL passed the new cases"; exit 1; \
	fi
	@for pair in $(FROZEN_MISSES); do \
	  log=$$(ls $(FROZEN_BENCH)/bench/run.test=$${pair%:*},*.log 2>/dev/null); \
	  [ -n "$$log" ] || { cat $(FROZEN_BENCH).log; echo "no run log of $${pair%:*}"; exit 1; }; \
	  misses=$$(grep -c "^BENCH FAIL at edge" "$$log"); \
	  mask=$$(grep -c "^BENCH FAIL at edge.*$(MASK_MISMATCH)" "$$log"); \
	  grep "^BENCH FAIL at edge" "$$log"; \
	  if [ "$$misses" != "$${pair#*:}" ] || [ "$$mask" != "$$misses" ]; then \
	    echo "$$log: $$misses misses, $$mask of them on a mask result's fail bit, $${pair#*:} expected"; exit 1; \
	  fi; \
	done
	@echo "the frozen RTL failed the new cases on the mask results alone, as it must"
