# ============================================================================
# mutants.mk
# Planted-fault detection run
# ============================================================================

.PHONY: planted-faults

planted-faults:
	$(PYTHON) scripts/mutants.py run --jobs 6 --work $(BUILD)/mutants
