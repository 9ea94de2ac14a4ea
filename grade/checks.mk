# RELEASE PINS
# Release 2.0 drops in for release 1.4, so every pin of each revision keeps that release's place and
# layer. The reference is release 1.4's LEF once make metal-handoff has written it, else its pin
# table in doc/, which scripts/pin_table wrote from that LEF and which records the LEF's hash.
RELEASE_LEF_DIR ?= $(METAL)/handoff
release_reference = $(if $(wildcard $(RELEASE_LEF_DIR)/$(TOP)_$(1).lef),--lef $(RELEASE_LEF_DIR)/$(TOP)_$(1).lef,--table doc/pins_$(1).rst)

.PHONY: release-pins test-release-pins

release-pins:
	@status=0; \
	for rev in a b; do \
	  echo "release pins, revision $$rev, $(BUILD)/$$rev/$(CHECK_STAGE).def"; \
	  $(PYTHON) scripts/compare_release_pins $(call release_reference,$$rev) --def $(BUILD)/$$rev/$(CHECK_STAGE).def \
	    || status=1; \
	done; \
	exit $$status

test-release-pins:
	@mkdir -p $(CHECKS_OUT)/cases
	@sed -f $(CASES)/moved_release_pin/edit.sed doc/pins_a.rst > $(CHECKS_OUT)/cases/moved_release_pin.rst
	$(call expect_failure,moved_release_pin,$(PYTHON) scripts/compare_release_pins \
	  --table $(CHECKS_OUT)/cases/moved_release_pin.rst --def $(BUILD)/a/$(CHECK_STAGE).def,\
	  'FAIL release pins: pin ddc_valid moved' 'FAIL release pins: pin clk moved from Metal4')
