# ============================================================================
# spill.mk
# Spill ring and SDRAM unit tests, model and timing
# ============================================================================

SPILL_BUILD   := $(BUILD)/spill
SPILL_COMMON  := rtl/common/trc_sync.sv rtl/common/trc_reset_sync.sv \
                 rtl/common/trc_gray_sync.sv rtl/common/trc_handshake.sv \
                 rtl/common/trc_async_fifo.sv
SPILL_RTL     := rtl/spill/trc_spill_manager.sv
SDRAM_RTL     := rtl/common/trc_reset_stage.sv rtl/sdram/trc_sdram_controller.sv
SDRAM_MODEL   := sim/models/sdram/trc_sdram_model.sv
SPILL_VFLAGS  := --binary --timing -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style
SPILL_FREQ    := 133
SPILL_SEEDS   := 1 2 3

.PHONY: spill-lint spill-test spill-negative spill-planted spill-model spill-model-negative spill-timing

lint: spill-lint
test: spill-test

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

# Open outputs of the common cells are intended, hence PINCONNECTEMPTY
spill-lint:
	verilator --lint-only -Wall $(SDRAM_RTL) --top-module trc_sdram_controller
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(SPILL_COMMON) $(SDRAM_RTL) $(SPILL_RTL) \
	    --top-module trc_spill_manager

# ----------------------------------------------------------------------------
# Unit testbenches
# ----------------------------------------------------------------------------

$(SPILL_BUILD)/model_check/Vtb_sdram_model_check: sim/units/spill/tb_sdram_model_check.sv $(SDRAM_MODEL)
	rm -rf $(@D) && mkdir -p $(@D)
	verilator $(SPILL_VFLAGS) --top-module tb_sdram_model_check -Mdir $(@D) $^

$(SPILL_BUILD)/controller_cl%/Vtb_sdram_controller: sim/units/spill/tb_sdram_controller.sv $(SDRAM_RTL) $(SDRAM_MODEL)
	rm -rf $(@D) && mkdir -p $(@D)
	verilator $(SPILL_VFLAGS) --top-module tb_sdram_controller -GCAS_LATENCY=$* -Mdir $(@D) $^

$(SPILL_BUILD)/manager/Vtb_spill_manager: sim/units/spill/tb_spill_manager.sv $(SPILL_RTL) $(SDRAM_RTL) $(SPILL_COMMON) $(SDRAM_MODEL)
	rm -rf $(@D) && mkdir -p $(@D)
	verilator $(SPILL_VFLAGS) --top-module tb_spill_manager -Mdir $(@D) $^

# Each run must end on its PASS line, a missing line fails like a failed check
spill-test: $(SPILL_BUILD)/model_check/Vtb_sdram_model_check \
            $(SPILL_BUILD)/controller_cl2/Vtb_sdram_controller \
            $(SPILL_BUILD)/controller_cl3/Vtb_sdram_controller \
            $(SPILL_BUILD)/manager/Vtb_spill_manager
	$(SPILL_BUILD)/model_check/Vtb_sdram_model_check > $(SPILL_BUILD)/model_check.log
	grep -q '^PASS tb_sdram_model_check' $(SPILL_BUILD)/model_check.log
	$(SPILL_BUILD)/controller_cl2/Vtb_sdram_controller > $(SPILL_BUILD)/controller_cl2.log
	grep -q '^PASS tb_sdram_controller CL2' $(SPILL_BUILD)/controller_cl2.log
	$(SPILL_BUILD)/controller_cl3/Vtb_sdram_controller > $(SPILL_BUILD)/controller_cl3.log
	grep -q '^PASS tb_sdram_controller CL3' $(SPILL_BUILD)/controller_cl3.log
	$(SPILL_BUILD)/manager/Vtb_spill_manager > $(SPILL_BUILD)/manager.log
	grep -q '^PASS tb_spill_manager' $(SPILL_BUILD)/manager.log
	grep -h -E '^(case|measure|summary)' $(SPILL_BUILD)/controller_cl2.log $(SPILL_BUILD)/manager.log

# A controller without the read gap must make the manager testbench fail
spill-negative: sim/units/spill/tb_spill_manager.sv $(SPILL_RTL) $(SDRAM_RTL) $(SPILL_COMMON) $(SDRAM_MODEL)
	rm -rf $(SPILL_BUILD)/negative && mkdir -p $(SPILL_BUILD)/negative
	verilator $(SPILL_VFLAGS) --top-module tb_spill_manager -GREAD_GAP=0 \
	    -Mdir $(SPILL_BUILD)/negative $^
	! $(SPILL_BUILD)/negative/Vtb_spill_manager > $(SPILL_BUILD)/negative.log 2>&1
	grep -q 'FAIL' $(SPILL_BUILD)/negative.log

# A copy of the manager with one planted fault in the early replay and resend
# tests must fail the manager testbench with the check's own message
SPILL_TB_SOURCES := $(filter-out $(SPILL_RTL),$(SDRAM_RTL) $(SPILL_COMMON) $(SDRAM_MODEL))

define spill_planted
	@dir=$(SPILL_BUILD)/planted/$(1); rm -rf $$dir; mkdir -p $$dir; \
	sed "$(2)" $(SPILL_RTL) > $$dir/trc_spill_manager.sv; \
	if cmp -s $(SPILL_RTL) $$dir/trc_spill_manager.sv; then echo "planted $(1) did not apply"; exit 1; fi; \
	verilator $(SPILL_VFLAGS) --top-module tb_spill_manager -Mdir $$dir/obj sim/units/spill/tb_spill_manager.sv \
	    $$dir/trc_spill_manager.sv $(SPILL_TB_SOURCES) > $$dir/verilator.log 2>&1 || { echo "planted $(1) does not build"; exit 1; }; \
	$$dir/obj/Vtb_spill_manager > $$dir/run.log 2>&1; \
	if grep -q "$(3)" $$dir/run.log && ! grep -q '^PASS' $$dir/run.log; \
	then echo "planted $(1) caught: $(3)"; else echo "planted $(1) not caught"; exit 1; fi
