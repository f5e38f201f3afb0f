# ============================================================================
# sim.mk
# Top-level testbench builds, cases and coverage
# ============================================================================

SIM_BUILD    := $(BUILD)/sim
SIM_THREADS  ?= 1
SIM_JOBS     ?= 4
SIM_WALL_S   ?= 900
SIM_LONG_S   ?= 3600
CASE         ?= smoke

# Packages first, because their users import them
SIM_RTL      := $(sort $(wildcard rtl/*/*_pkg.sv)) \
                $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*/*.sv)))
SIM_MODELS   := $(sort $(wildcard sim/primitives/*.sv)) \
                sim/models/trc_lane_source.sv \
                sim/models/trc_rgmii_host.sv \
                sim/models/trc_spi_flash.sv \
                sim/models/sdram/trc_sdram_model.sv
SIM_TB       := sim/tb/trc_crossing_check.sv sim/tb/trc_top_tb.sv
SIM_SOURCES  := sim/tb/trc_timescale.sv $(SIM_RTL) $(SIM_MODELS) $(SIM_TB)

SIM_VERILATOR := verilator --binary --timing -O2 --timescale 1ns/1ps -DTRC_RESET_CHECKS \
                 --top-module trc_top_tb -Wno-fatal \
                 --threads $(SIM_THREADS) --build-jobs $(SIM_JOBS) -CFLAGS -O2
SIM_RUN       := $(PYTHON) sim/tb/run_case.py --wall-limit $(SIM_WALL_S)
SIM_RUN_LONG  := $(PYTHON) sim/tb/run_case.py --wall-limit $(SIM_LONG_S)

# Review cases and the reset of each domain alone
SIM_REVIEW_CASES := halt length_write two_open stuck_checker clock_stop realign silent threshold_release \
                    threshold_step resend_timeout \
                    credit_loss light_traffic session_restart register_side_stop stop_core_reset \
                    counts_rx_reset counts_tx_reset counts_credits_ignored
SIM_RESET_CASES  := reset_lane_a reset_lane_b reset_core reset_sdram reset_tx reset_rx \
                    reset_sdram_cut reset_sdram_held reset_sdram_credit reset_sdram_counts \
                    reset_lane_a_open reset_lane_a_twice reset_lane_a_core reset_lane_a_join \
                    reset_lane_a_joining reset_lane_a_flush reset_lane_a_drain reset_rx_then_tx \
                    reset_rx_cut_request
SIM_COVER_CASES  ?= top_short smoke $(SIM_REVIEW_CASES) $(SIM_RESET_CASES) flash_update

.PHONY: sim sim-build sim-short sim-case sim-review sim-selfcheck \
        sim-netlist sim-four-state sim-four-state-plant sim-four-state-rtl sim-coverage $(addprefix sim-case-,$(SIM_REVIEW_CASES) $(SIM_RESET_CASES))

sim: sim-short

# The self-check needs a passing short run, so CI gets both
test: sim-selfcheck sim-four-state-rtl

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
$(SIM_BUILD)/sources.txt: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; printf '%s\n' $(SIM_SOURCES) > $$new; \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(SIM_BUILD)/obj/Vtrc_top_tb: $(SIM_BUILD)/sources.txt $(SIM_SOURCES)
	$(SIM_VERILATOR) -Mdir $(SIM_BUILD)/obj -o Vtrc_top_tb $(SIM_SOURCES) > $(SIM_BUILD)/verilator.log 2>&1 \
	    || { tail -n 40 $(SIM_BUILD)/verilator.log; exit 1; }

sim-build: $(SIM_BUILD)/obj/Vtrc_top_tb

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# The stamp is written only by a passing run, so the self-check reads the
# log of a good run without simulating it again.
SIM_SHORT_PASS := $(SIM_BUILD)/run/top_short.pass

$(SIM_SHORT_PASS): $(SIM_BUILD)/obj/Vtrc_top_tb $(wildcard tests/cases/top_short/*) sim/tb/run_case.py \
                   $(wildcard model/trc_model/*.py)
	@rm -f $@
	$(SIM_RUN) --case top_short --binary $(SIM_BUILD)/obj/Vtrc_top_tb --out $(SIM_BUILD)/run/top_short
	@touch $@

sim-short: $(SIM_SHORT_PASS)

sim-case: sim-build
	$(SIM_RUN) --case $(CASE) --binary $(SIM_BUILD)/obj/Vtrc_top_tb --out $(SIM_BUILD)/run/$(CASE)

$(addprefix sim-case-,$(SIM_REVIEW_CASES) $(SIM_RESET_CASES)): sim-case-%: sim-build
	$(SIM_RUN_LONG) --case $* --binary $(SIM_BUILD)/obj/Vtrc_top_tb --out $(SIM_BUILD)/run/$*

# Every case runs, and the target fails at the end if any of them failed.
# The cases are independent, so make -j3 runs three at a time.
SIM_REVIEW_ALL := $(SIM_REVIEW_CASES) $(SIM_RESET_CASES)

$(addprefix $(SIM_BUILD)/review/,$(SIM_REVIEW_ALL)): $(SIM_BUILD)/review/%: sim-build FORCE
	@mkdir -p $(@D)
	@$(SIM_RUN_LONG) --case $* --binary $(SIM_BUILD)/obj/Vtrc_top_tb --out $(SIM_BUILD)/run/$* \
	    > $(SIM_BUILD)/review/$*.txt 2>&1 && echo "PASS $*" > $@ || echo "FAIL $*" > $@; cat $@

sim-review: $(addprefix $(SIM_BUILD)/review/,$(SIM_REVIEW_ALL))
	@cat $^ | sort -k 2 > $(SIM_BUILD)/review/summary.txt
	@! grep -q FAIL $(SIM_BUILD)/review/summary.txt || { grep FAIL $(SIM_BUILD)/review/summary.txt; exit 1; }

# The decoder must reject corrupted copies of the short case's log
sim-selfcheck: $(SIM_SHORT_PASS)
	$(SIM_RUN) --case top_short --out $(SIM_BUILD)/run/top_short --expect-fail corrupt-slots

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------
# The cell models are read from the installed yosys. Its cells_sim.v is left
# out, because it declares DP16KD as an empty blackbox and includes the
# flip-flop and I/O wrappers twice. Its two include files are read instead,
# and DP16KD comes from sim/netlist.
NETLIST_CELL_DIR := $(shell yosys-config --datdir 2>/dev/null)/ecp5
NETLIST_CELLS    := $(NETLIST_CELL_DIR)/common_sim.vh $(NETLIST_CELL_DIR)/ccu2c_sim.vh
NETLIST_MODELS   := sim/netlist/DP16KD.sv $(sort $(wildcard sim/primitives/*.sv))
NETLIST_BUILD_S  ?= 7200
NETLIST_WALL_S   ?= 14400
# The four-state run took 6,324 s of a 7,200 s limit on a loaded machine,
# and make release runs it beside a dozen other checks.
FOUR_STATE_S     ?= 14400

# Icarus reads every cell model, and Verilator gets a copy of the netlist in
# which the pads are plain assignments.
NETLIST_VERILOG := $(SIM_BUILD)/netlist/trc_top.v $(SIM_BUILD)/netlist/trc_top_verilator.v

$(NETLIST_VERILOG) &: $(FLOW)/trc_top.json sim/netlist/write_netlist.tcl sim/netlist/trellis_io_map.v
	@mkdir -p $(@D)
	@rm -f $(NETLIST_VERILOG)
	NETLIST_JSON=$< NETLIST_VERILOG=$(word 1,$(NETLIST_VERILOG)) NETLIST_VERILATOR=$(word 2,$(NETLIST_VERILOG)) \
	    yosys -q -l $(@D)/write_netlist.log -c sim/netlist/write_netlist.tcl || { rm -f $(NETLIST_VERILOG); exit 1; }

$(SIM_BUILD)/netlist/Vtrc_top_tb: $(SIM_BUILD)/netlist/trc_top_verilator.v $(NETLIST_MODELS) $(SIM_MODELS) $(SIM_TB)
	@for file in $(NETLIST_CELLS); do test -f $$file || { echo "sim-netlist: no ECP5 cell model $$file"; exit 1; }; done
	@start=$$(date +%s); \
	    timeout $(NETLIST_BUILD_S) verilator --binary --timing -O2 --timescale 1ns/1ps --top-module trc_top_tb \
	    -DNETLIST -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --build-jobs $(SIM_JOBS) -CFLAGS -O2 -I$(NETLIST_CELL_DIR) \
	    -Mdir $(SIM_BUILD)/netlist/obj -o Vtrc_top_tb sim/tb/trc_timescale.sv rtl/common/trc_chain_pkg.sv $(NETLIST_CELLS) $< \
	    $(filter-out sim/primitives/%,$(NETLIST_MODELS)) $(SIM_MODELS) sim/tb/trc_top_tb.sv \
	    > $(SIM_BUILD)/netlist/verilator.log 2>&1; status=$$?; \
	    echo "sim-netlist: Verilator build took $$(( $$(date +%s) - start )) s, exit code $$status"; \
	    test $$status -eq 0 || { grep -m 20 "%Error" $(SIM_BUILD)/netlist/verilator.log; \
	                             tail -n 20 $(SIM_BUILD)/netlist/verilator.log; exit 1; }
	@cp $(SIM_BUILD)/netlist/obj/Vtrc_top_tb $@

sim-netlist: $(SIM_BUILD)/netlist/Vtrc_top_tb
	$(PYTHON) sim/tb/run_case.py --wall-limit $(NETLIST_WALL_S) --case smoke --binary $< \
	    --out $(SIM_BUILD)/run/netlist-smoke

# ----------------------------------------------------------------------------
# Four-state run in Icarus, on the synthesized netlist
# ----------------------------------------------------------------------------
# Icarus cannot read the RTL's SystemVerilog, so the check runs on the
# netlist. Its lanes play the line codes of a committed case. Only the four
# lanes with events play by default, and the others are held low, which took
# 4,275 s against 5,054 s with every lane playing. The host credits every
# 10 us and ends the drain after 25 us without a datagram.
comma               := ,
FOUR_STATE_CASE     ?= four_state
FOUR_STATE_PLAY     ?= 0,5,12,23
FOUR_STATE_SETTINGS ?= +credit_us=10 +quiet_us=25
FOUR_STATE_LANES    := $(SIM_BUILD)/icarus/lanes/$(FOUR_STATE_CASE)-$(subst $(comma),-,$(FOUR_STATE_PLAY))
FOUR_STATE_TB       := sim/tb/trc_four_state_models.sv sim/tb/trc_four_state_tb.sv
FOUR_STATE_PLUSARGS  = $$(cat $(abspath $(FOUR_STATE_LANES))/plusargs.txt) $(FOUR_STATE_SETTINGS)

$(FOUR_STATE_LANES)/plusargs.txt: sim/tb/lane_codes.py $(wildcard tests/cases/$(FOUR_STATE_CASE)/*) \
                                  $(wildcard model/trc_model/*.py)
	$(PYTHON) sim/tb/lane_codes.py --case $(FOUR_STATE_CASE) --play $(FOUR_STATE_PLAY) --out $(@D)

$(SIM_BUILD)/icarus/trc_four_state_tb.vvp: $(SIM_BUILD)/netlist/trc_top.v $(NETLIST_MODELS) $(FOUR_STATE_TB)
	@mkdir -p $(@D)
	@for file in $(NETLIST_CELLS); do test -f $$file || { echo "sim-four-state: no ECP5 cell model $$file"; exit 1; }; done
	@start=$$(date +%s); \
	    timeout $(NETLIST_BUILD_S) iverilog -g2012 -DNETLIST -I $(NETLIST_CELL_DIR) -o $@.new -s trc_four_state_tb \
	    sim/tb/trc_timescale.sv $(NETLIST_CELLS) $< $(NETLIST_MODELS) $(FOUR_STATE_TB) > $(SIM_BUILD)/icarus/iverilog.log 2>&1; \
	    status=$$?; echo "sim-four-state: Icarus build took $$(( $$(date +%s) - start )) s, exit code $$status"; \
	    test $$status -eq 0 || { tail -n 40 $(SIM_BUILD)/icarus/iverilog.log; exit 1; }
	@mv $@.new $@

# The run passes only on its own result line, so a crash or a time-out fails
# FOUR_STATE_ARGUMENTS can add plusargs, for example +dump_from_us=N for a
# waveform of the netlist in four_state.vcd.
sim-four-state: $(SIM_BUILD)/icarus/trc_four_state_tb.vvp $(FOUR_STATE_LANES)/plusargs.txt
	@cd $(SIM_BUILD)/icarus && start=$$(date +%s); \
	    timeout $(FOUR_STATE_S) vvp -n trc_four_state_tb.vvp $(FOUR_STATE_PLUSARGS) $(FOUR_STATE_ARGUMENTS) \
	    > four_state.log 2>&1; \
	    status=$$?; echo "sim-four-state: run took $$(( $$(date +%s) - start )) s, exit code $$status"; \
	    grep -E "^(four-state|ERROR|TB RESULT)|^  " four_state.log | head -n 60; \
	    test $$status -eq 0 && grep -q "^TB RESULT: PASS" four_state.log

# An unknown planted on the PHY reset flip-flop at 40 us must fail the run on
# phy_reset_n, and the run stops at 50 us.
sim-four-state-plant: $(SIM_BUILD)/icarus/trc_four_state_tb.vvp $(FOUR_STATE_LANES)/plusargs.txt
	@cd $(SIM_BUILD)/icarus && start=$$(date +%s); \
	    timeout $(FOUR_STATE_S) vvp -n trc_four_state_tb.vvp $(FOUR_STATE_PLUSARGS) +plant_unknown_us=40 \
	    +deadline_us=50 > four_state_plant.log 2>&1; \
	    echo "sim-four-state-plant: run took $$(( $$(date +%s) - start )) s"; \
	    grep -E "^(four-state|ERROR|TB RESULT)|^  " four_state_plant.log | head -n 40; \
	    grep -q "^TB RESULT: FAIL" four_state_plant.log && \
	    grep -Eq "^  phy_reset_n and mdc, [0-9]+ samples on core_clk, [0-9]+ unknown from" four_state_plant.log || \
	    { echo "sim-four-state-plant: the planted unknown was not caught"; exit 1; }

# The same testbench on the RTL in Verilator, which sees no unknown value,
# shows within two minutes that the run's traffic reaches the log.
$(SIM_BUILD)/four_state_rtl/obj/Vtrc_four_state_tb: $(SIM_BUILD)/sources.txt $(SIM_RTL) \
        $(sort $(wildcard sim/primitives/*.sv)) $(FOUR_STATE_TB)
	@mkdir -p $(SIM_BUILD)/four_state_rtl
	verilator --binary --timing -O2 --timescale 1ns/1ps --top-module trc_four_state_tb -Wno-fatal -Wno-lint \
	    -Wno-style --build-jobs $(SIM_JOBS) -CFLAGS -O2 -Mdir $(@D) -o Vtrc_four_state_tb sim/tb/trc_timescale.sv \
	    $(SIM_RTL) $(sort $(wildcard sim/primitives/*.sv)) $(FOUR_STATE_TB) \
	    > $(SIM_BUILD)/four_state_rtl/verilator.log 2>&1 || { tail -n 40 $(SIM_BUILD)/four_state_rtl/verilator.log; exit 1; }

sim-four-state-rtl: $(SIM_BUILD)/four_state_rtl/obj/Vtrc_four_state_tb $(FOUR_STATE_LANES)/plusargs.txt
	@cd $(SIM_BUILD)/four_state_rtl && timeout $(SIM_WALL_S) obj/Vtrc_four_state_tb \
	    $(FOUR_STATE_PLUSARGS) > run.log 2>&1; \
	    grep -E "^(four-state|ERROR|TB RESULT)" run.log | head -n 20; grep -q "^TB RESULT: PASS" run.log

# ----------------------------------------------------------------------------
# Line coverage
# ----------------------------------------------------------------------------
$(SIM_BUILD)/coverage/obj/Vtrc_top_tb: $(SIM_BUILD)/sources.txt $(SIM_SOURCES)
	@mkdir -p $(SIM_BUILD)/coverage
	$(SIM_VERILATOR) --coverage-line -Mdir $(SIM_BUILD)/coverage/obj -o Vtrc_top_tb $(SIM_SOURCES) \
	    > $(SIM_BUILD)/coverage/verilator.log 2>&1 || { tail -n 40 $(SIM_BUILD)/coverage/verilator.log; exit 1; }

# Every case that ends its simulation writes data, also when a later check
# fails, so that all cases run and the lines are still counted. The result
# of each case goes to a file of its own, and the report fails on a failed
# case, a case without a result and a case without data. The cases are
# independent, so make -j3 runs three at a time.
SIM_COVER_OUT  ?= $(SIM_BUILD)/coverage
SIM_COVER_DATA := $(addprefix $(SIM_COVER_OUT)/,$(addsuffix .dat,$(SIM_COVER_CASES)))

$(SIM_COVER_DATA): $(SIM_COVER_OUT)/%.dat: $(SIM_BUILD)/coverage/obj/Vtrc_top_tb FORCE
	@mkdir -p $(@D)
	@rm -f $@ $(@D)/$*.result
	@$(SIM_RUN_LONG) --case $* --binary $< --out $(@D)/run/$* --coverage $@ $(if $(SIM_PLANT),--plant $(SIM_PLANT)) \
	    > $(@D)/run-$*.txt 2>&1 && echo "PASS $*" > $(@D)/$*.result || echo "FAIL $*" > $(@D)/$*.result; \
	    cat $(@D)/$*.result

sim-coverage: $(SIM_COVER_DATA)
	$(PYTHON) sim/tb/coverage_report.py --output $(SIM_COVER_OUT) --rtl $(SIM_RTL) --data $^ \
	    --results $(SIM_COVER_DATA:.dat=.result)

# The short case run with a slot dropped from its log still writes its
# data, and the coverage target must fail and name it.
SIM_COVER_PLANT := $(SIM_BUILD)/coverage-plant

.PHONY: sim-coverage-plant

sim-coverage-plant: $(SIM_BUILD)/coverage/obj/Vtrc_top_tb
	@rm -rf $(SIM_COVER_PLANT)
	@mkdir -p $(SIM_COVER_PLANT)
	@! $(MAKE) --no-print-directory sim-coverage SIM_COVER_CASES=top_short SIM_COVER_OUT=$(SIM_COVER_PLANT) \
	    SIM_PLANT=dropped-slot > $(SIM_COVER_PLANT)/make.log 2>&1 \
	    || { cat $(SIM_COVER_PLANT)/make.log; echo "sim-coverage-plant: the failed case passed the target"; exit 1; }
	@test -s $(SIM_COVER_PLANT)/top_short.dat || { echo "sim-coverage-plant: the planted run wrote no data"; exit 1; }
	@grep -q "^coverage: case top_short failed" $(SIM_COVER_PLANT)/make.log \
	    || { cat $(SIM_COVER_PLANT)/make.log; echo "sim-coverage-plant: the failed case was not named"; exit 1; }
	@grep -E "^(FAIL|PASS|coverage:)" $(SIM_COVER_PLANT)/make.log
	@grep -E "^(run_case: planted|error: )" $(SIM_COVER_PLANT)/run-top_short.txt
