# ============================================================================
# encoder.mk
# Encoder and slot builder lint, unit test and timing
# ============================================================================

ENCODER_BUILD := $(BUILD)/encoder
ENCODER_RTL   := rtl/encoder/trc_encoder_pkg.sv \
                 rtl/common/trc_reset_stage.sv \
                 rtl/encoder/trc_small_fifo.sv \
                 rtl/encoder/trc_encoder_ingest.sv \
                 rtl/encoder/trc_encoder_emit.sv \
                 rtl/encoder/trc_encoder.sv \
                 rtl/encoder/trc_slot_builder.sv
ENCODER_TB    := sim/units/encoder/tb_encoder.sv
ENCODER_CASES := directed random timer reset rate_raw rate_split
ENCODER_UNITS := trc_encoder trc_slot_builder

.PHONY: lint-encoder vectors-encoder test-encoder timing-encoder

lint: lint-encoder
test: test-encoder

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------
lint-encoder:
	verilator --lint-only -Wall --top-module trc_encoder $(ENCODER_RTL)
	verilator --lint-only -Wall --top-module trc_slot_builder $(ENCODER_RTL)

# ----------------------------------------------------------------------------
# Vectors
# ----------------------------------------------------------------------------
# The committed cases must be what the model gives today.
vectors-encoder:
	rm -rf $(ENCODER_BUILD)/cases
	$(PYTHON) sim/units/encoder/make_vectors.py --out $(ENCODER_BUILD)/cases
	diff -r -q $(ENCODER_BUILD)/cases tests/cases/encoder

# ----------------------------------------------------------------------------
# Unit test
# ----------------------------------------------------------------------------
# The folder is made first: verilator makes only the last level of -Mdir,
# which races with the vector step's folder in a parallel make.
$(ENCODER_BUILD)/obj/tb_encoder: $(ENCODER_RTL) $(ENCODER_TB)
	@mkdir -p $(ENCODER_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -O2 --top-module tb_encoder \
	    -Mdir $(ENCODER_BUILD)/obj -o tb_encoder $(ENCODER_RTL) $(ENCODER_TB)

# A corrupted copy of the directed case must fail, or the checks are blind.
test-encoder: lint-encoder vectors-encoder $(ENCODER_BUILD)/obj/tb_encoder
	for name in $(ENCODER_CASES); do \
	    $(ENCODER_BUILD)/obj/tb_encoder +case=tests/cases/encoder/$$name || exit 1; \
	done
	$(PYTHON) sim/units/encoder/make_vectors.py --corrupt $(ENCODER_BUILD)/corrupt
	for name in event_byte slot_flag; do \
	    if $(ENCODER_BUILD)/obj/tb_encoder +case=$(ENCODER_BUILD)/corrupt/$$name > $(ENCODER_BUILD)/corrupt/$$name.log 2>&1; \
	    then echo "corrupted case $$name passed"; exit 1; \
	    else echo "corrupted case $$name failed as it must"; fi; \
	done

# ----------------------------------------------------------------------------
# Out-of-context timing, a third above the 75 MHz core clock
# ----------------------------------------------------------------------------
$(ENCODER_BUILD)/%.json: $(ENCODER_RTL)
	@mkdir -p $(ENCODER_BUILD)
	yosys -q -l $(ENCODER_BUILD)/$*.yosys.log \
	    -p "read_slang $(ENCODER_RTL) --top $*; synth_ecp5 -nowidelut -top $* -json $@; tee -q -o $(ENCODER_BUILD)/$*.stat stat"

$(ENCODER_BUILD)/%.timing: $(ENCODER_BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $< \
	    --freq 100 --seed 1 --log $@.log > /dev/null 2>&1
	grep "Max frequency" $@.log | tail -n 1 > $@
	grep -E "LUT4|TRELLIS_DPR16X4|TRELLIS_FF|DP16KD" $(ENCODER_BUILD)/$*.stat >> $@
	cat $@

.PRECIOUS: $(ENCODER_BUILD)/%.json

timing-encoder: $(foreach unit,$(ENCODER_UNITS),$(ENCODER_BUILD)/$(unit).timing)
