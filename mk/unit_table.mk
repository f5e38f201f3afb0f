# ============================================================================
# unit_table.mk
# Per-unit utilization of the whole-design netlist
# ============================================================================

UNIT_TABLE := $(FLOW)/$(FLOW_TOP).units

.PHONY: unit-table

$(UNIT_TABLE).txt: $(FLOW)/$(FLOW_TOP).json scripts/unit_table.py
	$(PYTHON) scripts/unit_table.py --netlist $< --top $(FLOW_TOP) --text $@.new --rst $(UNIT_TABLE).rst
	@mv $@.new $@

unit-table: $(UNIT_TABLE).txt
	@cat $<

# ----------------------------------------------------------------------------
# Control sets
# ----------------------------------------------------------------------------
# Counted on the flattened netlist that nextpnr places, so that a net
# crossing a kept boundary is one net.
.PHONY: control-sets

# synthesis maps active-low resets with the slice's LSR inversion
# (flow/synth.tcl), so no flip-flop may take its LSR from an inverter LUT.
control-sets: $(FLOW)/$(FLOW_TOP).flat.json scripts/control_sets.py
	$(PYTHON) scripts/control_sets.py --netlist $< --top $(FLOW_TOP) --text $(FLOW)/$(FLOW_TOP).control_sets.txt \
	    --max-lut-resets 0

test: control-sets
