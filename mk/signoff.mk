# ============================================================================
# signoff.mk
# Crossing cells test, crossing list and routed bounds
# ============================================================================

SIGNOFF_BUILD  := $(BUILD)/signoff
SIGNOFF_COMMON := rtl/common/trc_sync.sv rtl/common/trc_reset_sync.sv rtl/common/trc_gray_sync.sv \
                  rtl/common/trc_handshake.sv rtl/common/trc_async_fifo.sv rtl/common/trc_skid_stage.sv

.PHONY: test-common check-crossings check-crossings-cases check-crossings-units \
        check-routed-crossings check-routed-crossings-case

test: test-common check-crossings-cases check-routed-crossings-case

# ----------------------------------------------------------------------------
# Common cells testbench
# ----------------------------------------------------------------------------
COMMON_TB      := sim/units/common/tb_common.sv
COMMON_CLOCKS  := 75:100 100:75 125:75 75:125 100:125 125:100 100:100.003
COMMON_SEEDS   := 1 2
COMMON_COMMA   := ,
COMMON_VERILATOR := verilator --binary --timing --no-sched-zero-delay --timescale 1ns/1ps -O2 \
                    -Wall -Wno-BLKSEQ -Wno-DECLFILENAME -Wno-PROCASSINIT -Wno-SYNCASYNCNET \
                    --top-module tb_common

$(SIGNOFF_BUILD)/common/obj/tb_common: $(SIGNOFF_COMMON) $(COMMON_TB)
	@mkdir -p $(SIGNOFF_BUILD)/common
	$(COMMON_VERILATOR) -Mdir $(@D) -o tb_common $(SIGNOFF_COMMON) $(COMMON_TB) \
	    > $(SIGNOFF_BUILD)/common/verilator.log 2>&1 || { tail -n 30 $(SIGNOFF_BUILD)/common/verilator.log; exit 1; }

# A mutant is a copy of the cells with one planted fault, and its run must
# report that fault by its own message. The mutants run first, so that a
# failing run of the real cells still shows whether the checks can fail.
define common_mutant
	@dir=$(SIGNOFF_BUILD)/common/mutant_$(1); rm -rf $$dir; mkdir -p $$dir; \
	cp $(SIGNOFF_COMMON) $$dir/; sed -i "$(3)" $$dir/$(2); \
	if cmp -s rtl/common/$(2) $$dir/$(2); then echo "mutant $(1) did not apply"; exit 1; fi; \
	$(COMMON_VERILATOR) -Mdir $$dir/obj -o tb_common $(addprefix $$dir/,$(notdir $(SIGNOFF_COMMON))) \
	    $(COMMON_TB) > $$dir/verilator.log 2>&1 || { echo "mutant $(1) does not build"; exit 1; }; \
	timeout 300 $$dir/obj/tb_common +a_mhz=125 +b_mhz=75 > $$dir/run.log 2>&1; \
	if grep -q "$(4)" $$dir/run.log && ! grep -q "^PASS" $$dir/run.log; \
	then echo "mutant $(1) caught: $(4)"; else echo "mutant $(1) not caught"; exit 1; fi
endef

