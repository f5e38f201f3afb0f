# ============================================================================
# mac.mk
# MAC and register unit tests, lint and timing
# ============================================================================

MAC_BUILD := $(BUILD)/mac

COMMON_RTL := rtl/common/trc_sync.sv rtl/common/trc_reset_sync.sv rtl/common/trc_gray_sync.sv \
              rtl/common/trc_handshake.sv rtl/common/trc_async_fifo.sv
MAC_RTL    := rtl/mac/trc_mac_pkg.sv rtl/mac/trc_rgmii_tx.sv rtl/mac/trc_rgmii_rx.sv \
              rtl/mac/trc_mac_rx.sv rtl/mac/trc_mac_tx.sv rtl/mac/trc_mac.sv
REGS_RTL   := rtl/regs/trc_flash.sv rtl/regs/trc_stats.sv rtl/regs/trc_regs.sv
MAC_PRIMS  := sim/primitives/IDDRX1F.sv sim/primitives/ODDRX1F.sv
REGS_PRIMS := sim/primitives/USRMCLK.sv

VERILATOR_SIM := verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: mac-test mac-lint mac-timing regs-timing

test: mac-test
lint: mac-lint

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

$(MAC_BUILD)/tb_trc_mac/tb: $(COMMON_RTL) $(MAC_RTL) $(MAC_PRIMS) sim/models/trc_rgmii_host.sv sim/units/mac/tb_trc_mac.sv
	mkdir -p $(MAC_BUILD)
	$(VERILATOR_SIM) --top-module tb_trc_mac -Mdir $(MAC_BUILD)/tb_trc_mac -o tb $^

$(MAC_BUILD)/tb_trc_regs/tb: $(COMMON_RTL) $(REGS_RTL) $(REGS_PRIMS) sim/models/trc_spi_flash.sv sim/units/regs/tb_trc_regs.sv
	mkdir -p $(MAC_BUILD)
	$(VERILATOR_SIM) --top-module tb_trc_regs -Mdir $(MAC_BUILD)/tb_trc_regs -o tb $^

# A run passes only on its own PASS line, so a crash or time-out fails
mac-test: $(MAC_BUILD)/tb_trc_mac/tb $(MAC_BUILD)/tb_trc_regs/tb
	$(MAC_BUILD)/tb_trc_mac/tb | tee $(MAC_BUILD)/tb_trc_mac.log
	grep -q '^tb_trc_mac: PASS' $(MAC_BUILD)/tb_trc_mac.log
	$(MAC_BUILD)/tb_trc_regs/tb | tee $(MAC_BUILD)/tb_trc_regs.log
	grep -q '^tb_trc_regs: PASS' $(MAC_BUILD)/tb_trc_regs.log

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
# out-of-context netlist. Their register stages stay in the timing.
$(MAC_BUILD)/trc_mac.json: $(COMMON_RTL) $(MAC_RTL)
	mkdir -p $(MAC_BUILD)
	yosys -q -l $(MAC_BUILD)/trc_mac_synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang $(COMMON_RTL) $(MAC_RTL); synth_ecp5 -nowidelut -top trc_mac; \
	    tee -o $(MAC_BUILD)/trc_mac_stat.txt stat; delete t:ODDRX1F t:IDDRX1F; write_json $@"

$(MAC_BUILD)/trc_regs.json: $(COMMON_RTL) $(REGS_RTL)
	mkdir -p $(MAC_BUILD)
	yosys -q -l $(MAC_BUILD)/trc_regs_synth.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	    read_slang $(COMMON_RTL) $(REGS_RTL); synth_ecp5 -nowidelut -top trc_regs; \
	    tee -o $(MAC_BUILD)/trc_regs_stat.txt stat; write_json $@"

mac-timing: $(MAC_BUILD)/trc_mac.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $< --freq 166 \
	    --log $(MAC_BUILD)/trc_mac_pnr.log

regs-timing: $(MAC_BUILD)/trc_regs.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $< --freq 100 \
	    --log $(MAC_BUILD)/trc_regs_pnr.log
