# ============================================================================
# lane.mk
# Lane receiver unit test, lint and timing
# ============================================================================

LANE_BUILD   := $(BUILD)/lane
LANE_COMMON  := rtl/common/trc_chain_pkg.sv rtl/common/trc_sync.sv rtl/common/trc_reset_sync.sv \
                rtl/common/trc_gray_sync.sv rtl/common/trc_handshake.sv rtl/common/trc_pass_stage.sv \
                rtl/common/trc_reset_stage.sv
LANE_RTL     := rtl/lane/trc_lane_pkg.sv rtl/lane/trc_lane_ram.sv rtl/lane/trc_lane_front.sv \
                rtl/lane/trc_lane_parser.sv rtl/lane/trc_lane_training.sv rtl/lane/trc_lane_capture.sv \
                rtl/lane/trc_lane_core.sv rtl/lane/trc_lane_regs.sv rtl/lane/trc_lane.sv
LANE_MODELS  := sim/primitives/DELAYF.sv sim/primitives/IDDRX2F.sv sim/primitives/ECLKSYNCB.sv \
                sim/primitives/CLKDIVF.sv sim/models/trc_lane_source.sv
# The totals model imports the chain package, so it follows the RTL
LANE_TOTALS  := sim/models/trc_lane_count_totals.sv
LANE_PHASES  ?= 0 350 700 1050 1400 1750 2100 2450
LANE_CASES   ?= smoke:0 smoke:5 smoke:12 smoke:23 realign:9 heartbeat_bit_error:6 crc_errors:2 \
                length_write:4 two_open:9 ties:7 halt:5 stuck_checker:3 silent:17 neutral_bit_error:5 \
                $(addprefix cluster:,$(shell seq 0 23))
LANE_JOBS    ?= $(shell nproc)
LANE_SEEDS   ?= 1 2 3 4
VERILATOR    ?= verilator
YOSYS        ?= yosys
NEXTPNR      ?= nextpnr-ecp5

.PHONY: lane-test lane-lint lane-timing

test: lane-test
lint: lane-lint

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

LANE_VERILATE := $(VERILATOR) --binary --timing --timescale 1ns/1ps -O2 -j 8 -Wno-fatal -Wno-lint -Wno-style \
                 -Isim/units/lane

$(LANE_BUILD)/sim/obj/tb_lane: $(LANE_COMMON) $(LANE_RTL) $(LANE_MODELS) $(LANE_TOTALS) sim/units/lane/tb_lane.sv sim/units/lane/read_lane_state.svh sim/units/lane/read_ring_window.svh
	mkdir -p $(LANE_BUILD)/sim
	$(LANE_VERILATE) --top-module tb_lane -Mdir $(LANE_BUILD)/sim/obj -o tb_lane \
		$(LANE_MODELS) $(LANE_COMMON) $(LANE_RTL) $(LANE_TOTALS) sim/units/lane/tb_lane.sv

$(LANE_BUILD)/sim/obj_case/tb_lane_case: $(LANE_COMMON) $(LANE_RTL) $(LANE_MODELS) $(LANE_TOTALS) sim/units/lane/tb_lane_case.sv sim/units/lane/read_lane_state.svh sim/units/lane/read_ring_window.svh
	mkdir -p $(LANE_BUILD)/sim
	$(LANE_VERILATE) --top-module tb_lane_case -Mdir $(LANE_BUILD)/sim/obj_case -o tb_lane_case \
		$(LANE_MODELS) $(LANE_COMMON) $(LANE_RTL) $(LANE_TOTALS) sim/units/lane/tb_lane_case.sv

$(LANE_BUILD)/sim/code_table.txt: sim/units/lane/code_table.py model/trc_model/coding.py
	mkdir -p $(LANE_BUILD)/sim
	$(PYTHON) sim/units/lane/code_table.py --out $@

# Planted ring faults
# One copy of the lane takes the swap select from the read latch stage, and
# another answers from the read latch without the output register. Each
# builds its own testbench, and phase 0 must fail its window checks.
LANE_PLANTS := $(LANE_BUILD)/plant

$(LANE_PLANTS)/swap_early/trc_lane_core.sv: rtl/lane/trc_lane_core.sv
	mkdir -p $(@D)
	sed 's/odd_first   <= odd_fetched;/odd_first   <= ring_address[0];/' $< > $@
	! cmp -s $< $@

