# ============================================================================
# test.mk
# Test command run by CI
# ============================================================================

.PHONY: test-model

test-model:
	PYTHONPATH=model $(PYTHON) -m pytest -q tests/model

test: test-model planted-faults pack
