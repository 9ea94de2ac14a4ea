# SPARE PIN ACCESS
# A later change in metal keeps Metal5 and above, so the router must reach every spare pin with a Via1
# from Metal2 past the wiring that stands around it. The check reads each revision's routed layout.
.PHONY: spare-access grade-spare-access test-spare-access

spare-access: $(LAYOUT)/final.odb
	@echo "spare pin access, revision $(REV), $(LAYOUT)/final.def"
	@$(PYTHON) scripts/spare_pin_access --def $(LAYOUT)/final.def --lef $(GRADE_LEFS) --settings $(SETTINGS) $(GRADE_SPARES)

# Both revisions run, and the target fails if either failed.
grade-spare-access:
	@failed=""; \
	for rev in a b; do \
	  $(MAKE) --no-print-directory REV=$$rev spare-access || failed="$$failed $$rev"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare pin access failed in revision$$failed"; exit 1; fi; \
	echo "spare pin access passed in revisions a and b"

# BAD INPUTS
# A Metal2 wire of another net lies over the one track crossing of a spare input pin, which must fail.
# The same layout with that wire one track aside must pass, and without spare cells it must fail.
test-spare-access:
	$(call expect_failure,spare_pin_blocked,$(PYTHON) scripts/spare_pin_access \
	  --def $(CASES)/spare_pin_blocked/layout.def --lef $(GRADE_LEFS) --settings flow/settings_a_160.tcl $(GRADE_SPARES),\
	  'unreachable spare_1_nand2_1 A' 'its one track crossing is blocked by Metal2 of net u_logic.data' \
	  'spare pins: 3 of 4 reachable' 'FAIL spare pin access: 1 of 4 spare pins unreachable')
	@sed -f $(CASES)/spare_pin_blocked/clear.sed $(CASES)/spare_pin_blocked/layout.def > $(CHECKS_OUT)/cases/spare_pin_clear.def
	@$(PYTHON) scripts/spare_pin_access --def $(CHECKS_OUT)/cases/spare_pin_clear.def --lef $(GRADE_LEFS) \
	  --settings flow/settings_a_160.tcl $(GRADE_SPARES) > $(CHECKS_OUT)/cases/spare_pin_clear.log 2>&1 \
	  || { cat $(CHECKS_OUT)/cases/spare_pin_clear.log; echo "spare_pin_clear: the check failed a clear layout"; exit 1; }
	@grep -F "pass spare pin access: every one of 4 spare pins reachable" $(CHECKS_OUT)/cases/spare_pin_clear.log
	@echo "spare_pin_clear: passed as it must"
	@sed 's/spare_1_/cell_1_/g' $(CASES)/spare_pin_blocked/layout.def > $(CHECKS_OUT)/cases/spare_pin_none.def
	$(call expect_failure,spare_pin_none,$(PYTHON) scripts/spare_pin_access \
	  --def $(CHECKS_OUT)/cases/spare_pin_none.def --lef $(GRADE_LEFS) --settings flow/settings_a_160.tcl $(GRADE_SPARES),\
	  'FAIL spare pin access' 'holds no cell named spare_G_TYPE_N')