$(LANE_PLANTS)/ring_latency/trc_lane_ram.sv: rtl/lane/trc_lane_ram.sv
	mkdir -p $(@D)
	sed 's/if (output_enable) read_data  <= read_latch;/if (read_enable)   read_data  <= memory[read_address];/' $< > $@
	! cmp -s $< $@

$(LANE_PLANTS)/%/obj/tb_lane: $(LANE_COMMON) $(LANE_RTL) $(LANE_MODELS) $(LANE_TOTALS) sim/units/lane/tb_lane.sv                               sim/units/lane/read_lane_state.svh sim/units/lane/read_ring_window.svh
	planted=$$(ls $(LANE_PLANTS)/$*/*.sv) && original=rtl/lane/$$(basename $$planted) && \
	$(LANE_VERILATE) --top-module tb_lane -Mdir $(@D) -o tb_lane $(LANE_MODELS) $(LANE_COMMON) \
		$$(echo $(LANE_RTL) | sed "s#$$original#$$planted#") $(LANE_TOTALS) sim/units/lane/tb_lane.sv

$(LANE_PLANTS)/swap_early/obj/tb_lane: $(LANE_PLANTS)/swap_early/trc_lane_core.sv
$(LANE_PLANTS)/ring_latency/obj/tb_lane: $(LANE_PLANTS)/ring_latency/trc_lane_ram.sv

# The ring RAM's behavioural model is compared with the block RAM primitive
# and its simulation model under random enables, and the copy without the
# output register must differ.
LANE_RAM_CHECK := sim/primitives/PDPW16KD.sv rtl/common/trc_block_ram.sv

$(LANE_BUILD)/ram/obj/tb_lane_ram: $(LANE_RAM_CHECK) rtl/lane/trc_lane_ram.sv sim/units/lane/tb_lane_ram.sv
	mkdir -p $(@D)
	$(LANE_VERILATE) --top-module tb_lane_ram -Mdir $(@D) -o tb_lane_ram $^

$(LANE_PLANTS)/ring_latency/ram/tb_lane_ram: $(LANE_RAM_CHECK) $(LANE_PLANTS)/ring_latency/trc_lane_ram.sv \
                                              sim/units/lane/tb_lane_ram.sv
	mkdir -p $(@D)
	$(LANE_VERILATE) --top-module tb_lane_ram -Mdir $(@D) -o tb_lane_ram $^

# The phase runs drive the self-checking stimulus at eight sampling phases.
# The case runs play one lane of a model case at that lane's phase and
# wander in the top-level testbench and compare the FIFO entries, windows
# and lane counters with the model. Every run must print its PASS line.
lane-test: $(LANE_BUILD)/sim/obj/tb_lane $(LANE_BUILD)/sim/obj_case/tb_lane_case $(LANE_BUILD)/sim/code_table.txt \
           $(LANE_PLANTS)/swap_early/obj/tb_lane $(LANE_PLANTS)/ring_latency/obj/tb_lane \
           $(LANE_BUILD)/ram/obj/tb_lane_ram $(LANE_PLANTS)/ring_latency/ram/tb_lane_ram
	$(LANE_BUILD)/ram/obj/tb_lane_ram > $(LANE_BUILD)/ram/run.log 2>&1
	grep '^PASS tb_lane_ram' $(LANE_BUILD)/ram/run.log
	$(LANE_PLANTS)/ring_latency/ram/tb_lane_ram > $(LANE_PLANTS)/ring_latency/ram/run.log 2>&1 || true
	grep '^FAIL tb_lane_ram' $(LANE_PLANTS)/ring_latency/ram/run.log \
	    || { echo "tb_lane_ram: the planted ring_latency copy was not told apart"; exit 1; }
	printf '%s\n' $(addprefix phase:,$(LANE_PHASES)) $(LANE_CASES) | \
		xargs -P $(LANE_JOBS) -n 1 sim/units/lane/run_lane.sh $(LANE_BUILD)/sim
	$(LANE_BUILD)/sim/obj/tb_lane +phase_ps=0 +stream=$(LANE_BUILD)/sim/stream_plant.hex \
	    +code_table=$(LANE_BUILD)/sim/code_table.txt +plant_drain_fault > $(LANE_BUILD)/sim/plant_drain.log 2>&1 || true
	grep -q 'flush while rows are still held or offered' $(LANE_BUILD)/sim/plant_drain.log \
	    || { echo "tb_lane: the flush check missed the planted drain fault"; exit 1; }
	! grep -q '^PASS tb_lane' $(LANE_BUILD)/sim/plant_drain.log
	for plant in swap_early ring_latency; do \
	    log=$(LANE_PLANTS)/$$plant/phase_0.log; \
	    $(LANE_PLANTS)/$$plant/obj/tb_lane +phase_ps=0 +stream=$(LANE_PLANTS)/$$plant/stream_0.hex \
	        +code_table=$(LANE_BUILD)/sim/code_table.txt > $$log 2>&1; \
	    grep -Eq '^FAIL .*(window word|ring word)' $$log && ! grep -q '^PASS tb_lane' $$log \
	        || { echo "tb_lane: the window checks missed the planted $$plant fault"; exit 1; }; \
	    echo "tb_lane: planted $$plant fault failed the window checks as it must"; \
	done

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

lane-lint:
	$(VERILATOR) --lint-only -Wall --timing --timescale 1ns/1ps --top-module trc_lane \
		sim/primitives/DELAYF.sv sim/primitives/IDDRX2F.sv $(LANE_COMMON) $(LANE_RTL)

# ----------------------------------------------------------------------------
# Synthesis and out-of-context timing
# ----------------------------------------------------------------------------

# The ring banks are taken as block RAMs with their output register
# (TRC_RAM_PRIMITIVES), as in the whole design, and slang reads their
# parameter lists from the installed cell declarations. The DELAYF and
# IDDRX2F cells need a real pad, so the timing netlist has them removed and
# their fabric nets made into ports.
LANE_CELLS := $(shell yosys-config --datdir)/ecp5/cells_bb.v
LANE_RAM   := rtl/common/trc_block_ram.sv

$(LANE_BUILD)/trc_lane.json: $(LANE_COMMON) $(LANE_RAM) $(LANE_RTL)
	mkdir -p $(LANE_BUILD)
	$(YOSYS) -q -l $(LANE_BUILD)/synth.log -p "read_slang -D TRC_RAM_PRIMITIVES $(LANE_CELLS) \
		$(LANE_COMMON) $(LANE_RAM) $(LANE_RTL) --top trc_lane; \
		synth_ecp5 -nowidelut -top trc_lane -json $@; tee -q -o $(LANE_BUILD)/synth_stat.txt stat"

$(LANE_BUILD)/trc_lane_ooc.json: $(LANE_BUILD)/trc_lane.json
	$(YOSYS) -q -p "read_json $<; hierarchy -top trc_lane; \
		expose w:front.delay_loadn w:front.delay_move; delete t:DELAYF t:IDDRX2F; \
		expose -input w:front.nibble_raw; opt_clean; write_json $@"

# The lane domain is held to 133 MHz and the core side to 100 MHz, a third
# above their clocks, because the full device takes that back.
LANE_LANE_MHZ := 133
LANE_CORE_MHZ := 100

$(LANE_BUILD)/clocks.py:
	mkdir -p $(LANE_BUILD)
	printf 'ctx.addClock("lane_clk", $(LANE_LANE_MHZ))\nctx.addClock("core_clk", $(LANE_CORE_MHZ))\n' > $@

lane-timing: $(LANE_BUILD)/trc_lane_ooc.json $(LANE_BUILD)/clocks.py
	@grep -E "^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|DP16KD|PDPW16KD|MULT18X18D)$$" $(LANE_BUILD)/synth_stat.txt
	@for seed in $(LANE_SEEDS); do \
		timeout 1800 $(NEXTPNR) --85k --package CABGA554 --speed 7 --out-of-context \
			--json $(LANE_BUILD)/trc_lane_ooc.json --pre-pack $(LANE_BUILD)/clocks.py --seed $$seed \
			-l $(LANE_BUILD)/pnr_$$seed.log > /dev/null 2>&1 & \
	done; wait
	@grep -E "TRELLIS_COMB: +[0-9]+" $(LANE_BUILD)/pnr_$(firstword $(LANE_SEEDS)).log
	@status=0; for seed in $(LANE_SEEDS); do \
		for clock in lane_clk core_clk; do \
			line=$$(grep "Max frequency for clock '$$clock'" $(LANE_BUILD)/pnr_$$seed.log | tail -n 1); \
			echo "seed $$seed: $${line:-no result for $$clock}"; \
			echo "$$line" | grep -q "(PASS at" || status=1; \
		done; \
	done; exit $$status
