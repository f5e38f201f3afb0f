# ============================================================================
# mac.mk
# MAC and register unit tests, lint and timing
# ============================================================================

MAC_BUILD := $(BUILD)/mac

COMMON_RTL := rtl/common/trc_chain_pkg.sv rtl/common/trc_sync.sv rtl/common/trc_reset_sync.sv \
              rtl/common/trc_gray_sync.sv rtl/common/trc_handshake.sv rtl/common/trc_async_fifo.sv \
              rtl/common/trc_pass_stage.sv rtl/common/trc_reset_stage.sv rtl/common/trc_skid_stage.sv
MAC_RTL    := rtl/mac/trc_mac_pkg.sv rtl/mac/trc_rgmii_tx.sv rtl/mac/trc_rgmii_rx.sv \
              rtl/mac/trc_mac_ram.sv rtl/mac/trc_mac_rx.sv rtl/mac/trc_mac_tx.sv rtl/mac/trc_mac.sv
REGS_RTL   := rtl/regs/trc_flash.sv rtl/regs/trc_stats.sv rtl/regs/trc_regs.sv
MAC_PRIMS  := sim/primitives/IDDRX1F.sv sim/primitives/ODDRX1F.sv
REGS_PRIMS := sim/primitives/USRMCLK.sv

VERILATOR_SIM := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: mac-test mac-lint mac-timing regs-timing mac-seeds

test: mac-test
lint: mac-lint

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

$(MAC_BUILD)/tb_trc_mac/tb: $(COMMON_RTL) $(MAC_RTL) $(MAC_PRIMS) sim/models/trc_rgmii_host.sv sim/units/mac/tb_trc_mac.sv
	mkdir -p $(MAC_BUILD)
	$(VERILATOR_SIM) --top-module tb_trc_mac -Mdir $(MAC_BUILD)/tb_trc_mac -o tb $^

$(MAC_BUILD)/tb_trc_regs/tb: $(COMMON_RTL) $(REGS_RTL) rtl/lane/trc_lane_regs.sv $(REGS_PRIMS) sim/models/trc_spi_flash.sv sim/units/regs/tb_trc_regs.sv
	mkdir -p $(MAC_BUILD)
	$(VERILATOR_SIM) --top-module tb_trc_regs -Mdir $(MAC_BUILD)/tb_trc_regs -o tb $^

# The header check of the transmit compares every header byte with the
# frame fields. A copy whose header position runs two bytes ahead of the
# wire, as the two-step header read did, must fail it.
MAC_HEADER_PLANT := $(MAC_BUILD)/plant_header

$(MAC_HEADER_PLANT)/tb: $(COMMON_RTL) $(MAC_RTL) $(MAC_PRIMS) sim/models/trc_rgmii_host.sv sim/units/mac/tb_trc_mac.sv
	mkdir -p $(@D)
	sed "s/if (byte_count >= 3'd5) header_lane/if (byte_count >= 3'd6) header_lane/" rtl/mac/trc_mac_tx.sv > $(@D)/trc_mac_tx.sv
	! cmp -s rtl/mac/trc_mac_tx.sv $(@D)/trc_mac_tx.sv || { echo "mac-test: the header plant did not apply"; exit 1; }
	$(VERILATOR_SIM) --top-module tb_trc_mac -Mdir $(@D)/obj -o ../tb $(subst rtl/mac/trc_mac_tx.sv,$(@D)/trc_mac_tx.sv,$^) \
	    > $(@D)/verilator.log 2>&1 || { tail -n 20 $(@D)/verilator.log; exit 1; }

# The bus read value of the register unit is registered a cycle before
# EXECUTE. A copy that registers it only in the cycle of the operation word,
# before the operation's own selects are set, must fail the read checks.
MAC_READ_PLANT := $(MAC_BUILD)/plant_read

$(MAC_READ_PLANT)/tb: $(COMMON_RTL) $(REGS_RTL) rtl/lane/trc_lane_regs.sv $(REGS_PRIMS) sim/models/trc_spi_flash.sv sim/units/regs/tb_trc_regs.sv
	mkdir -p $(@D)
	sed "s/^        bus_read_value <= local_read/        if (state == OPERATION) bus_read_value <= local_read/" rtl/regs/trc_regs.sv > $(@D)/trc_regs.sv
	! cmp -s rtl/regs/trc_regs.sv $(@D)/trc_regs.sv || { echo "mac-test: the read plant did not apply"; exit 1; }
	$(VERILATOR_SIM) --top-module tb_trc_regs -Mdir $(@D)/obj -o ../tb $(subst rtl/regs/trc_regs.sv,$(@D)/trc_regs.sv,$^) \
	    > $(@D)/verilator.log 2>&1 || { tail -n 20 $(@D)/verilator.log; exit 1; }

