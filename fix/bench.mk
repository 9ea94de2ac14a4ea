FIX_BENCH             := build/fix/bench
FIX_BENCH_SRC         := $(FIX_BENCH)/src
FIX_BENCH_CASE        := two_frame_segment
FIX_BENCH_PATCHES     := $(wildcard fix/segment_set_model.patch) fix/segment_set_bench.patch
FIX_FROZEN_SRC_140    := $(METAL_SRC)
FIX_FROZEN_SRC_160    := $(GRADE20_SRC)
FIX_FROZEN_LIMITS_140 := signoff/bulldog_a.limits.toml
FIX_FROZEN_LIMITS_160 := signoff/bulldog_a_160.limits.toml
FIX_FROZEN_POINTS     := $(shell seq 241 255) $(shell seq 753 767)
# The bench stops at its 20th miss and Verilator at its first $error, so both limits are raised to see
# every miss.
FIX_FROZEN_ARGS       := +verilator+error+limit+100 +miss_limit=100
POINT_MISMATCH        := s/^BENCH FAIL at edge [0-9]*: readout word \([0-9]*\) at edge [0-9]*: got [0-9a-f]* (trace point p=\1 v=\([0-9]*\)), expected [0-9a-f]* (trace point p=\1 v=\([0-9]*\))$$/\1 \2 \3/p

.PHONY: fix-bench-frozen

# CASE
# Both releases share the reference model, so the case is generated once, in a copy of release 1.4's
# model, design description and case list with the case's own patches.
$(FIX_BENCH)/src.sha: FORCE
	@scripts/stamp $@ $(FIX_BENCH_PATCHES) fix/bench.mk

$(FIX_BENCH_SRC)/design.json: $(FIX_BENCH)/src.sha $(METAL_SRC)/design.json
	@echo "case $(FIX_BENCH_CASE) in $(FIX_BENCH_SRC)"
	@rm -rf $(FIX_BENCH_SRC).new
	@mkdir -p $(FIX_BENCH_SRC).new/tests/cases
	@cp -r $(METAL_SRC)/model $(METAL_SRC)/design.json $(FIX_BENCH_SRC).new/
	@cp $(METAL_SRC)/tests/cases/README.rst $(FIX_BENCH_SRC).new/tests/cases/
	@for patch in $(FIX_BENCH_PATCHES); do \
	  echo "  $$patch"; \
	  patch -d $(FIX_BENCH_SRC).new -p1 --fuzz=0 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@$(PINNED) $(PYTHON) $(FIX_BENCH_SRC).new/model/generate_cases.py $(FIX_BENCH_CASE) > $(FIX_BENCH)/case.log 2>&1 \
	  || { cat $(FIX_BENCH)/case.log; exit 1; }
	@rm -rf $(FIX_BENCH_SRC)
	@mv $(FIX_BENCH_SRC).new $(FIX_BENCH_SRC)

# UNMENDED RTL
# The case on the RTL of releases 1.4 and 2.0, where the third marker reloads the first segment's
# parameter set while that segment's last bins are still in the stitch. Each run must fail at exactly
# the trace points of those bins (241 to 255) and at the third segment's points for the same bins
# (753 to 767). The case runs alone here, so that its readout words are counted from its own first word.
# The copy's bench runs it after three other cases. Both releases run, and the target fails if either
# passes or misses anywhere else.
$(FIX_BENCH)/frozen_%.toml: fix/bench.mk
	@mkdir -p $(FIX_BENCH)
	@{ printf 'include = "%s"\ndesign = "%s"\n' $(FIX_FROZEN_LIMITS_$*) $(FIX_BENCH)/frozen_$*.json; \
	  for macro in $(MACROS); do printf '[[macro]]\nname = "%s"\n' $$macro; done; } > $@

fix-bench-frozen: $(FIX_BENCH_SRC)/design.json $(FIX_FROZEN_SRC_140)/design.json $(FIX_FROZEN_SRC_160)/design.json \
                  $(FIX_BENCH)/frozen_140.toml $(FIX_BENCH)/frozen_160.toml
	@jq -e '[.bench.plusargs[] | select(test("^\\+test=([^ ]*,)?$(FIX_BENCH_CASE)[, ]"))] | length == 1' \
	  $(FIX_BENCH_SRC)/design.json > /dev/null || { echo "no single run of $(FIX_BENCH_CASE) in $(FIX_BENCH_SRC)/design.json"; exit 1; }
	@status=0; \
	for grade in 140 160; do \
	  case $$grade in \
	    140) source=$(FIX_FROZEN_SRC_140); release=1.4 ;; \
	    160) source=$(FIX_FROZEN_SRC_160); release=2.0 ;; \
	  esac; \
	  out=$(FIX_BENCH)/frozen_$$grade; \
	  jq --arg cases $(FIX_BENCH_SRC)/tests/cases --arg run "+test=$(FIX_BENCH_CASE) +cases=$(FIX_BENCH_SRC)/tests/cases $(FIX_FROZEN_ARGS)" \
	    '.bench.plusargs = [$$run] | .bench.data = [$$cases]' $$source/design.json > $$out.json || { status=1; continue; }; \
	  echo "release $$release: $(FIX_BENCH_CASE) on $$source/rtl"; \
	  if $(PINNED) $(SIGNOFF) run $$out.toml -j $(SIGNOFF_CORES) --only design,bench --out $$out > $$out.log 2>&1; then \
	    cat $$out.log; echo "release $$release's RTL passed $(FIX_BENCH_CASE)"; status=1; continue; \
	  fi; \
	  log=$$(ls $$out/bench/run.test=$(FIX_BENCH_CASE),*.log 2>/dev/null); \
	  if [ -z "$$log" ]; then \
	    cat $$out.log; echo "no run log of $(FIX_BENCH_CASE) on release $$release"; status=1; continue; \
	  fi; \
	  sed -n '$(POINT_MISMATCH)' "$$log" > $$out.points; \
	  awk '{ printf "  point %4d: got %7d, expected %7d\n", $$1, $$2, $$3 }' $$out.points; \
	  misses=$$(grep -c "^BENCH FAIL at edge" "$$log"); \
	  points=$$(cut -d ' ' -f 1 $$out.points | xargs); \
	  if [ "$$misses" != "$(words $(FIX_FROZEN_POINTS))" ] || [ "$$points" != "$(FIX_FROZEN_POINTS)" ]; then \
	    grep "^BENCH FAIL" "$$log"; \
	    echo "$$log: $$misses misses, $$(wc -l < $$out.points) on trace points, expected at points $(FIX_FROZEN_POINTS) alone"; \
	    status=1; continue; \
	  fi; \
	  echo "release $$release's RTL failed $(FIX_BENCH_CASE) at trace points 241 to 255 and 753 to 767 alone, as it must"; \
	done; \
	exit $$status
