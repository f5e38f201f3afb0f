# ============================================================================
# pins.mk
# Constraint file check and pin plan
# ============================================================================

PIN_TOP   := rtl/top/trc_top.sv
PIN_LPF   := constraints/trc_top.lpf
PIN_CASES := $(sort $(wildcard tests/cases/pins/*.lpf))

.PHONY: check-pins pin-plan

# The real file must pass, and every broken copy must fail with its own error.
check-pins:
	$(PYTHON) scripts/check_pins.py --top $(PIN_TOP) --lpf $(PIN_LPF)
	@test -n "$(PIN_CASES)" || { echo "check-pins: no broken cases in tests/cases/pins"; exit 1; }
	@for case in $(PIN_CASES); do \
	    code=$$(sed -n 's/^# expect: //p' $$case); \
	    test -n "$$code" || { echo "check-pins: $$case has no expect line"; exit 1; }; \
	    $(PYTHON) scripts/check_pins.py --top $(PIN_TOP) --lpf $$case --expect $$code | tail -n 1 || exit 1; \
	done

pin-plan:
	$(PYTHON) scripts/pin_plan.py --top $(PIN_TOP) --lpf $(PIN_LPF) --output doc/pin_plan.rst

test: check-pins
