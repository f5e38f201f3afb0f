# ============================================================================
# test.mk
# Test command run by CI
# ============================================================================

.PHONY: test-model test-flow

test-model:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model

# Region checks of the floorplan, without nextpnr
test-flow:
	$(PYTHON) -m pytest -q tests/flow

test: lint test-model test-flow planted-faults pack