# A run passes only on its own PASS line, so a crash or time-out fails. The
# MAC testbench writes its datagram log into the folder it runs in.
mac-test: $(MAC_BUILD)/tb_trc_mac/tb $(MAC_BUILD)/tb_trc_regs/tb $(MAC_HEADER_PLANT)/tb $(MAC_READ_PLANT)/tb
	cd $(MAC_BUILD) && ./tb_trc_mac/tb | tee tb_trc_mac.log
	grep -q '^tb_trc_mac: PASS' $(MAC_BUILD)/tb_trc_mac.log
	cd $(MAC_HEADER_PLANT) && timeout 600 ./tb > run.log 2>&1 || true
	grep -q 'not the byte of the frame fields' $(MAC_HEADER_PLANT)/run.log \
	    || { echo "tb_trc_mac: the header check missed the planted header offset"; exit 1; }
	! grep -q '^tb_trc_mac: PASS' $(MAC_HEADER_PLANT)/run.log
	@echo "tb_trc_mac: the planted header offset failed the header check as it must"
	cd $(MAC_READ_PLANT) && timeout 600 ./tb > run.log 2>&1 || true
	grep -q -e '^FAIL' -e 'took a value of another address' $(MAC_READ_PLANT)/run.log \
	    || { echo "tb_trc_regs: the read checks missed the planted read register"; exit 1; }
	! grep -q '^tb_trc_regs: PASS' $(MAC_READ_PLANT)/run.log
	@echo "tb_trc_regs: the planted read register failed the read checks as it must"
	$(MAC_BUILD)/tb_trc_regs/tb | tee $(MAC_BUILD)/tb_trc_regs.log
	grep -q '^tb_trc_regs: PASS' $(MAC_BUILD)/tb_trc_regs.log
	$(MAC_BUILD)/tb_trc_regs/tb +plant_spacing_fault > $(MAC_BUILD)/tb_trc_regs_fault.log 2>&1 || true
	grep -q 'lane 4 kind 3 pulses 3 cycles apart' $(MAC_BUILD)/tb_trc_regs_fault.log \
	    || { echo "tb_trc_regs: the spacing check missed the planted fault"; exit 1; }
	! grep -q -e '^tb_trc_regs: PASS' -e 'not caught' $(MAC_BUILD)/tb_trc_regs_fault.log
	$(MAC_BUILD)/tb_trc_regs/tb +plant_address_fault > $(MAC_BUILD)/tb_trc_regs_address.log 2>&1 || true
	grep -q 'read address changed a cycle before or during a read request' $(MAC_BUILD)/tb_trc_regs_address.log \
	    || { echo "tb_trc_regs: the address check missed the planted fault"; exit 1; }
	! grep -q -e '^tb_trc_regs: PASS' -e 'not caught' $(MAC_BUILD)/tb_trc_regs_address.log
	$(MAC_BUILD)/tb_trc_regs/tb +plant_side_fault > $(MAC_BUILD)/tb_trc_regs_side.log 2>&1 || true
	grep -q 'FAIL LANE_STATE of both sides' $(MAC_BUILD)/tb_trc_regs_side.log \
	    || { echo "tb_trc_regs: the lane read checks missed the planted side fault"; exit 1; }
	! grep -q '^tb_trc_regs: PASS' $(MAC_BUILD)/tb_trc_regs_side.log

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

mac-lint:
	verilator --lint-only -Wall --top-module trc_mac $(COMMON_RTL) $(MAC_PRIMS) $(MAC_RTL)
	verilator --lint-only -Wall --top-module trc_regs $(COMMON_RTL) $(REGS_PRIMS) $(REGS_RTL)

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# The DDR cells must drive top-level pins, so they are removed from the
# out-of-context netlist. Their register stages stay in the timing. The block
# RAMs are taken as primitives with their output register (TRC_RAM_PRIMITIVES),
# and slang reads their parameter lists from the installed cell declarations.
MAC_DEFINES := -D TRC_RAM_PRIMITIVES
MAC_RAM     := rtl/common/trc_block_ram.sv
MAC_CELLS   := $(shell yosys-config --datdir)/ecp5/cells_bb.v