endef

spill-planted: sim/units/spill/tb_spill_manager.sv $(SPILL_RTL) $(SPILL_TB_SOURCES)
	$(call spill_planted,replay_late,s/if (apply_stage \&\& apply_credit \&\& (apply_resend || apply_behind))/if (pointers_moved[0] \&\& apply_credit \&\& (apply_resend || apply_behind))/,replay position differs from its direct update)
	$(call spill_planted,resend_no_clear,s/resend_expired <= resend_clear ? /resend_expired <= 1'b0 ? /,resend decision differs from the timer)
	$(call spill_planted,behind_no_resend,s/apply_behind  <= (resend_due || !output_up) ? /apply_behind  <= 1'b0 ? /,replay position differs from its direct update)

# ----------------------------------------------------------------------------
# Credit model
# ----------------------------------------------------------------------------

spill-model:
	mkdir -p $(SPILL_BUILD)/model
	rumur --colour off --output $(SPILL_BUILD)/model/credit.c formal/credit.m
	cc -std=c11 -O2 -mcx16 -o $(SPILL_BUILD)/model/credit $(SPILL_BUILD)/model/credit.c -lpthread
	timeout 300 $(SPILL_BUILD)/model/credit > $(SPILL_BUILD)/model/credit.log
	grep -q 'No error found' $(SPILL_BUILD)/model/credit.log
	grep -E 'states, .* rules fired' $(SPILL_BUILD)/model/credit.log

# With sessions off, the restart case must be found
spill-model-negative:
	mkdir -p $(SPILL_BUILD)/model
	sed 's/^  SESSIONS_ENABLED : true;/  SESSIONS_ENABLED : false;/' formal/credit.m \
	    > $(SPILL_BUILD)/model/credit_nosession.m
	grep -q '^  SESSIONS_ENABLED : false;' $(SPILL_BUILD)/model/credit_nosession.m
	rumur --colour off --output $(SPILL_BUILD)/model/credit_nosession.c $(SPILL_BUILD)/model/credit_nosession.m
	cc -std=c11 -O2 -mcx16 -o $(SPILL_BUILD)/model/credit_nosession \
	    $(SPILL_BUILD)/model/credit_nosession.c -lpthread
	! timeout 300 $(SPILL_BUILD)/model/credit_nosession > $(SPILL_BUILD)/model/credit_nosession.log
	grep -q 'acknowledged slot differs' $(SPILL_BUILD)/model/credit_nosession.log

# ----------------------------------------------------------------------------
# Out-of-context timing, 100 MHz units closed at 133 MHz
# ----------------------------------------------------------------------------

$(SPILL_BUILD)/timing/controller.json: $(SDRAM_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/controller_synth.log -p "read_verilog -sv $^; \
	    synth_ecp5 -nowidelut -top trc_sdram_controller -json $@"

# The FIFOs take their block RAMs as primitives with the output register, as
# in whole-design synthesis, and slang reads the primitive declarations.
SPILL_RAM   := rtl/common/trc_block_ram.sv
SPILL_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(SPILL_BUILD)/timing/spill.json: $(SPILL_COMMON) rtl/common/trc_reset_stage.sv $(SPILL_RAM) $(SPILL_RTL)
	mkdir -p $(@D)
	yosys -q -l $(@D)/spill_synth.log -p "read_slang -D TRC_RAM_PRIMITIVES $(SPILL_CELLS) $^ \
	    --top trc_spill_manager; synth_ecp5 -nowidelut -top trc_spill_manager -json $@"

# Each clock is constrained a third above its own frequency. The seeds of one
# unit run together, and the units one after the other.
spill-timing: $(SPILL_BUILD)/timing/controller.json $(SPILL_BUILD)/timing/spill.json
	printf 'ctx.addClock("sdram_clk", 133)\n' > $(SPILL_BUILD)/timing/controller_clocks.py
	printf 'ctx.addClock("sdram_clk", 133)\nctx.addClock("core_clk", 100)\nctx.addClock("tx_clk", 166)\nctx.addClock("rx_clk", 166)\n' \
	    > $(SPILL_BUILD)/timing/spill_clocks.py
	for unit in controller spill; do for seed in $(SPILL_SEEDS); do \
	    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context \
	        --json $(SPILL_BUILD)/timing/$$unit.json --pre-pack $(SPILL_BUILD)/timing/$${unit}_clocks.py \
	        --seed $$seed -l $(SPILL_BUILD)/timing/$${unit}_pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait; done
	for unit in controller spill; do for seed in $(SPILL_SEEDS); do \
	    grep -q "Program finished normally" $(SPILL_BUILD)/timing/$${unit}_pnr_$$seed.log || exit 1; \
	    lines=$$(grep "Max frequency for clock" $(SPILL_BUILD)/timing/$${unit}_pnr_$$seed.log | tail -n $$( [ $$unit = spill ] && echo 4 || echo 1)); \
	    echo "$$lines" | sed "s/^/$$unit seed $$seed: /"; \
	    ! echo "$$lines" | grep -q FAIL || exit 1; \
	done; done
