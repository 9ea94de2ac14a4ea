# LAYER COMPARISON
# Release 1.3's GDS against release 1.4's, one revision at a time. Only the masks that the metal change
# may touch can differ.
FROM          ?= build/spare/$(REV)/final.gds
TO            ?= build/metal/$(REV)/final.gds
LAYER_THREADS ?= $(PNR_THREADS)
LAYERS_LOG    := $(CHECKS_OUT)/layers/$(REV).log

.PHONY: compare-layers test-compare-layers

compare-layers:
	@mkdir -p $(CHECKS_OUT)/layers
	@echo "layer comparison, revision $(REV), $(FROM) against $(TO)"
	@$(PINNED) $(KLAYOUT_PYTHON) scripts/compare_layers --from $(FROM) --to $(TO) --top $(TOP) \
	  --threads $(LAYER_THREADS) > $(LAYERS_LOG) 2>&1; status=$$?; cat $(LAYERS_LOG); exit $$status

# A moved Metal2 wire and a flattened cell must pass, a Metal5 wire and a layer that the kit does not
# name must fail.
LAYER_CASES := $(CASES)/layer_changes

test-compare-layers:
	@mkdir -p $(CHECKS_OUT)/cases
	@$(KLAYOUT_PYTHON) scripts/compare_layers --from $(LAYER_CASES)/release.gds.txt --to $(LAYER_CASES)/metal2.gds.txt \
	  --top $(TOP) > $(CHECKS_OUT)/cases/layers_metal2.log 2>&1 || { cat $(CHECKS_OUT)/cases/layers_metal2.log; exit 1; }
	@grep -qF "pass layer comparison: Via1, Metal2 changed" $(CHECKS_OUT)/cases/layers_metal2.log \
	  || { cat $(CHECKS_OUT)/cases/layers_metal2.log; echo "layers_metal2: the Metal2 change was not seen"; exit 1; }
	@echo "layers_metal2: passed as it must"
	$(call expect_failure,layers_metal5,$(KLAYOUT_PYTHON) scripts/compare_layers --from $(LAYER_CASES)/release.gds.txt \
	  --to $(LAYER_CASES)/metal2_metal5.gds.txt --top $(TOP),\
	  'changed: Metal2' 'XOR 1.660 um²' 'changed: Metal5' 'XOR 0.400 um²' 'FAIL layer comparison: Metal5 changed')
	$(call expect_failure,layers_unnamed,$(KLAYOUT_PYTHON) scripts/compare_layers --from $(LAYER_CASES)/release.gds.txt \
	  --to $(LAYER_CASES)/unnamed_layer.gds.txt --top $(TOP),\
	  'FAIL layer comparison: cannot name layer 235/4')