$(MAC_BUILD)/trc_mac.json: $(COMMON_RTL) $(MAC_RAM) $(MAC_RTL)
	mkdir -p $(MAC_BUILD)
	yosys -q -l $(MAC_BUILD)/trc_mac_synth.log -p "read_slang $(MAC_DEFINES) $(MAC_CELLS) \
	    $(COMMON_RTL) $(MAC_RAM) $(MAC_RTL) --top trc_mac; synth_ecp5 -nowidelut -top trc_mac; \
	    tee -o $(MAC_BUILD)/trc_mac_stat.txt stat; delete t:ODDRX1F t:IDDRX1F; write_json $@"

$(MAC_BUILD)/trc_regs.json: $(COMMON_RTL) $(MAC_RAM) $(REGS_RTL)
	mkdir -p $(MAC_BUILD)
	yosys -q -l $(MAC_BUILD)/trc_regs_synth.log -p "read_slang $(MAC_DEFINES) $(MAC_CELLS) \
	    $(COMMON_RTL) $(MAC_RAM) $(REGS_RTL) --top trc_regs; synth_ecp5 -nowidelut -top trc_regs; \
	    tee -o $(MAC_BUILD)/trc_regs_stat.txt stat; write_json $@"

MAC_SDC     := rtl/mac/trc_mac_ooc.sdc
REGS_SDC    := rtl/regs/trc_regs_ooc.sdc
MAC_CLOCKS  := tx_clk rx_clk core_clk sdram_clk
REGS_CLOCKS := core_clk
MAC_SEED    ?= 1
MAC_SEEDS   ?= 1 2 3
OOC_PNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 1000

# A clock that the constraints miss is held to the 1000 MHz default, and a
# log passes only when every named clock has a passing final figure.
# $(1) log, $(2) clocks
define check_clocks
	for clock in $(2); do \
	    grep "Max frequency for clock *'$$clock'" $(1) | tail -1 | grep -q PASS \
	        || { echo "$(1): $$clock has no passing figure"; exit 1; }; \
	done
endef

# $(1) log, $(2) clocks
define show_clocks
	for clock in $(2); do \
	    figure=$$(grep "Max frequency for clock *'$$clock'" $(1) | tail -1 | sed 's/.*: //'); \
	    echo "$(1) $$clock $${figure:-missing}"; \
	    test -n "$$figure" || exit 1; \
	done
endef

mac-timing: $(MAC_BUILD)/trc_mac.json
	$(OOC_PNR) --json $< --sdc $(MAC_SDC) --seed $(MAC_SEED) --log $(MAC_BUILD)/trc_mac_pnr.log \
	    --report $(MAC_BUILD)/trc_mac_timing.json > /dev/null
	$(call check_clocks,$(MAC_BUILD)/trc_mac_pnr.log,$(MAC_CLOCKS))

regs-timing: $(MAC_BUILD)/trc_regs.json
	$(OOC_PNR) --json $< --sdc $(REGS_SDC) --seed $(MAC_SEED) --log $(MAC_BUILD)/trc_regs_pnr.log \
	    --report $(MAC_BUILD)/trc_regs_timing.json > /dev/null
	$(call check_clocks,$(MAC_BUILD)/trc_regs_pnr.log,$(REGS_CLOCKS))

# Both units on every seed of MAC_SEEDS, the seeds of one unit side by side
# and the units one after the other, so that three seeds take three cores.
# A failing seed is listed, and a log without a figure fails the target.
mac-seeds: $(MAC_BUILD)/trc_mac.json $(MAC_BUILD)/trc_regs.json
	for unit in mac regs; do \
	    sdc=$(MAC_SDC); test $$unit = regs && sdc=$(REGS_SDC); \
	    for seed in $(MAC_SEEDS); do \
	        $(OOC_PNR) --json $(MAC_BUILD)/trc_$$unit.json --sdc $$sdc --seed $$seed \
	            --log $(MAC_BUILD)/trc_$${unit}_pnr_$$seed.log > /dev/null 2>&1 & \
	    done; wait; \
	done
	for seed in $(MAC_SEEDS); do \
	    $(call show_clocks,$(MAC_BUILD)/trc_mac_pnr_$$seed.log,$(MAC_CLOCKS)); \
	    $(call show_clocks,$(MAC_BUILD)/trc_regs_pnr_$$seed.log,$(REGS_CLOCKS)); \
	done
