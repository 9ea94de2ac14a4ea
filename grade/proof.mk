# BANK LOOP PROOF
# The bank loop's multicycle paths are safe only while their registers load in the phases that the
# proof states. It reads the RTL of the grade's copy, or of any copy named by BANK_PROOF_RTL.
BANK_PROOF_RTL ?= $(GRADE_SRC)/rtl
BANK_PROOF     := $(GRADE_DIR)/proof
BANK_PROOF_SBY := grade/proofs/bank_loop.sby
SBY            := sby

.PHONY: grade-proof test-grade-proof

# The proof of the RTL in $(1), with the tasks $(3), into the folder $(2). It passes only when every
# task ends in PASS: the properties proved for every reachable state, and every cover reached.
bank_proof = mkdir -p $(2) && \
  BANK_RTL=$(abspath $(1)) $(PINNED) $(SBY) -f --sequential --prefix $(2)/bank_loop $(BANK_PROOF_SBY) $(3) \
    > $(2)/bank_loop.log 2>&1; \
  status=$$?; \
  grep -h "Assert failed\|Reached cover\|Status returned\|DONE" $(2)/bank_loop.log; \
  [ $$status -eq 0 ] || { echo "bank loop proof: FAIL, sby ended with $$status"; exit 1; }; \
  for task in $(3); do \
    read verdict rest < $(2)/bank_loop_$$task/status \
      || { echo "bank loop proof: FAIL, no status of task $$task"; exit 1; }; \
    [ "$$verdict" = PASS ] || { echo "bank loop proof: FAIL, task $$task ended in $$verdict"; exit 1; }; \
  done; \
  echo "bank loop proof: pass, $(3) on $(1)"

grade-proof: $(GRADE_SRC)/design.json
	@$(call bank_proof,$(BANK_PROOF_RTL),$(BANK_PROOF),prove reach)

# A copy whose result register loads one edge before the write must fail the proof.
BANK_BAD := $(BANK_PROOF)/bad_bank_phase

test-grade-proof: $(GRADE_SRC)/design.json
	@rm -rf $(BANK_BAD) && mkdir -p $(BANK_BAD)
	@cp -r $(BANK_PROOF_RTL) $(BANK_BAD)/rtl
	@sed -f tests/cases/bad_bank_phase/enable.sed $(BANK_PROOF_RTL)/bank_update.v > $(BANK_BAD)/rtl/bank_update.v
	@! cmp -s $(BANK_PROOF_RTL)/bank_update.v $(BANK_BAD)/rtl/bank_update.v \
	  || { echo "bad_bank_phase: the edit changed nothing"; exit 1; }
	@if ( $(call bank_proof,$(BANK_BAD)/rtl,$(BANK_BAD),prove) ) > $(BANK_BAD).log 2>&1; then \
	  cat $(BANK_BAD).log; echo "bad_bank_phase: the bank loop proof passed a changed enable"; exit 1; \
	fi
	@grep -q "Assert failed in bank_loop_check: u_check[0-3].result_loads_at_write" $(BANK_BAD).log \
	  || { cat $(BANK_BAD).log; echo "bad_bank_phase: no failure of result_loads_at_write"; exit 1; }
	@grep "Assert failed\|bank loop proof" $(BANK_BAD).log
	@echo "bad_bank_phase: the bank loop proof failed the changed enable, as it must"