test-common: $(SIGNOFF_BUILD)/common/obj/tb_common
	$(call common_mutant,fifo_full,trc_async_fifo.sv,s/!write_used\[DEPTH_LOG2\]/1'b1/,write accepted into a full FIFO)
	$(call common_mutant,fifo_stall,trc_async_fifo.sv,s/assign ram_moves = ram_valid && (!read_valid || read_ready);/assign ram_moves = ram_valid;/,read data changed while stalled)
	$(call common_mutant,gray_binary,trc_gray_sync.sv,s/source_count ^ (source_count >> 1)/source_count/,Gray register moved)
	$(call common_mutant,handshake_repeat,trc_handshake.sv,s/request_at_destination && !acknowledge;/request_at_destination;/,with nothing sent)
	$(call common_mutant,reset_stages,trc_reset_sync.sv,s/chain\[STAGES-1\]/chain[STAGES-2]/,released after 2 edges)
	$(call common_mutant,handshake_request_reset,trc_handshake.sv,s/if (!source_rst_n) *request <= 1'b0;/if (1'b0) request <= 1'b0;/,delivered after a source reset dropped its request)
	$(call common_mutant,handshake_held,trc_handshake.sv,s/if (source_valid \&\& source_ready) held <= source_data;/held <= source_data;/,delivered [0-9a-f]*$(COMMON_COMMA) sent)
	$(call common_mutant,handshake_open_held,trc_handshake.sv,s/if (load) held/held/,handshake_open_.*: delivered [0-9a-f]*$(COMMON_COMMA) sent)
	$(call common_mutant,handshake_open_load,trc_handshake.sv,s/assign load = open_copy \&\& source_rst_n;/assign load = open_copy;/,held data enable differs)
	$(call common_mutant,sync_free_reset,trc_sync.sv,s/always_ff @(posedge clk) begin/always_ff @(posedge clk) if (rst_n) begin/,did not follow a settled input in reset)
	$(call common_mutant,skid_spare_load,trc_skid_stage.sv,s/if (!spare_valid) spare_data <= in_data;/spare_data <= in_data;/,skid_.*offered in place of)
	$(call common_mutant,skid_ready_full,trc_skid_stage.sv,s/assign in_ready = rst_n \&\& !spare_valid;/assign in_ready = rst_n;/,skid_.*in_ready high with two words held)
	$(call common_mutant,skid_valid_kept,trc_skid_stage.sv,s/if (out_free) out_valid <= spare_valid/if (out_free) out_valid <= out_valid || spare_valid/,skid_.*offered again after it left)
	$(call common_mutant,skid_ready_through,trc_skid_stage.sv,s/assign in_ready = rst_n \&\& !spare_valid;/assign in_ready = rst_n \&\& (!spare_valid || out_ready);/,skid_.*in_ready changed with out_ready)
	$(call common_mutant,skid_spare_clear,trc_skid_stage.sv,s/spare_valid <= 1'b0;/spare_valid <= spare_valid;/,skid_.*from before the clear offered)
	@status=0; for pair in $(COMMON_CLOCKS); do for seed in $(COMMON_SEEDS); do \
	    a=$${pair%:*}; b=$${pair#*:}; log=$(SIGNOFF_BUILD)/common/run_$${a}_$${b}_$$seed.log; \
	    timeout 300 $< +a_mhz=$$a +b_mhz=$$b +seed=$$seed > $$log 2>&1; \
	    line=$$(grep -E "^(PASS|FAIL) tb_common" $$log); echo "$${line:-no result in $$log}"; \
	    grep -q "^PASS tb_common" $$log || { grep -m 5 ERROR $$log; status=1; }; \
	done; done; exit $$status

# ----------------------------------------------------------------------------
# Crossing check
# ----------------------------------------------------------------------------
# The netlist keeps its hierarchy, so every register is known by the common
# cell it sits in. The check itself flattens it.
CROSSINGS_PRIMITIVES := $(shell yosys-config --datdir)/ecp5/cells_bb.v

define crossings_netlist
	@mkdir -p $(@D)
	@yosys -q -l $(basename $@).yosys.log -p "read_slang --keep-hierarchy $(CROSSINGS_PRIMITIVES) $(1) --top $(2); \
	    hierarchy -top $(2); proc; opt -nosdff; opt_clean; write_json $@" > /dev/null || { grep -m 5 error $(basename $@).yosys.log; exit 1; }
endef

CROSSINGS_SOURCES := $(sort $(wildcard rtl/*/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))

CROSSINGS_PERIODS := --period core_clk=13.333 --period lane_a_clk=10.0 --period lane_b_clk=10.0 \
                     --period tx_clk=8.0 --period rx_clk=8.0 --period sdram_clk=10.0

# Routed bounds beyond those of the common cells, each of which must name an
# instance. The lane counters are Gray counts that cross through a plain
# two-flop synchronizer. The written count gets one core period, which is
# tighter than the 120 ns that the lost level needs.
CROSSINGS_BOUNDS := --bound '*registers.counts_to_core=period' --bound '*written_to_core=period'

CROSSINGS_TOP_PORTS := --port-clock 'lane_p[11:0]=lane_a_eclk' --port-clock 'lane_p[23:12]=lane_b_eclk' \
                       --port-clock 'rgmii_rx*=rx_clk' --port-clock 'sdram_dq=sdram_clk' \
                       --port-clock 'flash_miso=core_clk' --async-port mdio --async-port program_n

$(SIGNOFF_BUILD)/crossings/trc_top.json: $(CROSSINGS_SOURCES)
	$(call crossings_netlist,$(CROSSINGS_SOURCES),trc_top)

check-crossings: $(SIGNOFF_BUILD)/crossings/trc_top.json
	$(PYTHON) scripts/check_crossings.py --netlist $< $(CROSSINGS_TOP_PORTS) $(CROSSINGS_PERIODS) $(CROSSINGS_BOUNDS) \
	    --json $(SIGNOFF_BUILD)/crossings/trc_top.crossings.json --rst $(SIGNOFF_BUILD)/crossings/trc_top.table.rst

# Units with more than one clock, each with the clocks of its input ports
CROSSINGS_UNITS := trc_lane trc_mac trc_regs trc_spill_manager trc_xoff trc_clocks

UNIT_PORTS_trc_lane          := --port-clock 'lane_rst_in_n=lane_clk' --port-clock 'serial_in=lane_eclk' \
                                --port-clock '*=core_clk' --related lane_clk=lane_eclk
UNIT_PORTS_trc_mac           := --port-clock 'tx_rst_in_n=tx_clk' --port-clock 'rx_rst_in_n=rx_clk' \
                                --port-clock 'sdram_rst_in_n=sdram_clk' --port-clock 'rgmii_rx*=rx_clk' \
                                --port-clock 'item_*=tx_clk' --port-clock 'credit_*=sdram_clk' \
                                --port-clock '*=core_clk'
UNIT_PORTS_trc_regs          := --async-port status_levels --port-clock '*=core_clk'
UNIT_PORTS_trc_spill_manager := --port-clock 'rx_rst_in_n=rx_clk' --port-clock 'credit_*=rx_clk' \
                                --port-clock 'tx_rst_in_n=tx_clk' --port-clock 'item_ready=tx_clk' \
                                --port-clock 'sdram_rst_in_n=sdram_clk' --port-clock 'request_ready=sdram_clk' \
                                --port-clock 'write_ready=sdram_clk' --port-clock 'read_*=sdram_clk' \
                                --port-clock 'spill_r*=sdram_clk' --port-clock 'resend_timeout=sdram_clk' \
                                --port-clock 'status_interval=sdram_clk' --async-port xoff_outputs \
                                --port-clock '*=core_clk'
UNIT_PORTS_trc_xoff          := --port-clock 'lane_*=lane_clk' --async-port spill_xoff --port-clock '*=core_clk'
UNIT_PORTS_trc_clocks        := --port-clock 'reset_request=core_clk' --port-clock 'phy_reset_active=core_clk'

$(SIGNOFF_BUILD)/crossings/unit_%.json: $(CROSSINGS_SOURCES)
	$(call crossings_netlist,$(CROSSINGS_SOURCES),$*)

.SECONDARY: $(foreach unit,$(CROSSINGS_UNITS),$(SIGNOFF_BUILD)/crossings/unit_$(unit).json)

# A unit log ends with the exit status of its check
$(SIGNOFF_BUILD)/crossings/unit_%.log: $(SIGNOFF_BUILD)/crossings/unit_%.json scripts/check_crossings.py
	@$(PYTHON) scripts/check_crossings.py --netlist $< $(CROSSINGS_PERIODS) --period lane_clk=10.0 \
	    $(UNIT_PORTS_$*) --rst $(basename $@).table.rst > $@ 2>&1; echo "exit $$?" >> $@

check-crossings-units: $(foreach unit,$(CROSSINGS_UNITS),$(SIGNOFF_BUILD)/crossings/unit_$(unit).log)
	@status=0; for unit in $(CROSSINGS_UNITS); do \
	    echo "== $$unit"; cat $(SIGNOFF_BUILD)/crossings/unit_$$unit.log; \
	    tail -n 1 $(SIGNOFF_BUILD)/crossings/unit_$$unit.log | grep -q "^exit 0$$" || status=1; \
	done; exit $$status

# Small designs that the check must reject, each with its expected message
CROSSINGS_CASES := $(sort $(wildcard tests/cases/crossings/*.sv))
CROSSINGS_JSON_CASES := $(sort $(wildcard tests/cases/crossings/*.json))

check-crossings-cases: $(SIGNOFF_COMMON) $(CROSSINGS_CASES)
	@test -n "$(CROSSINGS_CASES)" || { echo "no cases in tests/cases/crossings"; exit 1; }
	@mkdir -p $(SIGNOFF_BUILD)/crossings/cases
	@for case in $(CROSSINGS_CASES) $(CROSSINGS_JSON_CASES); do \
	    name=$$(basename $$case); name=$${name%.*}; out=$(SIGNOFF_BUILD)/crossings/cases/$$name; \
	    case $$case in \
	    *.sv) expect=$$(sed -n 's|^// expect: ||p' $$case); arguments=$$(sed -n 's|^// arguments: ||p' $$case); \
	          yosys -q -l $$out.yosys.log -p "read_slang --keep-hierarchy $(SIGNOFF_COMMON) $$case --top $$name; \
	              hierarchy -top $$name; proc; opt -nosdff; opt_clean; write_json $$out.json" > /dev/null \
	              || { echo "case $$name does not synthesize"; exit 1; }; netlist=$$out.json ;; \
	    *.json) expect=$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['expect'])" $$case); \
	          arguments=$$($(PYTHON) -c "import json,sys; print(json.load(open(sys.argv[1]))['arguments'])" $$case); \
	          netlist=$$case ;; \
	    esac; \
	    test -n "$$expect" || { echo "case $$name has no expect line"; exit 1; }; \
	    eval $(PYTHON) scripts/check_crossings.py --netlist $$netlist $$arguments > $$out.log 2>&1; code=$$?; \
	    if ! grep -q -- "$$expect" $$out.log; then echo "case $$name: missing '$$expect'"; cat $$out.log; exit 1; fi; \
	    case "$$expect" in "every crossing"*) test $$code -eq 0 ;; *) test $$code -ne 0 ;; esac \
	        || { echo "case $$name: wrong exit status $$code"; exit 1; }; \
	    echo "case $$name: $$expect"; \
	done
	@$(PYTHON) scripts/check_crossings.py --netlist $(SIGNOFF_BUILD)/crossings/cases/missing.json \
	    > $(SIGNOFF_BUILD)/crossings/cases/missing.log 2>&1 \
	    && { echo "case missing: a missing netlist passed"; exit 1; } \
	    || echo "case missing: $$(head -n 1 $(SIGNOFF_BUILD)/crossings/cases/missing.log)"

# ----------------------------------------------------------------------------
# Routed delay bounds
# ----------------------------------------------------------------------------
ROUTED_SEED := $(shell cat flow/seed 2>/dev/null)

# The committed seed's routing is made first, as for the other routed checks,
# so that the check can be asked for beside make pnr.
check-routed-crossings: $(SIGNOFF_BUILD)/crossings/trc_top.crossings.json \
                        $(BUILD)/flow/trc_top-seed$(ROUTED_SEED)/summary.txt
	$(PYTHON) scripts/check_routed_crossings.py --crossings $< \
	    --report $(BUILD)/flow/trc_top-seed$(ROUTED_SEED)/report.json

$(SIGNOFF_BUILD)/crossings/trc_top.crossings.json: $(SIGNOFF_BUILD)/crossings/trc_top.json scripts/check_crossings.py mk/signoff.mk
	$(PYTHON) scripts/check_crossings.py --netlist $< $(CROSSINGS_TOP_PORTS) $(CROSSINGS_PERIODS) $(CROSSINGS_BOUNDS) --json $@ \
	    || { rm -f $@; exit 1; }

# Every bit of a bounded bus must survive synthesis, so the routed check can
# find it. This reads the netlist that nextpnr is given and needs no routing.
.PHONY: check-netlist-crossings

test: check-netlist-crossings

check-netlist-crossings: $(SIGNOFF_BUILD)/crossings/trc_top.crossings.json $(FLOW)/$(FLOW_TOP).flat.json
	$(PYTHON) scripts/check_netlist_crossings.py --crossings $< --netlist $(FLOW)/$(FLOW_TOP).flat.json

# The clean case is routed out of context, must pass, and must fail once the
# allowance is larger than its bound, the detailed report is missing, or a
# bit of a bus has no endpoint, which must be named by its source register.
ROUTED_CASE := $(SIGNOFF_BUILD)/crossings/routed_case

check-routed-crossings-case: check-crossings-cases
	@mkdir -p $(ROUTED_CASE)
	$(PYTHON) scripts/check_crossings.py --netlist $(SIGNOFF_BUILD)/crossings/cases/clean.json \
	    $$(sed -n 's|^// arguments: ||p' tests/cases/crossings/clean.sv) --json $(ROUTED_CASE)/crossings.json > /dev/null
	yosys -q -l $(ROUTED_CASE)/yosys.log -p "read_slang $(SIGNOFF_COMMON) tests/cases/crossings/clean.sv --top clean; \
	    synth_ecp5 -nowidelut -top clean -json $(ROUTED_CASE)/clean.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --json $(ROUTED_CASE)/clean.json --freq 100 \
	    --seed 1 --report $(ROUTED_CASE)/report.json --detailed-timing-report --log $(ROUTED_CASE)/nextpnr.log > /dev/null 2>&1
	$(PYTHON) scripts/check_routed_crossings.py --crossings $(ROUTED_CASE)/crossings.json --report $(ROUTED_CASE)/report.json
	@! $(PYTHON) scripts/check_routed_crossings.py --crossings $(ROUTED_CASE)/crossings.json \
	    --report $(ROUTED_CASE)/report.json --clock-to-out 12 > $(ROUTED_CASE)/tight.log \
	    || { echo "routed case with a 12 ns allowance passed"; exit 1; }
	@grep "^FAIL" $(ROUTED_CASE)/tight.log | head -n 1
	@$(PYTHON) -c "import json,sys; report = json.load(open(sys.argv[1])); report.pop('detailed_net_timings'); \
	    json.dump(report, open(sys.argv[2], 'w'))" $(ROUTED_CASE)/report.json $(ROUTED_CASE)/plain.json
	@! $(PYTHON) scripts/check_routed_crossings.py --crossings $(ROUTED_CASE)/crossings.json \
	    --report $(ROUTED_CASE)/plain.json > $(ROUTED_CASE)/plain.log || { echo "report without net timings passed"; exit 1; }
	@cat $(ROUTED_CASE)/plain.log
	@$(PYTHON) -c "import json,sys; report = json.load(open(sys.argv[1])); \
	    report['detailed_net_timings'] = [net for net in report['detailed_net_timings'] \
	                                      if net['net'] != 'count_cross.source_gray[2]']; \
	    json.dump(report, open(sys.argv[2], 'w'))" $(ROUTED_CASE)/report.json $(ROUTED_CASE)/short.json
	@! $(PYTHON) scripts/check_routed_crossings.py --crossings $(ROUTED_CASE)/crossings.json \
	    --report $(ROUTED_CASE)/short.json > $(ROUTED_CASE)/short.log || { echo "report with a bit removed passed"; exit 1; }
	@grep -q "^FAIL count_cross: 3 of 4 bits found in the routed report, no endpoint driven by count_cross.source_gray\[2\]$$" \
	    $(ROUTED_CASE)/short.log || { echo "removed bit not named"; cat $(ROUTED_CASE)/short.log; exit 1; }
	@grep "^FAIL count_cross" $(ROUTED_CASE)/short.log
	$(PYTHON) scripts/check_netlist_crossings.py --crossings $(ROUTED_CASE)/crossings.json --netlist $(ROUTED_CASE)/clean.json
	@$(PYTHON) -c "import json,sys; netlist = json.load(open(sys.argv[1])); cells = netlist['modules']['clean']['cells']; \
	    names = {bit: name for name, net in netlist['modules']['clean']['netnames'].items() for bit in net['bits'][2:3] \
	             if name == 'count_cross.source_gray'}; \
	    [cells.pop(name) for name in [name for name, cell in cells.items() \
	                                  if cell['type'] == 'TRELLIS_FF' and cell['connections']['DI'][0] in names]]; \
	    json.dump(netlist, open(sys.argv[2], 'w'))" $(ROUTED_CASE)/clean.json $(ROUTED_CASE)/clean_short.json
	@! $(PYTHON) scripts/check_netlist_crossings.py --crossings $(ROUTED_CASE)/crossings.json \
	    --netlist $(ROUTED_CASE)/clean_short.json > $(ROUTED_CASE)/clean_short.log || { echo "netlist with a bit removed passed"; exit 1; }
	@grep -q "^FAIL count_cross: 3 of 4 bits kept by synthesis, none driven by count_cross.source_gray\[2\]$$" \
	    $(ROUTED_CASE)/clean_short.log || { echo "removed netlist bit not named"; cat $(ROUTED_CASE)/clean_short.log; exit 1; }
	@grep "^FAIL count_cross" $(ROUTED_CASE)/clean_short.log

# ----------------------------------------------------------------------------
# XOFF across a side release
# ----------------------------------------------------------------------------
# Each core clock phase is a run of its own, and each must hold XOFF.
XOFF_TB     := sim/units/top/tb_xoff_release.sv
XOFF_RTL    := rtl/top/trc_xoff.sv rtl/common/trc_reset_stage.sv rtl/common/trc_sync.sv
XOFF_PHASES := 0 1.3 2.7 4.1 5.9

.PHONY: test-xoff

test: test-xoff

test-xoff: $(XOFF_TB) $(XOFF_RTL)
	@mkdir -p $(SIGNOFF_BUILD)/xoff
	iverilog -g2012 -o $(SIGNOFF_BUILD)/xoff/tb $(XOFF_TB) $(XOFF_RTL)
	@status=0; for phase in $(XOFF_PHASES); do \
	    vvp -n $(SIGNOFF_BUILD)/xoff/tb +phase=$$phase > $(SIGNOFF_BUILD)/xoff/run_$$phase.log 2>&1; \
	    line=$$(grep -E "^(PASS|FAIL) tb_xoff_release" $(SIGNOFF_BUILD)/xoff/run_$$phase.log); \
	    echo "phase $$phase: $${line:-no result}"; \
	    grep -q "^PASS tb_xoff_release" $(SIGNOFF_BUILD)/xoff/run_$$phase.log || status=1; \
	done; exit $$status
